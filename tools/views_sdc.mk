# stand-alone constraints of the top and its revisions, a mode and corner each, in which
# every port budget counts from its reference register's clock arrival written out as a
# figure; one laypnr session a revision and corner writes both modes
STANDALONE_SDC := $(BUILD)/standalone_sdc
STANDALONE_REVISIONS := top $(ECO_LEVELS)
STANDALONE_MODES := func shift
STANDALONE_CORNERS := SS TT FF

standalone_run = $(CHECK_SIGNOFF)/zsc_top$(if $(filter top,$(1)),,-$(1))
standalone_view = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))
standalone_liberty = $(call check_libraries,$(1)) \
	$(foreach level,bank codec,$(BUILD)/$(level)/views/zsc_$(level)_$(call standalone_view,$(1)).lib)
standalone_files = $(foreach mode,$(STANDALONE_MODES),$(STANDALONE_SDC)/$(1)/zsc_top.$(mode).$(2).sdc)

# The reproduction sessions run in OpenSTA, the sign-off's own timer, one a mode and corner.
# laypnr, given the sign-off run's own resolved constraints, netlist and parasitics, was seen
# to time the base top 11.4 ps off the run in shift setup at SS and 3.3 ps in hold at FF,
# from its delays of complex cells (OA332x1 7.5 ps, AO33x2 3.9 ps on one path). OpenSTA's
# modes lose the port loads, so each session reads one mode.
STANDALONE_STA := sta -no_splash -threads 3 -exit

# $(1) revision, $(2) mode, $(3) corner, $(4) folder of the constraints
standalone_reproduce = SDC_LIBERTY='$(call standalone_liberty,$(3))' SDC_NETLIST=$(call standalone_run,$(1))/layout/final.v \
	SDC_TOP=zsc_top SDC_SPEF=$(call standalone_run,$(1))/parasitics/$(3).spef SDC_MODE=$(2) SDC_CORNER=$(3) \
	SDC_FILE=$(4)/zsc_top.$(2).$(3).sdc SDC_RESULT=$(4)/reproduce_$(2)_$(3).txt.new \
	$(STANDALONE_STA) scripts/sdc_reproduce.tcl > $(4)/reproduce_$(2)_$(3).log 2>&1 || \
	{ grep -v '^Warning' $(4)/reproduce_$(2)_$(3).log | tail -20; exit 1; }; \
	mv $(4)/reproduce_$(2)_$(3).txt.new $(4)/reproduce_$(2)_$(3).txt

# $(1) revision, $(2) label, $(3) folder of the constraints, $(4) corners, $(5) report
standalone_report = python3 scripts/sdc_reproduce_report.py --revision '$(2)' --run $(call standalone_run,$(1)) --top zsc_top \
	--standalone $(3) --modes $(STANDALONE_MODES) --corners $(4) \
	--sessions $(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(4),$(3)/reproduce_$(mode)_$(corner).txt)) > $(5)

# $(1) revision, $(2) corner
define standalone_session
$(call standalone_files,$(1),$(2)) &: $(call standalone_run,$(1))/report.json scripts/standalone_sdc.tcl
	@mkdir -p $(STANDALONE_SDC)/$(1)
	@echo "stand-alone constraints of $(1), $(2) corner"
	@SDC_LIBERTY='$(call standalone_liberty,$(2))' SDC_NETLIST=$(call standalone_run,$(1))/layout/final.v \
		SDC_TOP=zsc_top SDC_SPEF=$(call standalone_run,$(1))/parasitics/$(2).spef SDC_CORNER=$(2) \
		SDC_MODES='$(STANDALONE_MODES)' SDC_RUN=$(call standalone_run,$(1)) SDC_OUT=$(STANDALONE_SDC)/$(1) \
		$(CHECK_PNR) scripts/standalone_sdc.tcl > $(STANDALONE_SDC)/$(1)/standalone_$(2).log 2>&1 || \
		{ tail -20 $(STANDALONE_SDC)/$(1)/standalone_$(2).log; exit 1; }
	@tail -n 1 $(STANDALONE_SDC)/$(1)/standalone_$(2).log

