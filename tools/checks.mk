CHECKS := $(BUILD)/checks
CHECK_SIGNOFF := $(BUILD)/signoff
CHECK_PNR := laypnr -no_splash -threads 3 -exit
CHECK_SIM := poppy sim --threads 3 --build-threads 3

# place: the placed databases of build/LEVEL/pnr; final: the sign-off runs' netlists and parasitics
CHECK_STAGE ?= place
check_comma := ,

.PHONY: scan-shift-bank scan-shift-codec scan-shift-top scan-shift-case check-channels check-channels-case \
	flat-timing clock-skew

check_libraries = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(addsuffix .lib,fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_64x28))

check_netlist = $(if $(filter final,$(CHECK_STAGE)),$(CHECK_SIGNOFF)/zsc_$(1)/layout/final.v,$(CHECKS)/netlists/zsc_$(1).place.v)
check_chains = $(BUILD)/$(1)/pnr/results/scan_chains.txt

$(CHECKS)/netlists/zsc_%.place.v: $(BUILD)/%/pnr/results/3_place.odb tools/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the placed $*"
	@PLACED_DB=$< PLACED_NETLIST=$@ PLACED_DEF=$(@D)/zsc_$*.place.def $(CHECK_PNR) tools/placed_netlist.tcl \
		> $(@D)/zsc_$*.place.log 2>&1 || { tail -20 $(@D)/zsc_$*.place.log; exit 1; }

