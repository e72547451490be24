FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
# Runs repeat exactly at a fixed thread count. The partitions keep the count
# of their release 1.0.1 layouts, and the top that of run U2 of the record
# Top layout recovery.
PNR_THREADS ?= 6
top_PNR_THREADS ?= 8
PROJECT_BUILD ?= $(CURDIR)/build
IMAGE_EXE ?= /usr/local/bin/openroad
IMAGE_RESOLUTION ?= 0.1

# netlists and constraints from synthesis
bank_NETLIST ?= $(PROJECT_BUILD)/bank/synth/zsc_bank.v
bank_SDC ?= $(CURDIR)/constraints/zsc_bank.func.sdc
codec_NETLIST ?= $(PROJECT_BUILD)/codec/synth/zsc_codec.v
codec_SDC ?= $(CURDIR)/constraints/zsc_codec.func.sdc
top_NETLIST ?= $(PROJECT_BUILD)/top/synth/zsc_top.v
top_SDC ?= $(CURDIR)/constraints/zsc_top.func.sdc

# the top places the partitions from the views of their routed layouts, and
# its GDS takes in copies of theirs with the via cells renamed
top_GDS_INPUTS = $(foreach level,bank codec,$(PROJECT_BUILD)/top/pnr/partitions/zsc_$(level).gds)
top_VIEWS = $(foreach level,bank codec,$(addprefix $(PROJECT_BUILD)/$(level)/views/zsc_$(level),.lef _slow.lib _typical.lib _fast.lib))

$(PROJECT_BUILD)/top/pnr/partitions/zsc_%.gds: $(PROJECT_BUILD)/%/pnr/results/6_final.gds $(CURDIR)/flow/scripts/partition_gds.py
	@mkdir -p $(@D)
	klayout -zz -r $(CURDIR)/flow/scripts/partition_gds.py -rd in_gds=$< -rd out_gds=$@

# scan flops stay free to be sized; flops without a scan twin are barred
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

pnr_dir = $(PROJECT_BUILD)/$(1)/pnr
pnr_results = $(call pnr_dir,$(1))/results
pnr_settings = $(CURDIR)/flow/common.mk $(CURDIR)/flow/$(1)/config.mk $(wildcard $(CURDIR)/flow/$(1)/wire_rc.tcl $(CURDIR)/flow/$(1)/fastroute.tcl $(CURDIR)/tools/pnr_$(1).mk $(CURDIR)/tools/pnr_$(1).tcl $(CURDIR)/tools/pnr_$(1)_*.tcl) \
	$(if $(filter top,$(1)),,$(CURDIR)/flow/scripts/partition_wire_rc.tcl)

orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(or $($(1)_PNR_THREADS),$(PNR_THREADS)) \
	PROJECT_BUILD=$(PROJECT_BUILD) \
	SYNTH_NETLIST_FILES=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC) \
	RESULTS_DIR=$(call pnr_results,$(1)) LOG_DIR=$(call pnr_dir,$(1))/logs \
	REPORTS_DIR=$(call pnr_dir,$(1))/reports OBJECTS_DIR=$(call pnr_dir,$(1))/objects \
	DONT_USE_CELLS='$(PNR_DONT_USE)' LEVEL_SDC=$($(1)_SDC) $($(1)_PNR_VARS)

.PHONY: FORCE
FORCE:

# A stage's key holds the hashes of its inputs and is rewritten only when
# they change, so a stage runs again on new content and never on a new date.
# $(1) level, $(2) stage, $(3) databases and constraints before it, $(4)
# scripts of the stage, $(5) further flow targets run with it, $(6) the
# flow target of the stage where it is not do-$(2)
define pnr_stage
$(call pnr_results,$(1))/$(2).odb: $(call pnr_results,$(1))/$(2).key
	$$(call orfs,$(1)) $(or $(6),do-$(2)) $(5)

$(call pnr_results,$(1))/$(2).key: $(3) $(4) $(call pnr_settings,$(1)) FORCE
	@mkdir -p $$(@D)
	@sha1sum $$(filter-out FORCE,$$^) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

