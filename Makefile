BUILD := build
LEVELS := bank codec top
SLVT_LIMIT_PCT := 25
export FLOW_HOME ?= /opt/orfs/flow

# rtl, as each level's design description lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call design_files,designs/zsc_$(level).json)))

# the top is built with the partitions as black boxes, from their port lists
BLACKBOXES_top := zsc_bank zsc_codec

# Engineering changes of the routed top, each a revision on its parent's layout: RTL and
# bench patches applied in order to copies, and the partitions as the base top has them.
ECO_LEVELS := eco1 eco2
eco1_PARENT := $(BUILD)/top/pnr/results
eco2_PARENT := $(BUILD)/eco1/pnr/results
eco1_RTL_PATCHES := eco/eco1/release_term.patch
eco2_RTL_PATCHES := $(eco1_RTL_PATCHES) eco/eco2/event_flags.patch
eco1_BENCH_PATCHES := eco/eco1/wait_queue_bench.patch
eco2_BENCH_PATCHES := $(eco1_BENCH_PATCHES) eco/eco2/event_flags_bench.patch
ECO_PARTITION_GDS := $(BUILD)/top/pnr/partitions/zsc_bank.gds $(BUILD)/top/pnr/partitions/zsc_codec.gds

# A stamp's date moves only when the contents it lists change, so each stage reruns on a
# change of content, not of date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The steps of make test run in order, each on its own, so that one failure does not hide
# the others. An include below may add its own with +=.
TEST_STEPS := synth check-cases ci-levels place-bank equiv-bank check-floorplan-bank early-levels

.PHONY: all synth $(addprefix synth-,$(LEVELS)) model test signoff FORCE
.PHONY: check-cases $(addprefix ci-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))
.PHONY: ci-levels early-levels
.DELETE_ON_ERROR:

all: synth

