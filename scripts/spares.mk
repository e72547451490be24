# spare cells of the top: the check on each final layout, and its bad cases
SPARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
	$(BUILD)/bank/views/zsc_bank.lef $(BUILD)/codec/views/zsc_codec.lef
SPARE_LIST = $(BUILD)/top/pnr/results/spare_cells.txt
SPARE_CASES = $(BUILD)/checks/spares

check_spares = python3 scripts/check_spares.py --def $(1)/6_final.def --netlist $(1)/6_final.v \
	--spares $(SPARE_LIST) --lef $(SPARE_LEFS)

.PHONY: check-spares-top check-spares-eco1 check-spares-eco2 check-spares-case check-spares-patch-case

# the revisions keep the base's groups, so each is checked against the base's list
check-spares-top check-spares-eco1 check-spares-eco2: check-spares-%:
	$(call check_spares,$(BUILD)/$*/pnr/results)

# the top's final DEF with group 5 left out
check-spares-case:
	@mkdir -p $(SPARE_CASES)
	python3 tests/cases/spares_group_removed.py $(BUILD)/top/pnr/results/6_final.def $(SPARE_CASES)/group_removed.def --group spare_g5
	! python3 scripts/check_spares.py --def $(SPARE_CASES)/group_removed.def --netlist $(BUILD)/top/pnr/results/6_final.v \
		--spares $(SPARE_LIST) --lef $(SPARE_LEFS) > $(SPARE_CASES)/group_removed.log
	grep -q "^MISS spare_g5: .* missing from the DEF" $(SPARE_CASES)/group_removed.log

# The patch tool on a parent with one spare group: with the spares' rule it passes them
# through, and without it it stops on the spare flop, a register of one netlist only.
SPARE_PATCH_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,SIMPLE_RVT_SS_nldm_211120.lib.gz \
	SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz)
spare_patch = PYTHONHASHSEED=0 python3 flow/eco/netlist_patch.py --old tests/cases/spares/parent.v \
	--new tests/cases/spares/revised.v --lib $(SPARE_PATCH_LIBS) --constant scan_en=0 --ignore 'port scan_out*' \
	--prefix case --keep-spares $(1) --out $(SPARE_CASES)/patch_$(1).txt --report $(SPARE_CASES)/patch_$(1).report

check-spares-patch-case:
	@mkdir -p $(SPARE_CASES)
	$(call spare_patch,on) > $(SPARE_CASES)/patch_on.log
	! grep -q spare_ $(SPARE_CASES)/patch_on.txt
	! $(call spare_patch,off) > $(SPARE_CASES)/patch_off.log 2>&1
	grep -q "points in one netlist only after the patch: \['register spare_g1_flop'\]" $(SPARE_CASES)/patch_off.log
TEST_STEPS += check-spares-patch-case