$(foreach mode,$(STANDALONE_MODES),$(STANDALONE_SDC)/$(1)/reproduce_$(mode)_$(2).txt): \
$(STANDALONE_SDC)/$(1)/reproduce_%_$(2).txt: $(STANDALONE_SDC)/$(1)/zsc_top.%.$(2).sdc scripts/sdc_reproduce.tcl
	@echo "reproduction session of $(1), $$* mode, $(2) corner"
	@$$(call standalone_reproduce,$(1),$$*,$(2),$(STANDALONE_SDC)/$(1))
endef

$(foreach revision,$(STANDALONE_REVISIONS),$(foreach corner,$(STANDALONE_CORNERS), \
	$(eval $(call standalone_session,$(revision),$(corner)))))

.PHONY: standalone-sdc sdc-reproduce sdc-reproduce-case $(addprefix sdc-reproduce-,$(STANDALONE_REVISIONS))
standalone-sdc: $(foreach revision,$(STANDALONE_REVISIONS),$(foreach corner,$(STANDALONE_CORNERS), \
	$(call standalone_files,$(revision),$(corner))))

# worst setup and hold slack of every mode and corner against the sign-off run, and every
# port delay against the run's resolved budget and reference arrival
define standalone_check
sdc-reproduce-$(1): $(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(STANDALONE_CORNERS), \
		$(STANDALONE_SDC)/$(1)/reproduce_$(mode)_$(corner).txt)) scripts/sdc_reproduce_report.py
	@$(call standalone_report,$(1),$(1),$(STANDALONE_SDC)/$(1),$(STANDALONE_CORNERS),$(STANDALONE_SDC)/$(1)/reproduce.txt); \
	status=$$$$?; cat $(STANDALONE_SDC)/$(1)/reproduce.txt; exit $$$$status
endef

$(foreach revision,$(STANDALONE_REVISIONS),$(eval $(call standalone_check,$(revision))))

sdc-reproduce: $(addprefix sdc-reproduce-,$(STANDALONE_REVISIONS))

# the base top's slow-corner constraints with the quad input budget 10 ps later; the reference
# arrival row finds the move, and the setup row only where the layout's worst setup path starts
# at a quad input, so the case asks for the first and the report's verdict
STANDALONE_CASE := $(STANDALONE_SDC)/case
sdc-reproduce-case: $(call standalone_files,top,SS) $(STANDALONE_SDC)/top/reproduce_shift_SS.txt \
		tests/cases/sdc_budget_moved.tcl scripts/sdc_reproduce.tcl scripts/sdc_reproduce_report.py
	@mkdir -p $(STANDALONE_CASE)
	@cp $(STANDALONE_SDC)/top/zsc_top.shift.SS.sdc $(STANDALONE_SDC)/top/reproduce_shift_SS.txt $(STANDALONE_CASE)/
	@tclsh tests/cases/sdc_budget_moved.tcl $(STANDALONE_SDC)/top/zsc_top.func.SS.sdc input max 'quad_*' 10 \
		$(STANDALONE_CASE)/zsc_top.func.SS.sdc
	@$(call standalone_reproduce,top,func,SS,$(STANDALONE_CASE))
	@! ( $(call standalone_report,top,top with the quad input budget moved,$(STANDALONE_CASE),SS,$(STANDALONE_CASE)/reproduce.txt) )
	@cat $(STANDALONE_CASE)/reproduce.txt
	@grep -Eq '^func +SS +clk .* FAIL ' $(STANDALONE_CASE)/reproduce.txt
	@grep -Eq '^SDC REPRODUCTION FAIL: [1-9][0-9]* rows missed, 0 errors$$' $(STANDALONE_CASE)/reproduce.txt
	@echo "the moved budget was found"