define pnr_level
$(call pnr_results,$(1))/1_synth.sdc: $(call pnr_results,$(1))/1_synth.odb
$(call pnr_results,$(1))/2_1_floorplan.sdc: $(call pnr_results,$(1))/2_1_floorplan.odb
$(call pnr_results,$(1))/2_floorplan.sdc: $(call pnr_results,$(1))/2_1_floorplan.odb
$(call pnr_results,$(1))/3_place.sdc: $(call pnr_results,$(1))/3_5_place_dp.odb

$(call pnr_results,$(1))/1_2_yosys.v: FORCE
	@mkdir -p $$(@D)
	@test -f $($(1)_NETLIST) || { echo "no netlist $($(1)_NETLIST)"; exit 1; }
	@cmp -s $($(1)_NETLIST) $$@ || cp $($(1)_NETLIST) $$@

$(call pnr_results,$(1))/1_2_yosys.sdc: FORCE
	@mkdir -p $$(@D)
	@test -f $($(1)_SDC) || { echo "no constraints $($(1)_SDC)"; exit 1; }
	@cmp -s $($(1)_SDC) $$@ || cp $($(1)_SDC) $$@

$(eval $(call pnr_stage,$(1),1_synth,$(call pnr_results,$(1))/1_2_yosys.v $(call pnr_results,$(1))/1_2_yosys.sdc $($(1)_VIEWS)))
$(eval $(call pnr_stage,$(1),2_1_floorplan,$(call pnr_results,$(1))/1_synth.odb $(call pnr_results,$(1))/1_synth.sdc,$(CURDIR)/flow/scripts/scan_swap.tcl $(wildcard $(CURDIR)/flow/scripts/partition_outline.tcl $(CURDIR)/flow/$(1)/outline.tcl),do-2_floorplan.sdc))
$(eval $(call pnr_stage,$(1),2_2_floorplan_macro,$(call pnr_results,$(1))/2_1_floorplan.odb $(call pnr_results,$(1))/2_1_floorplan.sdc,$(wildcard $(CURDIR)/flow/$(1)/macros.tcl $(CURDIR)/flow/$(1)/partitions.tcl)))
$(eval $(call pnr_stage,$(1),2_3_floorplan_tapcell,$(call pnr_results,$(1))/2_2_floorplan_macro.odb $(call pnr_results,$(1))/2_1_floorplan.sdc,$(wildcard $(CURDIR)/flow/$(1)/channel_rows.tcl)))
$(eval $(call pnr_stage,$(1),2_4_floorplan_pdn,$(call pnr_results,$(1))/2_3_floorplan_tapcell.odb $(call pnr_results,$(1))/2_1_floorplan.sdc,$(wildcard $(CURDIR)/flow/$(1)/pdn.tcl $(CURDIR)/flow/scripts/pdn_*.tcl),do-2_floorplan))
$(eval $(call pnr_stage,$(1),3_1_place_gp_skip_io,$(call pnr_results,$(1))/2_4_floorplan_pdn.odb $(call pnr_results,$(1))/2_floorplan.sdc))
$(eval $(call pnr_stage,$(1),3_2_place_iop,$(call pnr_results,$(1))/3_1_place_gp_skip_io.odb $(call pnr_results,$(1))/2_floorplan.sdc,$(wildcard $(CURDIR)/flow/$(1)/pins.tcl $(CURDIR)/flow/$(1)/west_pins.txt)))
$(eval $(call pnr_stage,$(1),3_3_place_gp,$(call pnr_results,$(1))/3_2_place_iop.odb $(call pnr_results,$(1))/2_floorplan.sdc,$(CURDIR)/flow/scripts/scan_stitch.tcl $(wildcard $(CURDIR)/flow/$(1)/scoreboard_room.tcl $(CURDIR)/flow/$(1)/spare_cells.tcl $(CURDIR)/flow/$(1)/partition_ties.tcl $(CURDIR)/flow/$(1)/long_nets.tcl $(CURDIR)/flow/$(1)/after_global_place.tcl $(CURDIR)/flow/$(1)/lift_density_limits.tcl)))
$(eval $(call pnr_stage,$(1),3_4_place_resized,$(call pnr_results,$(1))/3_3_place_gp.odb $(call pnr_results,$(1))/2_floorplan.sdc))
$(eval $(call pnr_stage,$(1),3_5_place_dp,$(call pnr_results,$(1))/3_4_place_resized.odb $(call pnr_results,$(1))/2_floorplan.sdc,$(wildcard $(CURDIR)/flow/$(1)/lift_density_limits.tcl),do-3_place.sdc))

