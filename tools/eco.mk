ECO_THREADS := 4

eco_dir = $(abspath $(BUILD))/$(1)/pnr
eco_results = $(call eco_dir,$(1))/results

# the top's settings, with the revision's own folders
eco_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) \
	PROJECT_BUILD=$(abspath $(BUILD)) \
	SYNTH_NETLIST_FILES=$(top_NETLIST) SDC_FILE=$(top_SDC) \
	RESULTS_DIR=$(call eco_results,$(1)) LOG_DIR=$(call eco_dir,$(1))/logs \
	REPORTS_DIR=$(call eco_dir,$(1))/reports OBJECTS_DIR=$(call eco_dir,$(1))/objects \
	DONT_USE_CELLS='$(PNR_DONT_USE)' LEVEL_SDC=$(top_SDC) $(top_PNR_VARS)

# $(1) revision
define eco_tool_steps
# synthesis of the changed RTL by the project's own script
$(BUILD)/$(1)/synth/zsc_top.v: $(BUILD)/$(1)/rtl/top/zsc_top.sv tools/synth.tcl constraints/zsc_top.func.sdc
	@mkdir -p $$(@D)
	gatesyn tools/synth.tcl zsc_top $$(@D) constraints/zsc_top.func.sdc '$$(BLACKBOXES_top)' \
		$$(patsubst rtl/%,$(BUILD)/$(1)/rtl/%,$$(RTL_top)) 2> $$(@D)/synth.log || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $$(@D)/synth.log

# the patch on the parent's routed database, then its final views and GDS as the top's are made
$(BUILD)/$(1)/pnr/results/6_1_fill.odb: $(BUILD)/$(1)/pnr/results/patch.txt flow/eco/eco.tcl $($(1)_PARENT)/6_final.odb
	@mkdir -p $(call eco_dir,$(1))/logs $(call eco_dir,$(1))/reports $(call eco_dir,$(1))/objects
	cp $($(1)_PARENT)/6_final.odb $$(@D)/parent.odb
	cp $($(1)_PARENT)/6_final.sdc $$(@D)/parent.sdc
	$$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
		ECO_NAME=$(1) ECO_PATCH=$(abspath $(BUILD))/$(1)/pnr/results/patch.txt \
		ECO_CHAINS_IN=$(abspath $($(1)_PARENT))/scan_chains.txt
	rm $$(@D)/parent.odb

$(BUILD)/$(1)/pnr/results/6_final.odb: $(BUILD)/$(1)/pnr/results/6_1_fill.odb
	$$(call eco_orfs,$(1)) do-6_report

$(BUILD)/$(1)/pnr/results/6_final.v $(BUILD)/$(1)/pnr/results/6_final.def $(BUILD)/$(1)/pnr/results/6_final.spef: \
	$(BUILD)/$(1)/pnr/results/6_final.odb ;

$(BUILD)/$(1)/pnr/results/6_final.gds: $(BUILD)/$(1)/pnr/results/6_final.odb $(ECO_PARTITION_GDS)
	$$(call eco_orfs,$(1)) do-gds
endef

$(foreach revision,$(ECO_LEVELS),$(eval $(call eco_tool_steps,$(revision))))

# Scan shift through every chain of the ECO 2 revision, whose top clk chain holds the four new
# flags; the partitions' chains are those of their routed netlists.
ECO_SCAN_NETLISTS = $(BUILD)/bank/pnr/results/6_final.v $(BUILD)/codec/pnr/results/6_final.v $(BUILD)/eco2/pnr/results/6_final.v

$(CHECKS)/scan/eco2_chains.txt: $(call check_chains,bank) $(call check_chains,codec) $(BUILD)/eco2/pnr/results/6_final.v
	@mkdir -p $(@D)
	@{ $(foreach entry,$(SCAN_PARTITION_CHAINS),awk -v offset=$(lastword $(subst :, ,$(entry))) \
		'/^chain / { $$2 += offset; $$6 = "scan_in[" $$2 "]"; $$8 = "scan_out[" $$2 "]" } { print }' \
		$(call check_chains,$(firstword $(subst :, ,$(entry)))) &&) cat $(BUILD)/eco2/pnr/results/scan_chains.txt; } > $@

.PHONY: scan-shift-eco2
scan-shift-eco2: $(ECO_SCAN_NETLISTS) $(CHECKS)/scan/eco2_chains.txt $(SCAN_MODELS)
	@$(call scan_shift,top,12,$(ECO_SCAN_NETLISTS),$(CHECKS)/scan/eco2_chains.txt,-DSCAN_FABRIC_CLOCK,$(CHECKS)/scan/eco2.log)
