# the top's abstract of each revision against release 1.0.1's, where only obstructions may differ
RELEASE_COMMIT := ed6431b1f07c707d7f954e3fcc1c2ac560ea089f
RELEASE_BUILD = $(BUILD)/release_1.0.1
RELEASE_SOURCE = $(RELEASE_BUILD)/src
RELEASE_ABSTRACT ?= $(RELEASE_BUILD)/handoff/top/zsc_top.lef
RELEASE_ABSTRACT_SHA256 := 54a6fe787a3464d455ac80fb124b1f9efe4bd53cd444d9f7c86f7d78f4d02547
ABSTRACT_RELEASE_LEVELS := top eco1 eco2
ABSTRACT_RELEASE_CHECKS = $(BUILD)/checks/abstract_release
ABSTRACT_RELEASE_STEPS = $(addprefix abstract-release-,$(ABSTRACT_RELEASE_LEVELS)) abstract-release-case

# $(1) new abstract, $(2) report
compare_release = python3 scripts/compare_abstract.py $(RELEASE_ABSTRACT) $(1) \
	--reference-sha256 $(RELEASE_ABSTRACT_SHA256) --report $(2)

.PHONY: $(ABSTRACT_RELEASE_STEPS) release-1.0.1-abstract

$(addprefix abstract-release-,$(ABSTRACT_RELEASE_LEVELS)): abstract-release-%: $(BUILD)/%/abstract/zsc_top.lef \
		$(RELEASE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(ABSTRACT_RELEASE_CHECKS)
	@$(call compare_release,$<,$(ABSTRACT_RELEASE_CHECKS)/$*.txt)
	@tail -n 1 $(ABSTRACT_RELEASE_CHECKS)/$*.txt | grep -qx 'COMPARE PASS'

# bad cases: one north pin moved by one M5 track, and the moved copy given as the reference
ABSTRACT_RELEASE_MOVED := quad_tag[0]
ABSTRACT_RELEASE_TRACK := 0.048
ABSTRACT_RELEASE_CASE = $(ABSTRACT_RELEASE_CHECKS)/case

abstract-release-case: $(RELEASE_ABSTRACT) scripts/compare_abstract.py tests/cases/abstract_pin_moved.py
	@mkdir -p $(ABSTRACT_RELEASE_CASE)
	@python3 tests/cases/abstract_pin_moved.py $(RELEASE_ABSTRACT) $(ABSTRACT_RELEASE_CASE)/zsc_top.lef \
		'$(ABSTRACT_RELEASE_MOVED)' $(ABSTRACT_RELEASE_TRACK)
	@! ( $(call compare_release,$(ABSTRACT_RELEASE_CASE)/zsc_top.lef,$(ABSTRACT_RELEASE_CASE)/moved.txt) > /dev/null )
	@grep -F 'error: zsc_top pin $(ABSTRACT_RELEASE_MOVED): shapes differ, moved by ($(ABSTRACT_RELEASE_TRACK), 0) um' \
		$(ABSTRACT_RELEASE_CASE)/moved.txt
	@! ( python3 scripts/compare_abstract.py $(ABSTRACT_RELEASE_CASE)/zsc_top.lef $(RELEASE_ABSTRACT) \
		--reference-sha256 $(RELEASE_ABSTRACT_SHA256) --report $(ABSTRACT_RELEASE_CASE)/checksum.txt > /dev/null )
	@grep -F 'error: reference checksum' $(ABSTRACT_RELEASE_CASE)/checksum.txt
	@echo "the moved pin and the wrong reference were found"

# release 1.0.1's abstract, rebuilt from its commit in a tree of its own
release-1.0.1-abstract: $(RELEASE_BUILD)/handoff/top/zsc_top.lef

$(RELEASE_SOURCE)/Makefile:
	rm -rf $(RELEASE_SOURCE) $(RELEASE_SOURCE).new
	mkdir -p $(RELEASE_SOURCE).new
	git archive -o $(RELEASE_BUILD)/src.tar $(RELEASE_COMMIT)
	tar -xf $(RELEASE_BUILD)/src.tar -C $(RELEASE_SOURCE).new
	mv $(RELEASE_SOURCE).new $(RELEASE_SOURCE)

# The release's layout was run on six threads, and the rebuild keeps that count because
# placement can come out differently on another one. Overrides given to this make are not
# handed down, so the release builds with its own settings. Synthesis runs first because
# the release's layout targets read the netlists without making them.
RELEASE_PNR_THREADS := 6
RELEASE_VARIABLES = BUILD=$(abspath $(RELEASE_BUILD)) PROJECT_BUILD=$(abspath $(RELEASE_BUILD)) \
	PNR_THREADS=$(RELEASE_PNR_THREADS)

$(RELEASE_BUILD)/handoff/top/zsc_top.lef: MAKEOVERRIDES :=
$(RELEASE_BUILD)/handoff/top/zsc_top.lef: $(RELEASE_SOURCE)/Makefile
	$(MAKE) -C $(RELEASE_SOURCE) -j 1 $(RELEASE_VARIABLES) synth
	$(MAKE) -C $(RELEASE_SOURCE) -j 1 $(RELEASE_VARIABLES) abstract-top
	mkdir -p $(@D)
	cp $(RELEASE_BUILD)/top/abstract/zsc_top.lef $@.new
	mv $@.new $@
	sha256sum $@

# the west edge's pin table that the top's pin step places, from release 1.0.1's abstract
.PHONY: west-pins
west-pins: $(RELEASE_ABSTRACT) scripts/release_pins.py
	python3 scripts/release_pins.py --lef $(RELEASE_ABSTRACT) --sha256 $(RELEASE_ABSTRACT_SHA256) \
		--output flow/top/west_pins.txt