# timing repair of the placed level, which the clock tree step takes on
$(eval $(call pnr_stage,$(1),3_6_place_repair_timing,$(call pnr_results,$(1))/3_5_place_dp.odb $(call pnr_results,$(1))/2_floorplan.sdc,$(CURDIR)/flow/scripts/dont_use.tcl,&& cp $(call pnr_results,$(1))/3_6_place_repair_timing.odb $(call pnr_results,$(1))/3_place.odb))

# clock tree with timing repair after it, global and detailed routing with
# antenna repair and filler cells
$(eval $(call pnr_stage,$(1),4_1_cts,$(call pnr_results,$(1))/3_6_place_repair_timing.odb $(call pnr_results,$(1))/3_place.sdc,$(CURDIR)/flow/route.mk $(CURDIR)/flow/scripts/sram_clocks_off.tcl $(CURDIR)/flow/scripts/post_cts.tcl $(wildcard $(CURDIR)/flow/$(1)/post_cts.tcl),do-4_cts))
$(eval $(call pnr_stage,$(1),5_1_grt,$(call pnr_results,$(1))/4_1_cts.odb,$(CURDIR)/flow/route.mk))
$(eval $(call pnr_stage,$(1),5_2_route,$(call pnr_results,$(1))/5_1_grt.odb,$(CURDIR)/flow/route.mk $(wildcard $(CURDIR)/flow/$(1)/clock_balance.tcl),do-5_3_fillcell do-5_route do-5_route.sdc \
	$(if $(wildcard $(CURDIR)/flow/$(1)/clock_balance.tcl),&& $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/clock_balance.tcl RUN_LOG_NAME_STEM=5_4_clock_balance)))

# the clock balance after routing, where a level has one, rewrites its
# routed database
$(call pnr_results,$(1))/5_route.odb: $(call pnr_results,$(1))/5_2_route.odb ;

# the ECO stage on the routed database stands in for the flow's fill stage,
# then the final database, DEF, netlist and parasitics
$(eval $(call pnr_stage,$(1),6_1_fill,$(call pnr_results,$(1))/5_2_route.odb $(if $(wildcard $(CURDIR)/flow/$(1)/clock_balance.tcl),$(call pnr_results,$(1))/5_route.odb),$(CURDIR)/flow/route.mk $(CURDIR)/flow/scripts/eco.tcl $(wildcard $(CURDIR)/flow/$(1)/eco_budgets.tcl),\
	&& $(call orfs,$(1)) do-6_final.sdc do-6_report,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_1_eco))

$(call pnr_results,$(1))/6_final.gds: $(call pnr_results,$(1))/6_1_fill.odb $($(1)_GDS_INPUTS)
	$$(call orfs,$(1)) do-gds

# timing at both corners on the extracted wires, area and the router's counts
$(call pnr_dir,$(1))/route_report.txt: $(call pnr_results,$(1))/6_1_fill.odb $(CURDIR)/flow/scripts/report_route.tcl
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_route.tcl RUN_LOG_NAME_STEM=report_route \
		ROUTE_REPORT=$$@.new
	mv $$@.new $$@

# timing, area and the flow's own failures of the placed level
$(call pnr_dir,$(1))/place_report.txt: $(call pnr_results,$(1))/3_6_place_repair_timing.odb $(CURDIR)/flow/scripts/report_place.tcl
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		PLACE_REPORT=$$@.new
	mv $$@.new $$@

# views of a routed partition for the top: abstract and one Liberty a
# corner, each corner in a session of its own
$(PROJECT_BUILD)/$(1)/views/zsc_$(1).lef: $(call pnr_results,$(1))/6_1_fill.odb $(CURDIR)/flow/scripts/write_views.tcl
	$$(foreach corner,slow typical fast,$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
		RUN_LOG_NAME_STEM=write_views_$$(corner) CORNERS=$$(corner) VIEW_DIR=$$(@D) &&) true

