PLACED_DB_bank ?= $(BUILD)/bank/pnr/results/3_place.odb
EQUIV_BUDGET_S := 900

SYNTH_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(addsuffix .lib,fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_64x28))

# The checker refuses links and inputs in its working folder, so it runs in the build
# folder's real path with its inputs one folder below.
define equiv_level
equiv-$(1): $(BUILD)/$(1)/equiv/passed

# placed netlist and DEF, from the layout database
$(BUILD)/$(1)/place/zsc_$(1).def: $(BUILD)/$(1)/place/zsc_$(1).v

$(BUILD)/$(1)/place/zsc_$(1).v: $$(PLACED_DB_$(1)) tools/placed_netlist.tcl
	@mkdir -p $$(@D)
	PLACED_DB=$$< PLACED_NETLIST=$$@ PLACED_DEF=$$(@D)/zsc_$(1).def \
		laypnr -no_splash -threads 4 -exit tools/placed_netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }

$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/place/zsc_$(1).v $(BUILD)/$(1)/synth/zsc_$(1).v $$(RTL_$(1))
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	gatesyn ref --top zsc_$(1) $$(addprefix --lib ,$$(SYNTH_LIBERTY)) --remove-port scan_out \
		--findings $(BUILD)/$(1)/equiv/in/ref.findings -o $(BUILD)/$(1)/equiv/in/ref.v $$(RTL_$(1)) \
		2> $(BUILD)/$(1)/equiv/ref.log || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	sed -E '1,/\);/ s/\<scan_out\s*,\s*//; s/^(\s*)output(\s+\[[^]]*\])?\s+scan_out;/\1wire\2 scan_out;/' \
		$(BUILD)/$(1)/place/zsc_$(1).v > $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'zsc_$(1)'"; \
	  echo "verilog_design2_top: 'zsc_$(1)'"; \
	  echo "liberty_files: [$$(subst $$(eval) ,$$(comma) ,$$(foreach lib,$$(SYNTH_LIBERTY),'$$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(BUILD)/$(1)/equiv/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: equiv.json"; } > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD))/$(1)/equiv && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@grep -h 'Verdict' $(BUILD)/$(1)/equiv/eqcheck.log
	touch $$@
endef

comma := ,
$(eval $(call equiv_level,bank))
