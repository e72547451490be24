# The top's own cells and power by class (scripts/cell_classes.py), and the check that no final
# netlist holds a cell of the dont-use list that the layout flow reads (scripts/check_dont_use.py),
# each with its bad case.
#
# Both read a build that is there and run no layout step. CLASSES_BUILD is the build folder read
# and CLASSES_OUT the folder written; they are apart from BUILD, since BUILD also moves CHECKS and
# so the outputs. The baseline on release 1.0.1's databases, which are read-only:
#   make top-classes-top CLASSES_BUILD=/var/cache/zsc-rel CLASSES_OUT=/var/cache/zsc-classes
CLASSES_BUILD ?= $(BUILD)
CLASSES_OUT ?= $(BUILD)/checks/classes
CLASSES_PNR := laypnr -no_splash -threads 2 -exit

# the top's layout stages whose instance lists attribute each added cell to the first of them
# that holds it; 2_1_floorplan holds synthesis's cells after the floorplan's own repair
CLASSES_STAGES := 2_1_floorplan 3_6_place_repair_timing 4_1_cts 5_2_route 6_1_fill
CLASSES_STAGE_LISTS = $(foreach stage,$(CLASSES_STAGES),--stage $(stage)=$(CLASSES_OUT)/stages/top/$(stage).txt)

# each revision's synthesised netlists (its own and its ancestors', whose names its layout
# keeps), its parent, and its sign-off run
classes_synth_top := top
classes_synth_eco1 := top eco1
classes_synth_eco2 := top eco1 eco2
classes_parent_eco1 := top
classes_parent_eco2 := eco1
classes_signoff_top := zsc_top
classes_signoff_eco1 := zsc_top-eco1
classes_signoff_eco2 := zsc_top-eco2
classes_earlier_eco2 := --stage top=$(CLASSES_BUILD)/top/pnr/results/6_final.v

# $(1) stage: its database's instances as 'name master' lines, dumped again when the database or
# the dump script is newer than the list
classes_dump = db=$(CLASSES_BUILD)/top/pnr/results/$(1).odb; list=$(CLASSES_OUT)/stages/top/$(1).txt; \
	test -f $$db || { echo "no database $$db"; exit 1; }; \
	if ! { test $$list -nt $$db && test $$list -nt scripts/dump_instances.tcl; }; then \
		echo "instances of $$db"; \
		DUMP_DB=$$db DUMP_LIST=$$list $(CLASSES_PNR) scripts/dump_instances.tcl > $$list.log 2>&1 || \
			{ tail -20 $$list.log; exit 1; }; \
	fi

# $(1) revision, $(2) netlist, $(3) report, $(4) further options
classes_run = python3 scripts/cell_classes.py --netlist $(2) --def $(CLASSES_BUILD)/$(1)/pnr/results/6_final.def \
	$(foreach level,$(classes_synth_$(1)),--synth $(CLASSES_BUILD)/$(level)/synth/zsc_top.v) \
	--power $(CLASSES_BUILD)/signoff/$(classes_signoff_$(1))/power/instances.tsv \
	--run-report $(CLASSES_BUILD)/signoff/$(classes_signoff_$(1))/report.json \
	--dont-use '$(PNR_DONT_USE)' --report $(3) $(4)

.PHONY: top-classes-top top-classes-eco1 top-classes-eco2 top-classes-case top-classes-stages

top-classes-stages:
	@mkdir -p $(CLASSES_OUT)/stages/top
	@$(foreach stage,$(CLASSES_STAGES),$(call classes_dump,$(stage)) &&) true

top-classes-top: top-classes-stages
	@$(call classes_run,top,$(CLASSES_BUILD)/top/pnr/results/6_final.v,$(CLASSES_OUT)/top.txt,\
		$(CLASSES_STAGE_LISTS) --final-stage 6_final --title 'Base top: own cells and power by class')

define classes_eco
top-classes-$(1): top-classes-stages
	@$$(call classes_run,$(1),$(CLASSES_BUILD)/$(1)/pnr/results/6_final.v,$(CLASSES_OUT)/$(1).txt,\
		$$(CLASSES_STAGE_LISTS) $$(classes_earlier_$(1)) --parent $(CLASSES_BUILD)/$(classes_parent_$(1))/pnr/results/6_final.v \
		--parent-stage $(classes_parent_$(1)) --revision $(1) --final-stage $(1) --title 'Revision $(1) of the top: own cells and power by class')
endef

$(foreach revision,eco1 eco2,$(eval $(call classes_eco,$(revision))))

# the top's final netlist with one synthesised gate renamed, so that no class rule takes it
top-classes-case:
	@mkdir -p $(CLASSES_OUT)/case
	@python3 tests/cases/classes_unclassed_cell.py $(CLASSES_BUILD)/top/pnr/results/6_final.v $(CLASSES_OUT)/case/6_final.v
	@! ( $(call classes_run,top,$(CLASSES_OUT)/case/6_final.v,$(CLASSES_OUT)/case/top.txt) > $(CLASSES_OUT)/case/top.log 2>&1 )
	@grep -A1 '^error: no class rule matches 1 instance(s):$$' $(CLASSES_OUT)/case/top.log | grep -q '^  unclassed_case_0 '
	@grep -A1 '^error' $(CLASSES_OUT)/case/top.log
	@echo "the unclassed cell was found"

# no cell of the dont-use list in a level's final netlist
CHECK_DONT_USE_LEVELS := bank codec top eco1 eco2

.PHONY: $(addprefix check-dont-use-,$(CHECK_DONT_USE_LEVELS)) check-dont-use-case

$(foreach level,$(CHECK_DONT_USE_LEVELS),$(eval check-dont-use-$(level): ; \
	@python3 scripts/check_dont_use.py $(CLASSES_BUILD)/$(level)/pnr/results/6_final.v '$$(PNR_DONT_USE)' --label $(level)))

# a hand-written netlist with one INVxp33 among allowed cells
check-dont-use-case:
	@mkdir -p $(CLASSES_OUT)
	@! python3 scripts/check_dont_use.py tests/cases/dont_use_barred_cell.v '$(PNR_DONT_USE)' --label case \
		> $(CLASSES_OUT)/dont_use_case.log 2>&1
	@grep -q '^INVxp33_ASAP7_75t_R  *1  \*xp\*_ASAP7\*$$' $(CLASSES_OUT)/dont_use_case.log
	@grep '^DONT_USE FAIL case: 1 barred cells$$' $(CLASSES_OUT)/dont_use_case.log
	@echo "the barred cell was found"

TEST_STEPS += check-dont-use-case
