# abstract and Verilog shell of the top, one of each a revision, with their checks
ABSTRACT_REVISIONS := top eco1 eco2
ABSTRACT_CHECKS = $(CHECKS)/abstract
ABSTRACT_SUPPLY_LAYER := M7
ABSTRACT_TOP_LAYER := M7
ABSTRACT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ABSTRACT_TRACKS = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# the base top's results are named by pnr.mk, the revisions' by eco.mk
abstract_results = $(if $(filter top,$(1)),$(call pnr_results,top),$(BUILD)/$(1)/pnr/results)
abstract_dir = $(BUILD)/$(1)/abstract

# $(1) abstract, $(2) DEF, $(3) shell, $(4) report
check_abstract = python3 scripts/check_abstract.py $(1) $(2) --supply-layer $(ABSTRACT_SUPPLY_LAYER) \
	--obstruct-through $(ABSTRACT_TOP_LAYER) $(if $(strip $(3)),--shell $(strip $(3))) > $(4)

# the abstract placed on a chip's tracks, and a chip pin routed to each of its signal pins
# $(1) abstract, $(2) log
abstract_access = ABSTRACT_TECH_LEF=$(ABSTRACT_TECH_LEF) ABSTRACT_TRACKS=$(ABSTRACT_TRACKS) ABSTRACT_LEF=$(1) \
	ABSTRACT_MACRO=zsc_top ABSTRACT_ACCESS_DRC=$(basename $(2)).drc $(CHECK_PNR) scripts/abstract_access.tcl > $(2) 2>&1

# $(1) revision
define abstract_views
$(call abstract_dir,$(1))/zsc_top.lef: $(call abstract_results,$(1))/6_final.gds flow/scripts/write_abstract.tcl
	@mkdir -p $$(@D)
	@echo "abstract of $(1)"
	@ABSTRACT_DB=$(call abstract_results,$(1))/6_final.odb ABSTRACT_LEF=$$@.new \
		$(CHECK_PNR) flow/scripts/write_abstract.tcl > $$(@D)/write_abstract.log 2>&1 || \
		{ tail -20 $$(@D)/write_abstract.log; exit 1; }
	@mv $$@.new $$@

$(call abstract_dir,$(1))/zsc_top.v: $(call abstract_results,$(1))/6_final.gds scripts/verilog_shell.py
	@mkdir -p $$(@D)
	@python3 scripts/verilog_shell.py $(call abstract_results,$(1))/6_final.v zsc_top $$@.new
	@mv $$@.new $$@

.PHONY: abstract-$(1) check-abstract-$(1)
abstract-$(1): $(call abstract_dir,$(1))/zsc_top.lef $(call abstract_dir,$(1))/zsc_top.v

check-abstract-$(1): abstract-$(1) scripts/check_abstract.py scripts/abstract_access.tcl
	@mkdir -p $(ABSTRACT_CHECKS)
	@$(call check_abstract,$(call abstract_dir,$(1))/zsc_top.lef,$(call abstract_results,$(1))/6_final.def,$(call abstract_dir,$(1))/zsc_top.v,$(ABSTRACT_CHECKS)/$(1).txt); \
	status=$$$$?; cat $(ABSTRACT_CHECKS)/$(1).txt; \
	test $$$$status -eq 0 && tail -n 1 $(ABSTRACT_CHECKS)/$(1).txt | grep -q '^ABSTRACT PASS$$$$'
	@$(call abstract_access,$(call abstract_dir,$(1))/zsc_top.lef,$(ABSTRACT_CHECKS)/$(1)_access.log); \
	status=$$$$?; tail -n 2 $(ABSTRACT_CHECKS)/$(1)_access.log; \
	test $$$$status -eq 0 && tail -n 1 $(ABSTRACT_CHECKS)/$(1)_access.log | grep -q '^ACCESS PASS$$$$'
endef

$(foreach revision,$(ABSTRACT_REVISIONS),$(eval $(call abstract_views,$(revision))))

# The base's abstract with one pin moved along its edge and one dropped, its shell
# with one port a bit narrower, and its abstract with one pin off its track, which
# no chip could reach.
ABSTRACT_CASE_MOVED := quad_tag[0]
ABSTRACT_CASE_DROPPED := l2_wreq_data[7]
ABSTRACT_CASE_NARROWED := quad_tag
ABSTRACT_CASE = $(ABSTRACT_CHECKS)/case

.PHONY: check-abstract-case abstract-revisions
check-abstract-case: abstract-top scripts/check_abstract.py scripts/abstract_access.tcl
	@mkdir -p $(ABSTRACT_CASE)
	@python3 tests/cases/abstract_pin_moved.py $(call abstract_dir,top)/zsc_top.lef $(ABSTRACT_CASE)/zsc_top.lef \
		'$(ABSTRACT_CASE_MOVED)' 0.096 '$(ABSTRACT_CASE_DROPPED)'
	@! ( $(call check_abstract,$(ABSTRACT_CASE)/zsc_top.lef,$(call abstract_results,top)/6_final.def,,$(ABSTRACT_CASE)/abstract.txt) )
	@grep -F 'error: pin $(ABSTRACT_CASE_MOVED): shapes differ (moved by' $(ABSTRACT_CASE)/abstract.txt
	@grep -F 'error: pin $(ABSTRACT_CASE_DROPPED): in the DEF' $(ABSTRACT_CASE)/abstract.txt
	@python3 tests/cases/shell_port_narrowed.py $(call abstract_dir,top)/zsc_top.v $(ABSTRACT_CASE)/zsc_top.v \
		$(ABSTRACT_CASE_NARROWED)
	@! ( $(call check_abstract,$(call abstract_dir,top)/zsc_top.lef,$(call abstract_results,top)/6_final.def,$(ABSTRACT_CASE)/zsc_top.v,$(ABSTRACT_CASE)/shell.txt) )
	@grep -E '^error: shell: port $(ABSTRACT_CASE_NARROWED) has [0-9]+ bits, the DEF [0-9]+$$' $(ABSTRACT_CASE)/shell.txt
	@python3 tests/cases/abstract_pin_moved.py $(call abstract_dir,top)/zsc_top.lef $(ABSTRACT_CASE)/off_track.lef \
		'$(ABSTRACT_CASE_MOVED)' 0.012
	@! ( $(call abstract_access,$(ABSTRACT_CASE)/off_track.lef,$(ABSTRACT_CASE)/access.log) )
	@grep -F 'u_block/$(ABSTRACT_CASE_MOVED)' $(ABSTRACT_CASE)/access.log
	@echo "the moved, dropped and off-track pins and the narrowed port were found"

# checksums of every revision's abstract and shell, and whether each is the base's
abstract-revisions: $(foreach revision,$(ABSTRACT_REVISIONS),abstract-$(revision))
	@mkdir -p $(ABSTRACT_CHECKS)
	@{ sha256sum $(foreach revision,$(ABSTRACT_REVISIONS),$(addprefix $(call abstract_dir,$(revision))/,zsc_top.lef zsc_top.v)) && \
	for revision in $(filter-out top,$(ABSTRACT_REVISIONS)); do \
		for view in zsc_top.lef zsc_top.v; do \
			if cmp -s $(call abstract_dir,top)/$$view $(BUILD)/$$revision/abstract/$$view; then \
				echo "$$revision $$view: identical to the base's"; \
			else \
				echo "$$revision $$view: differs from the base's"; \
			fi; \
		done; \
	done; } > $(ABSTRACT_CHECKS)/revisions.txt
	@cat $(ABSTRACT_CHECKS)/revisions.txt