# scan shift: cell models from the slow Liberty, which gives the clock gate no function
SCAN_MODELS := $(CHECKS)/scan/asap7_cells.v tests/scan/asap7_icg.v $(sort $(wildcard rtl/macros/*.sv))

# partition chains at the top's scan pins, as doc/interface.rst numbers them
SCAN_PARTITION_CHAINS := bank:0 bank:2 bank:4 bank:6 codec:8

$(CHECKS)/scan/asap7_cells.v:
	@mkdir -p $(@D)
	@echo "cell models from the slow Liberty"
	@yosys -q -p 'read_liberty -ignore_miss_func $(filter %.gz %_220123.lib,$(call check_libraries,SS)); write_verilog -noattr $@'

$(CHECKS)/scan/top_chains.txt: $(call check_chains,bank) $(call check_chains,codec) $(call check_chains,top)
	@mkdir -p $(@D)
	@{ $(foreach entry,$(SCAN_PARTITION_CHAINS),awk -v offset=$(lastword $(subst :, ,$(entry))) \
		'/^chain / { $$2 += offset; $$6 = "scan_in[" $$2 "]"; $$8 = "scan_out[" $$2 "]" } { print }' \
		$(call check_chains,$(firstword $(subst :, ,$(entry)))) &&) cat $(call check_chains,top); } > $@

# $(1) level, $(2) scan width, $(3) netlists, $(4) chain file, $(5) defines, $(6) log
scan_shift = mkdir -p $(dir $(6)); \
	$(CHECK_SIM) --top zsc_scan_tb -DSCAN_LEVEL=zsc_$(1) -DSCAN_WIDTH=$(2) $(5) $(SCAN_MODELS) $(3) \
		tests/scan/zsc_scan_tb.sv +chains=$(4) > $(6) 2>&1; \
	status=$$?; grep -E '^(chain|error)|SCAN (PASS|FAIL)' $(6); \
	test $$status -eq 0 && tail -n 5 $(6) | grep -q '^SCAN PASS$$'

scan-shift-bank: $(call check_netlist,bank) $(SCAN_MODELS)
	@$(call scan_shift,bank,2,$(call check_netlist,bank),$(call check_chains,bank),,$(CHECKS)/scan/bank.$(CHECK_STAGE).log)

scan-shift-codec: $(call check_netlist,codec) $(SCAN_MODELS)
	@$(call scan_shift,codec,2,$(call check_netlist,codec),$(call check_chains,codec),,$(CHECKS)/scan/codec.$(CHECK_STAGE).log)

scan-shift-top: $(foreach level,bank codec top,$(call check_netlist,$(level))) $(CHECKS)/scan/top_chains.txt $(SCAN_MODELS)
	@$(call scan_shift,top,12,$(foreach level,bank codec top,$(call check_netlist,$(level))),$(CHECKS)/scan/top_chains.txt, \
		-DSCAN_FABRIC_CLOCK,$(CHECKS)/scan/top.$(CHECK_STAGE).log)

# a copy of the bank in which flop 1000 of chain 0 takes the scan input of flop 999
scan-shift-case: $(call check_netlist,bank) $(SCAN_MODELS)
	@mkdir -p $(CHECKS)/scan/case
	@tclsh tests/cases/scan_bypassed_flop.tcl $< $(call check_chains,bank) 0 1000 $(CHECKS)/scan/case/zsc_bank.v
	@! ( $(call scan_shift,bank,2,$(CHECKS)/scan/case/zsc_bank.v,$(call check_chains,bank),,$(CHECKS)/scan/case/bank.log) )
	@grep -Eq '^error: chain 0: .* it shows scan_in\[0\]( inverted)? after [0-9]+ cycles$$' $(CHECKS)/scan/case/bank.log
	@echo "the bypassed flop was found"

# channels between the top's partitions; the hub between bank 1 and the codec holds the top's logic
CHANNEL_LIMIT_UM := 12
CHANNEL_LOGIC_REGIONS := u_bank1:u_codec
CHANNEL_DEF = $(BUILD)/top/pnr/results/$(if $(filter final,$(CHECK_STAGE)),6_final,3_place).def
CHANNEL_PARTITION_LEFS ?= $(BUILD)/bank/views/zsc_bank.lef $(BUILD)/codec/views/zsc_codec.lef
CHANNEL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	$(CHANNEL_PARTITION_LEFS)

# $(1) DEF, $(2) report
check_channels = mkdir -p $(dir $(2)); \
	CHANNEL_LEFS='$(CHANNEL_LEFS)' CHANNEL_DEF=$(1) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) \
	CHANNEL_LOGIC_REGIONS='$(CHANNEL_LOGIC_REGIONS)' CHANNEL_REPORT=$(2) \
	$(CHECK_PNR) scripts/check_channels.tcl > $(basename $(2)).log 2>&1; \
	status=$$?; cat $(2) 2> /dev/null || tail -20 $(basename $(2)).log; \
	test $$status -eq 0 && tail -n 1 $(2) | grep -q '^CHANNELS PASS$$'

check-channels: $(CHANNEL_DEF) $(CHANNEL_LEFS)
	@$(call check_channels,$(CHANNEL_DEF),$(CHECKS)/channels.txt)

# the same DEF with bank 0 moved 10 um west, away from bank 1
check-channels-case: $(CHANNEL_DEF) $(CHANNEL_LEFS)
	@mkdir -p $(CHECKS)/channels_case
	@tclsh tests/cases/channels_partition_moved.tcl $(CHANNEL_DEF) u_bank0 -10 $(CHECKS)/channels_case/zsc_top.def
	@! ( $(call check_channels,$(CHECKS)/channels_case/zsc_top.def,$(CHECKS)/channels_case/channels.txt) )
	@grep -q '^u_bank0 .* plain channel .* FAIL$$' $(CHECKS)/channels_case/channels.txt
	@echo "the wide channel was found"

# flat timing, one session a mode and corner; a partition's parasitics are read under each instance
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT = $(CHECKS)/flat/$(CHECK_STAGE)
FLAT_CLOCKS = $(if $(filter final,$(CHECK_STAGE)),propagated,ideal)
FLAT_LABEL = $(if $(filter final,$(CHECK_STAGE)),final netlists and extracted parasitics of the sign-off runs,placed netlists$(check_comma) wires estimated from placement$(check_comma) ideal clocks)
FLAT_REPORT = $(CHECKS)/$(if $(filter final,$(CHECK_STAGE)),flat_timing.txt,flat_timing_place.txt)
CLOCK_REPORT = $(CHECKS)/$(if $(filter final,$(CHECK_STAGE)),clock_skew.txt,clock_skew_place.txt)
CLOCK_OFFSET_LIMIT_PS := 30

flat_spef = $(if $(filter final,$(CHECK_STAGE)),$(CHECK_SIGNOFF)/zsc_$(1)/parasitics/$(2).spef,$(CHECKS)/flat/place/zsc_$(1).spef)
flat_inputs = $(foreach level,bank codec top,$(call check_netlist,$(level)) $(call flat_spef,$(level),$(1)))

$(CHECKS)/flat/place/zsc_%.spef: $(BUILD)/%/pnr/results/3_place.odb scripts/estimate_spef.tcl
	@mkdir -p $(@D)
	@echo "wires of the placed $* estimated"
	@FLAT_LIBERTY='$(call check_libraries,SS)' PLACED_DB=$< PLACED_SPEF=$@ $(CHECK_PNR) scripts/estimate_spef.tcl \
		> $(@D)/zsc_$*.spef.log 2>&1 || { tail -20 $(@D)/zsc_$*.spef.log; exit 1; }

# On the final layouts the port budgets are those that the top's sign-off run resolved, from
# its written constraints (in ns): the flat netlist's partition registers would otherwise
# count towards the mean clock arrival and move every budget about 27 ps earlier.
flat_sdc = $(if $(filter final,$(CHECK_STAGE)),$(CHECK_SIGNOFF)/zsc_top/timing/$(1)/SS/effective.sdc,constraints/zsc_top.$(1).sdc)

# $(1) mode, $(2) corner
define flat_session
$(FLAT)/$(1)_$(2).txt: $(call flat_inputs,$(2)) scripts/flat_timing.tcl $(call flat_sdc,$(1))
	@mkdir -p $$(@D)
	@echo "flat timing session: $(1) mode, $(2) corner"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_LIBERTY='$(call check_libraries,$(2))' \
		FLAT_NETLISTS='$(foreach level,bank codec top,$(call check_netlist,$(level)))' FLAT_TOP=zsc_top \
		FLAT_TOP_SPEF=$(call flat_spef,top,$(2)) \
		FLAT_PARTITION_SPEFS='zsc_bank $(call flat_spef,bank,$(2)) zsc_codec $(call flat_spef,codec,$(2))' \
		FLAT_SDC=$(call flat_sdc,$(1)) FLAT_SDC_TIME_UNIT=$(if $(filter final,$(CHECK_STAGE)),ns) \
		$(if $(filter func,$(1)),FLAT_LATENCY_CLOCK=clk FLAT_LATENCY_SKIP='fakeram*') \
		FLAT_RESULT=$$@.new $(CHECK_PNR) scripts/flat_timing.tcl > $$(@D)/$(1)_$(2).log 2>&1 || \
		{ tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))
	@tclsh scripts/flat_report.tcl timing '$(FLAT_LABEL)' $^ > $(FLAT_REPORT); \
	status=$$?; cat $(FLAT_REPORT); exit $$status

# clk latency at every register of the top and the partitions, from the functional sessions
clock-skew: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner).txt)
	@tclsh scripts/flat_report.tcl clock '$(FLAT_LABEL)' $(CLOCK_OFFSET_LIMIT_PS) $^ > $(CLOCK_REPORT); \
	status=$$?; cat $(CLOCK_REPORT); exit $$status

TEST_STEPS += scan-shift-bank scan-shift-case
