# The top's wire estimate against its extraction, net by net for the long signal nets
# (scripts/estimate_nets.tcl, scripts/long_nets.py), with its bad case.
#
# The targets read a build that is there and run no layout step. LONG_NETS_BUILD is the build
# folder read and LONG_NETS_OUT the folder written. LONG_NETS_FLOW_VARS passes further flow
# variables to the estimate, such as the wire settings that an older build was laid out with.
# The baseline on release 1.0.1, whose databases are read-only:
#   make long-nets-top long-nets-final LONG_NETS_BUILD=/var/cache/zsc-rel LONG_NETS_OUT=/var/cache/zsc-longnets/rel \
#     LONG_NETS_FLOW_VARS='LAYER_PARASITICS_FILE=/var/cache/zsc-longnets/rel/wire_rc_1.0.1.tcl TOOL_ESTIMATE_TCL='
LONG_NETS_BUILD ?= $(BUILD)
LONG_NETS_OUT ?= $(BUILD)/checks/long_nets
LONG_NETS_LENGTH ?= 100
LONG_NETS_FLOW_VARS ?=
LONG_NETS_PNR := laypnr -no_splash -threads 2 -exit

long_nets_results = $(LONG_NETS_BUILD)/top/pnr/results
long_nets_dir = $(LONG_NETS_OUT)/top

.PHONY: long-nets-top long-nets-final long-nets-case long-nets-flow-vars

# The estimate runs in the environment of the top's layout stages, written out by the flow
# (make vars) with the top's own tool settings, so that the wire settings file sources what
# it sources there.
long-nets-flow-vars:
	@mkdir -p $(long_nets_dir)/flow
	@$(call orfs,top) vars PROJECT_BUILD=$(abspath $(LONG_NETS_BUILD)) OBJECTS_DIR=$(abspath $(long_nets_dir))/flow \
		$(LONG_NETS_FLOW_VARS) > $(long_nets_dir)/flow/vars.log 2>&1 || { tail -20 $(long_nets_dir)/flow/vars.log; exit 1; }

# $(1) stage database, $(2) its constraints, $(3) output stem, $(4) further variables
# laypnr writes one estimate a scene, as STEM_SCENE.spef; the slow scene's is read.
long_nets_estimate = db=$(long_nets_results)/$(1).odb; \
	test -f $$db || { echo "no database $$db"; exit 1; }; \
	echo "estimate of $$db"; \
	( . $(long_nets_dir)/flow/vars.sh && ESTIMATE_DB=$$db ESTIMATE_SDC=$(long_nets_results)/$(2) \
		ESTIMATE_SPEF=$(3).estimate.spef $(4) $(LONG_NETS_PNR) scripts/estimate_nets.tcl ) > $(3).log 2>&1 || \
		{ tail -20 $(3).log; exit 1; }; \
	test -f $(3).estimate_slow.spef || { echo "no estimate $(3).estimate_slow.spef"; exit 1; }

# $(1) routed DEF, $(2) estimate, $(3) extraction, $(4) report stem, $(5) title
long_nets_run = python3 scripts/long_nets.py --def $(1) --estimate $(2) --extracted $(3) \
	--min-length $(LONG_NETS_LENGTH) --report $(4).txt --tsv $(4).tsv --title '$(5)'

# routed, before the ECO stage: estimate, DEF and extraction all from 5_2_route.odb
long-nets-top: long-nets-flow-vars
	@$(call long_nets_estimate,5_2_route,5_route.sdc,$(long_nets_dir)/5_2_route,\
		ROUTED_DEF=$(long_nets_dir)/5_2_route.def ROUTED_SPEF=$(long_nets_dir)/5_2_route.spef)
	@$(call long_nets_run,$(long_nets_dir)/5_2_route.def,$(long_nets_dir)/5_2_route.estimate_slow.spef,\
		$(long_nets_dir)/5_2_route.spef,$(long_nets_dir)/5_2_route,Top: estimate against extraction of the routed database 5_2_route)

# final, after the ECO stage: estimate from 6_final.odb, its DEF and the sign-off's extraction
long-nets-final: long-nets-flow-vars
	@$(call long_nets_estimate,6_final,6_final.sdc,$(long_nets_dir)/6_final)
	@$(call long_nets_run,$(long_nets_results)/6_final.def,$(long_nets_dir)/6_final.estimate_slow.spef,\
		$(LONG_NETS_BUILD)/signoff/zsc_top/parasitics/SS.spef,$(long_nets_dir)/6_final,Top: estimate of 6_final against the sign-off extraction)

# the extraction of 5_2_route without its longest long net
long-nets-case: long-nets-top
	@mkdir -p $(long_nets_dir)/case
	@python3 tests/cases/long_nets_missing.py $(long_nets_dir)/5_2_route.spef $(long_nets_dir)/5_2_route.tsv \
		$(long_nets_dir)/case/5_2_route.spef > $(long_nets_dir)/case/removed.txt
	@! ( $(call long_nets_run,$(long_nets_dir)/5_2_route.def,$(long_nets_dir)/5_2_route.estimate_slow.spef,\
		$(long_nets_dir)/case/5_2_route.spef,$(long_nets_dir)/case/5_2_route,case) > $(long_nets_dir)/case/run.log 2>&1 )
	@net=$$(awk '{ print $$2 }' $(long_nets_dir)/case/removed.txt); \
	grep -F "error: 1 long net(s) missing from the extraction SPEF, first: $$net" $(long_nets_dir)/case/run.log
	@echo "the missing net was found"