$(addprefix $(PROJECT_BUILD)/$(1)/views/zsc_$(1)_,slow.lib typical.lib fast.lib): $(PROJECT_BUILD)/$(1)/views/zsc_$(1).lef ;

# pictures of the placed and the routed level, drawn by openroad from the DEF
$(call pnr_dir,$(1))/$(1)_place.png: $(call pnr_dir,$(1))/place_report.txt $(CURDIR)/flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run OPENROAD_EXE=$(IMAGE_EXE) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=save_image \
		IMAGE_DEF=3_place.def IMAGE_FILE=$$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION)

$(call pnr_dir,$(1))/$(1)_route.png: $(call pnr_results,$(1))/6_1_fill.odb $(CURDIR)/flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run OPENROAD_EXE=$(IMAGE_EXE) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=save_image_route \
		IMAGE_DEF=6_final.def IMAGE_FILE=$$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION)

.PHONY: place-$(1) floorplan-$(1) check-floorplan-$(1) image-$(1) views-$(1) cts-$(1) grt-$(1) route-$(1) gds-$(1)
views-$(1): $(PROJECT_BUILD)/$(1)/views/zsc_$(1).lef
cts-$(1): $(call pnr_results,$(1))/4_1_cts.odb
grt-$(1): $(call pnr_results,$(1))/5_1_grt.odb
gds-$(1): $(call pnr_results,$(1))/6_final.gds

route-$(1): $(call pnr_dir,$(1))/route_report.txt
	@cat $$<
image-$(1): $(call pnr_dir,$(1))/$(1)_place.png $(call pnr_dir,$(1))/$(1)_route.png

floorplan-$(1): $(call pnr_results,$(1))/2_4_floorplan_pdn.odb

place-$(1): $(call pnr_dir,$(1))/place_report.txt
	@cat $$<

# CHECK_CONFIG holds the check to other settings than the level's own
check-floorplan-$(1): $(call pnr_results,$(1))/3_6_place_repair_timing.odb
	$$(call orfs,$(1)) run DESIGN_CONFIG=$$(abspath $$(or $$(CHECK_CONFIG),flow/$(1)/config.mk)) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=floorplan \
		LIMITS_FILE=$(CURDIR)/signoff/zsc_$(1).limits.toml PENDING_FILE=$(CURDIR)/signoff/pending; floorplan=$$$$?; \
	$$(call orfs,$(1)) run DESIGN_CONFIG=$$(abspath $$(or $$(CHECK_CONFIG),flow/$(1)/config.mk)) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_place CHECK_STAGE=place \
		LIMITS_FILE=$(CURDIR)/signoff/zsc_$(1).limits.toml PENDING_FILE=$(CURDIR)/signoff/pending && exit $$$$floorplan
endef

$(foreach level,bank codec top,$(eval $(call pnr_level,$(level))))

# the floorplan check, seen to fail on a copy of the bank's settings that
# routes up to M7
check-floorplan-case: $(call pnr_results,bank)/3_6_place_repair_timing.odb
	$(MAKE) --no-print-directory check-floorplan-bank CHECK_CONFIG=tests/cases/pnr_bank_top_layer_m7.mk > $(call pnr_dir,bank)/check_case.log 2>&1; \
	status=$$?; grep -q "^FAIL routing_layers" $(call pnr_dir,bank)/check_case.log && test $$status -ne 0

TEST_STEPS += check-floorplan-case

# the outline check, seen to fail on the top's floorplan given the outline
# proposed before the freeze
check-outline-case: $(call pnr_results,top)/2_floorplan.odb
	$(call orfs,top) run RUN_SCRIPT=$(CURDIR)/tests/cases/top_outline_proposed.tcl RUN_LOG_NAME_STEM=outline_case \
		CASE_DIR=$(call pnr_dir,top)/outline_case
	$(call orfs,top) run RESULTS_DIR=$(call pnr_dir,top)/outline_case \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_outline_case CHECK_STAGE=floorplan \
		LIMITS_FILE=$(CURDIR)/signoff/zsc_top.limits.toml > $(call pnr_dir,top)/outline_case.log 2>&1; \
	status=$$?; grep "^FAIL aspect_ratio" $(call pnr_dir,top)/outline_case.log && test $$status -ne 0