include $(sort $(wildcard tools/*.mk))
include scripts/spares.mk
include scripts/abstract_release.mk

# synthesis and its threshold mix
define synth_targets
synth-$(1): $(BUILD)/$(1)/synth/zsc_$(1).v $(BUILD)/$(1)/synth/vt_share.txt

$(BUILD)/$(1)/synth/vt_share.txt: $(BUILD)/$(1)/synth/zsc_$(1).v scripts/vt_share.tcl
	tclsh scripts/vt_share.tcl $$< $(SLVT_LIMIT_PCT) > $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synth_targets,$(level))))

# threshold mix of the netlists that ship, after every repair of the layout and the ECO step
define vt_final_targets
.PHONY: vt-share-final-$(1)
vt-share-final-$(1):
	@test -s $(BUILD)/$(1)/pnr/results/6_final.v || { echo "no final netlist $(BUILD)/$(1)/pnr/results/6_final.v"; exit 1; }
	@mkdir -p $(BUILD)/checks/vt_share
	tclsh scripts/vt_share.tcl $(BUILD)/$(1)/pnr/results/6_final.v $(SLVT_LIMIT_PCT) > $(BUILD)/checks/vt_share/$(1).txt.new; \
		status=$$$$?; mv $(BUILD)/checks/vt_share/$(1).txt.new $(BUILD)/checks/vt_share/$(1).txt; \
		cat $(BUILD)/checks/vt_share/$(1).txt; exit $$$$status
endef

$(foreach level,$(LEVELS) $(ECO_LEVELS),$(eval $(call vt_final_targets,$(level))))

synth: $(addprefix synth-,$(LEVELS))

model:
	$(MAKE) -C model

# own checks, each seen to fail on its bad case
check-cases:
	! tclsh scripts/vt_share.tcl tests/cases/vt_share_over.v $(SLVT_LIMIT_PCT) > /dev/null 2>&1
	! tclsh scripts/eco_patch_size.tcl tests/cases/eco_patch_150_gates.txt $(ECO_GATE_LIMIT) > /dev/null 2>&1

# Sign-off checks at every landing. Each level's bench and mutant checks keep about one core
# busy whatever -j they get, so make test runs the three levels side by side, a third of the
# cores each, each level's output printed whole once it ends.
CI_CHECKS := lock,design,bench,mutants
CI_CORES ?= $(shell n=$$(( $$(nproc) / 3 )); echo $$(( n > 0 ? n : 1 )))

ci-levels:
	$(MAKE) --no-print-directory -k -j 3 -O $(addprefix ci-,$(LEVELS))

early-levels:
	$(MAKE) --no-print-directory -k -j 3 -O $(addprefix early-,$(LEVELS))

define signoff_targets
ci-$(1):
	signoff run signoff/zsc_$(1).toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(BUILD)/signoff/zsc_$(1).ci

signoff-$(1): gds-$(1) $(if $(filter top,$(1)),,views-$(1))
	signoff run signoff/zsc_$(1).toml
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_targets,$(level))))

# constraints before routing: the bank on its placed DEF, the others on their netlists
early-bank: $(BUILD)/bank/place/zsc_bank.def
	signoff run signoff/zsc_bank.toml -j $(CI_CORES) --early $< --out $(BUILD)/signoff/zsc_bank.early

early-codec: $(BUILD)/codec/synth/zsc_codec.v
	signoff run signoff/zsc_codec.toml -j $(CI_CORES) --early $< --out $(BUILD)/signoff/zsc_codec.early

early-top: $(BUILD)/top/synth/zsc_top.v
	signoff run signoff/zsc_top.toml -j $(CI_CORES) --early $< --out $(BUILD)/signoff/zsc_top.early

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# whole runs, outside CI: every level is laid out to GDS, the command runs on the
# partitions and then the top, and the project's own checks run on their final netlists.
# Layouts run side by side; the command's whole runs come one at a time, each writing its
# verdict to a status file, and the last step fails unless every one gave SIGNOFF PASS.
# Called alone, a whole-LEVEL target runs that level's whole run without the ones before it.
SIGNOFF_CHECKS := synth check-floorplan-bank check-floorplan-codec check-floorplan-top check-outline-case \
	scan-shift-bank scan-shift-codec scan-shift-top check-channels flat-timing clock-skew \
	$(addprefix vt-share-final-,$(LEVELS))
SIGNOFF_CORES := 6
# SIGNOFF_RELEASE=1 makes each whole run a release run: the command's release bars apply, an
# open item fails, and the figures are compared with runs/signoff.csv instead of written to it
SIGNOFF_RELEASE :=
SIGNOFF_PARALLEL := 3
WHOLE := $(BUILD)/signoff/whole

# $(1) run, $(2) configuration
define whole_run
	@mkdir -p $(WHOLE)
	@echo "whole sign-off run $(1) started $$(date -u +%H:%M)"
	-signoff run $(2) -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RELEASE),--release,--record) > $(WHOLE)/$(1).log 2>&1; echo $$? > $(WHOLE)/$(1).status
	@echo "whole sign-off run $(1) ended $$(date -u +%H:%M): $$(tail -n 1 $(WHOLE)/$(1).log)"
endef

.PHONY: whole-bank whole-codec whole-top whole-eco1 whole-eco2 layout-eco1 layout-eco2 final-checks eco-checks \
	whole-runs signoff-verdict
whole-bank: gds-bank views-bank
	$(call whole_run,bank,signoff/zsc_bank.toml)

whole-codec: gds-codec views-codec $(if $(WHOLE_CHAIN),| whole-bank)
	$(call whole_run,codec,signoff/zsc_codec.toml)

whole-top: gds-top $(if $(WHOLE_CHAIN),| whole-codec)
	$(call whole_run,top,signoff/zsc_top.toml)

# each revision is laid out once its parent's layout is there, beside the parent's run
layout-eco1: gds-top
	$(MAKE) eco1

layout-eco2: layout-eco1
	$(MAKE) eco2

whole-eco1: layout-eco1 $(if $(WHOLE_CHAIN),| whole-top)
	$(call whole_run,eco1,signoff/zsc_top_eco1.toml)

whole-eco2: layout-eco2 $(if $(WHOLE_CHAIN),| whole-eco1)
	$(call whole_run,eco2,signoff/zsc_top_eco2.toml)

final-checks: $(if $(WHOLE_CHAIN),whole-top)
	-$(MAKE) -k CHECK_STAGE=final $(SIGNOFF_CHECKS); echo $$? > $(WHOLE)/final_checks.status

eco-checks: layout-eco2
	-$(MAKE) -k eco-bench-cases scan-shift-eco2 $(addprefix vt-share-final-,$(ECO_LEVELS)); \
		echo $$? > $(WHOLE)/eco_checks.status

# The top's integration views of each revision and their checks, once its whole run is there.
# Each step is a make of its own that looks at the layouts' content stamps again, so the steps
# follow one another and the final checks, and no two of them write one stamp at once.
VIEW_CASES := check-abstract-case model-case sdc-reproduce-case abstract-revisions
view_checks = -$(MAKE) -k -j 2 check-abstract-$(1) model-check-$(1) sdc-reproduce-$(1) $(2); \
	echo $$? > $(WHOLE)/view_checks_$(1).status

.PHONY: view-checks-top view-checks-eco1 view-checks-eco2
view-checks-top: $(if $(WHOLE_CHAIN),whole-top final-checks)
	$(call view_checks,top,$(filter-out abstract-revisions,$(VIEW_CASES)))

view-checks-eco1: $(if $(WHOLE_CHAIN),whole-eco1 view-checks-top)
	$(call view_checks,eco1)

view-checks-eco2: $(if $(WHOLE_CHAIN),whole-eco2 view-checks-eco1)
	$(call view_checks,eco2,abstract-revisions)

# The top's layout targets on every revision: no barred cell, spare cells spread and tied, the
# own cells and power by class, and the long nets' estimate against their extraction, each with
# its bad case. They read the whole runs' power, so they come last.
RECOVERY_CHECKS := $(addprefix check-dont-use-,$(LEVELS) $(ECO_LEVELS)) check-dont-use-case \
	$(addprefix check-spares-,top $(ECO_LEVELS)) check-spares-case check-spares-patch-case \
	$(addprefix top-classes-,top $(ECO_LEVELS)) top-classes-case long-nets-top long-nets-case

.PHONY: recovery-checks
recovery-checks: $(if $(WHOLE_CHAIN),view-checks-eco2)
	-$(MAKE) -k $(RECOVERY_CHECKS); echo $$? > $(WHOLE)/recovery_checks.status

# the top's abstract of each revision against release 1.0.1's, rebuilt from its commit,
# where only obstructions may differ; the rebuild runs beside the layouts
.PHONY: abstract-release-checks
abstract-release-checks: $(RELEASE_ABSTRACT) $(if $(WHOLE_CHAIN),recovery-checks)
	-$(MAKE) -k $(ABSTRACT_RELEASE_STEPS); echo $$? > $(WHOLE)/abstract_release.status

whole-runs: final-checks eco-checks whole-eco2 view-checks-top view-checks-eco1 view-checks-eco2 recovery-checks \
	abstract-release-checks

WHOLE_RUNS := bank codec top eco1 eco2
VIEW_STEPS := view_checks_top view_checks_eco1 view_checks_eco2 recovery_checks abstract_release

signoff-verdict:
	@status=0; \
	for run in $(WHOLE_RUNS); do \
		verdict=$$(tail -n 1 $(WHOLE)/$$run.log 2>/dev/null); \
		echo "$$run: $${verdict:-no verdict}"; \
		case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	for step in final_checks eco_checks $(VIEW_STEPS); do \
		result=$$(cat $(WHOLE)/$$step.status 2>/dev/null); \
		echo "$$step: exit $${result:-none}"; \
		test "$$result" = 0 || status=1; \
	done; \
	exit $$status

signoff:
	rm -f $(WHOLE)/*.status $(WHOLE)/*.log
	$(MAKE) synth
	$(MAKE) -j $(SIGNOFF_PARALLEL) WHOLE_CHAIN=1 whole-runs
	-$(MAKE) -k handoff
	$(MAKE) signoff-verdict

# hand-off views of every level for chip integration: GDS, DEF, netlist, constraints a mode,
# abstract and Liberty a corner (partitions), and from the level's whole sign-off run its
# parasitics a corner, its setup and hold reports a mode and corner and its static IR drop
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# $(1) level, $(2) sign-off run folder, $(3) hand-off folder
define handoff_signoff_files
	mkdir -p $(3)/reports
	$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/parasitics/$(corner).spef $(3)/zsc_$(1)_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		cp $(2)/timing/$(mode)/$(corner)/setup.rpt $(3)/reports/setup_$(mode)_$(corner).rpt && \
		cp $(2)/timing/$(mode)/$(corner)/hold.rpt $(3)/reports/hold_$(mode)_$(corner).rpt &&)) true
	cp $(2)/ir/VDD.log $(3)/reports/ir_VDD.log && cp $(2)/ir/VSS.log $(3)/reports/ir_VSS.log
	printf '%s\n' \
		'Estimates: every timing path that touches an SRAM uses its typical-only abstract view with' \
		'a 10% derate, and every power and static IR drop figure takes the SRAMs at the power of' \
		'those views, so these figures are estimates.' > $(3)/reports/ESTIMATES.txt
endef

define handoff_files
$(HANDOFF)/$(1): gds-$(1) $(if $(filter top,$(1)),top_views-top,views-$(1)) $(BUILD)/signoff/zsc_$(1)/report.json
	rm -rf $$@ && mkdir -p $$@
	cp $(BUILD)/$(1)/pnr/results/6_final.gds $(BUILD)/$(1)/pnr/results/6_final.v \
		$(BUILD)/$(1)/pnr/results/6_final.def $$@/
	cp constraints/zsc_$(1).func.sdc constraints/zsc_$(1).shift.sdc $$@/
	$(if $(filter top,$(1)),$(call handoff_top_views,top,$$@),cp $(BUILD)/$(1)/views/zsc_$(1).lef $(BUILD)/$(1)/views/zsc_$(1)_*.lib $$@/)
	$(call handoff_signoff_files,$(1),$(BUILD)/signoff/zsc_$(1),$$@)
	cd $$@ && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
endef

# the top's own views of a revision: abstract, Verilog shell, timing model a corner,
# stand-alone constraints a mode and corner, and the reports of their checks
top_view_files = $(BUILD)/$(1)/abstract/zsc_top.lef $(BUILD)/$(1)/abstract/zsc_top.v \
	$(foreach view,slow typical fast,$(MODEL)/$(1)/zsc_top_$(view).lib) \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(STANDALONE_SDC)/$(1)/zsc_top.$(mode).$(corner).sdc))

.PHONY: $(foreach revision,top $(ECO_LEVELS),top_views-$(revision))
$(foreach revision,top $(ECO_LEVELS),$(eval top_views-$(revision): $(call top_view_files,$(revision))))

# $(1) revision, $(2) hand-off folder
define handoff_top_views
	mkdir -p $(2)/standalone $(2)/reports
	cp $(BUILD)/$(1)/abstract/zsc_top.lef $(2)/zsc_top.lef
	cp $(BUILD)/$(1)/abstract/zsc_top.v $(2)/zsc_top.shell.v
	$(foreach view,slow typical fast,cp $(MODEL)/$(1)/zsc_top_$(view).lib $(2)/ &&) true
	$(foreach mode,func shift,$(foreach corner,SS TT FF,cp $(STANDALONE_SDC)/$(1)/zsc_top.$(mode).$(corner).sdc $(2)/standalone/ &&)) true
	cp $(CHECKS)/abstract/$(1).txt $(2)/reports/abstract_check.txt
	cp $(MODEL)/$(1)/model_check.txt $(2)/reports/model_check.txt
	cp $(STANDALONE_SDC)/$(1)/reproduce.txt $(2)/reports/standalone_sdc_check.txt
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_files,$(level))))

.PHONY: handoff $(addprefix $(HANDOFF)/,$(LEVELS))
handoff: $(addprefix $(HANDOFF)/,$(LEVELS))

# engineering changes: copies of the RTL and the bench with each revision's patches, the
# functional patch of the parent's netlist, the layout steps in tools/eco.mk, and the sign-off
ECO_GATE_LIMIT := 150

# The patch is found by simulating both netlists with every cell's Liberty function, so it
# reads the slow Liberty files of every threshold and the partitions' views.
ECO_LIBERTY = $(call check_libraries,SS) $(BUILD)/bank/views/zsc_bank_slow.lib $(BUILD)/codec/views/zsc_codec_slow.lib

# $(1) revision
define eco_revision
$(BUILD)/$(1)/rtl.sha256: FORCE
	$$(call content_stamp,$$($(1)_RTL_PATCHES) $$(RTL_top) scripts/rtl_copy.sh,$(1))

$(BUILD)/$(1)/bench.sha256: FORCE
	$$(call content_stamp,$$($(1)_BENCH_PATCHES) $$(wildcard tb/*),$(1))

$(BUILD)/$(1)/rtl/top/zsc_top.sv: $(BUILD)/$(1)/rtl.sha256
	scripts/rtl_copy.sh rtl $(BUILD)/$(1) $$(foreach patch,$$($(1)_RTL_PATCHES),patch $$(patch))

$(BUILD)/$(1)/tb/zsc_tb.sv: $(BUILD)/$(1)/bench.sha256
	rm -rf $(BUILD)/$(1)/tb
	cp -r tb $(BUILD)/$(1)/tb
	$$(foreach patch,$$($(1)_BENCH_PATCHES),(cd $(BUILD)/$(1) && patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet) < $$(patch) &&) true

# the parent's netlist by content, since its layout may be written anew with the same netlist
$(BUILD)/$(1)/patch_inputs.sha256: $($(1)_PARENT)/6_final.v $(BUILD)/$(1)/synth/zsc_top.v FORCE
	$$(call content_stamp,$($(1)_PARENT)/6_final.v $(BUILD)/$(1)/synth/zsc_top.v flow/eco/netlist_patch.py,$(1))

$(BUILD)/$(1)/pnr/results/patch.txt: $(BUILD)/$(1)/patch_inputs.sha256
	@mkdir -p $$(@D)
	PYTHONHASHSEED=0 python3 flow/eco/netlist_patch.py --old $($(1)_PARENT)/6_final.v --new $(BUILD)/$(1)/synth/zsc_top.v --lib $$(ECO_LIBERTY) \
		--constant scan_en=0 --ignore 'port scan_out*' --prefix $(1) --out $$@.new --report $$(@D)/patch_report.txt
	tclsh scripts/eco_patch_size.tcl $$@.new $(ECO_GATE_LIMIT)
	mv $$@.new $$@

.PHONY: $(1) signoff-$(1) $(HANDOFF)/$(1)
$(1): $(BUILD)/$(1)/pnr/results/6_final.gds $(BUILD)/$(1)/tb/zsc_tb.sv

signoff-$(1): $(1)
	signoff run signoff/zsc_top_$(1).toml

$(HANDOFF)/$(1): $(1) top_views-$(1) $(BUILD)/signoff/zsc_top-$(1)/report.json
	rm -rf $$@ && mkdir -p $$@
	cp $(addprefix $(BUILD)/$(1)/pnr/results/6_final.,gds v def) $$@/
	cp constraints/zsc_top.func.sdc constraints/zsc_top.shift.sdc $$@/
	$$(call handoff_top_views,$(1),$$@)
	$$(call handoff_signoff_files,top_$(1),$(BUILD)/signoff/zsc_top-$(1),$$@)
	cd $$@ && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
endef

$(foreach revision,$(ECO_LEVELS),$(eval $(call eco_revision,$(revision))))

# Each revision's changed runs of the testbench, seen to fail on the parent's RTL.
eco1_PARENT_RTL := rtl
eco2_PARENT_RTL := $(BUILD)/eco1/rtl
eco1_CHANGED_RUNS := wait_queue
eco2_CHANGED_RUNS := registers core_reset
ECO_BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	--x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' --top-module zsc_tb

define eco_bench_case
$(BUILD)/$(1)/parent_bench/Vzsc_tb: $(BUILD)/$(1)/tb/zsc_tb.sv $$(patsubst rtl/%,$($(1)_PARENT_RTL)/%,$$(RTL_top))
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(ECO_BENCH_BUILD) -I$(BUILD)/$(1)/tb --Mdir $$(@D) $$(patsubst rtl/%,$($(1)_PARENT_RTL)/%,$$(RTL_top)) \
		$$(wildcard $($(1)_PARENT_RTL)/macros/*.sv) $(BUILD)/$(1)/tb/zsc_tb_pkg.sv $(BUILD)/$(1)/tb/zsc_tb.sv \
		> $(BUILD)/$(1)/parent_bench.log 2>&1 || { grep -m 20 '^%Error' $(BUILD)/$(1)/parent_bench.log; exit 1; }

eco-bench-case-$(1): $(BUILD)/$(1)/parent_bench/Vzsc_tb
	@for run in $$($(1)_CHANGED_RUNS); do \
		! tools/run_bench.sh $$< $(BUILD)/$(1)/parent_runs $(1)-parent $$$$run > $(BUILD)/$(1)/parent_runs.log || exit 1; \
		grep -q '^BENCH FAIL' $(BUILD)/$(1)/parent_runs/$$$$run.log || exit 1; \
		grep -m 1 '^error' $(BUILD)/$(1)/parent_runs/$$$$run.log; \
	done
	@echo "$(1): the changed runs fail on the parent's RTL"
endef

$(foreach revision,$(ECO_LEVELS),$(eval $(call eco_bench_case,$(revision))))

.PHONY: eco-bench-cases $(addprefix eco-bench-case-,$(ECO_LEVELS))
eco-bench-cases: $(addprefix eco-bench-case-,$(ECO_LEVELS))

handoff: $(addprefix $(HANDOFF)/,$(ECO_LEVELS))
