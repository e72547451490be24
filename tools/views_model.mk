# timing model of the top, one a revision and corner, from each revision's whole sign-off run
MODEL := $(BUILD)/model
MODEL_REVISIONS := top eco1 eco2
MODEL_CORNERS := SS TT FF
MODEL_CHECK_CORNERS := SS FF
MODEL_LIMIT_PS := 5
MODEL_LISTED := handoff/model_differences.txt

# The harness runs in OpenSTA, the sign-off command's timer: laypnr's delay calculation gives
# complex cells a credit for inputs that switch together where registers drive them, which
# it does not give from a port, so its netlist sessions stood up to 39 ps worse in hold
# than the model that it wrote.
MODEL_STA := sta -no_splash -threads 3 -exit
MODEL_ASYNC_PORTS := rst_n:clk hreset_n:hclk

# harness: a launch flop on every input bit and a capture flop on every output bit of each group
MODEL_FLOP := DFFHQNx1_ASAP7_75t_R
MODEL_GROUPS := --group quad clk 'in:quad_*' --group results clk 'out:result_*' 'out:quad_ready' \
	--group l2 clk 'l2_*' --group ahb hclk 'ahb_*' --group reset clk 'in:rst_n' --group hreset hclk 'in:hreset_n'
MODEL_GROUP_NAMES := quad results l2 ahb reset hreset

model_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
model_run = $(CHECK_SIGNOFF)/zsc_top$(if $(filter top,$(1)),,-$(1))
model_library = zsc_top$(if $(filter top,$(1)),,_$(1))_$(call model_view,$(2))
model_file = $(MODEL)/$(1)/zsc_top_$(call model_view,$(2)).lib
model_partitions = $(foreach level,bank codec,$(BUILD)/$(level)/views/zsc_$(level)_$(call model_view,$(1)).lib)

.PHONY: model-views model-checks model-case $(addprefix model-check-,$(MODEL_REVISIONS))

# The model stays with laypnr. The write_timing_model of OpenSTA 3.1.0 takes the derates off before
# it times the block, writes scalar checks and gives each output one clock-to-output arc from its
# latest path, so its models of release 1.0.1 stood up to 76 ps optimistic in the harness.
# $(1) revision, $(2) corner
define model_view_rule
$(call model_file,$(1),$(2)): $(call model_run,$(1))/layout/final.v $(call model_run,$(1))/parasitics/$(2).spef \
		$(call model_partitions,$(2)) constraints/zsc_top.func.sdc flow/scripts/write_model.tcl
	@mkdir -p $$(@D)
	@MODEL_LIBERTY='$(call check_libraries,$(2)) $(call model_partitions,$(2))' \
		MODEL_NETLIST=$(call model_run,$(1))/layout/final.v MODEL_DESIGN=zsc_top \
		MODEL_SPEF=$(call model_run,$(1))/parasitics/$(2).spef MODEL_SDC=constraints/zsc_top.func.sdc \
		MODEL_ASYNC_PORTS='$(MODEL_ASYNC_PORTS)' MODEL_LIBRARY=$(call model_library,$(1),$(2)) MODEL_RESULT=$$@ \
		$(CHECK_PNR) flow/scripts/write_model.tcl > $$(@D)/model_$(2).log 2>&1 || { tail -20 $$(@D)/model_$(2).log; exit 1; }
	@grep -h 'written in' $$(@D)/model_$(2).log
endef

# $(1) revision
define model_harness_rule
$(MODEL)/$(1)/harness.v: $(call model_run,$(1))/layout/final.v \
		$(foreach corner,$(MODEL_CHECK_CORNERS),$(call model_run,$(1))/parasitics/$(corner).spef) \
		constraints/zsc_top.func.sdc scripts/model_harness.py
	@mkdir -p $$(@D)
	@python3 scripts/model_harness.py --netlist $(call model_run,$(1))/layout/final.v --module zsc_top \
		--flop $(MODEL_FLOP) $(MODEL_GROUPS) --sdc constraints/zsc_top.func.sdc --out $$@ --out-sdc $$(@D)/harness.sdc \
		$(foreach corner,$(MODEL_CHECK_CORNERS),--spef $(call model_run,$(1))/parasitics/$(corner).spef $$(@D)/harness_$(corner).spef) \
		> $$(@D)/harness.log

$(MODEL)/$(1)/harness.sdc $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL)/$(1)/harness_$(corner).spef): $(MODEL)/$(1)/harness.v ;
endef

# $(1) revision, $(2) corner, $(3) result, $(4) label, $(5) Liberty, $(6) netlists, $(7) block parasitics
model_session = MODEL_LABEL='$(4)' MODEL_LIBERTY='$(5)' MODEL_NETLISTS='$(6)' MODEL_TOP=zsc_top_harness \
	MODEL_INSTANCE=u_block MODEL_SDC=$(MODEL)/$(1)/harness.sdc MODEL_GROUPS='$(MODEL_GROUP_NAMES)' \
	$(if $(7),MODEL_SPEF=$(7) MODEL_PORT_SPEF=$(MODEL)/$(1)/harness_$(2).spef) MODEL_RESULT=$(3).new \
	$(MODEL_STA) scripts/model_check.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }; \
	grep -h 'timed in' $(basename $(3)).log; mv $(3).new $(3)

# $(1) revision, $(2) corner
define model_check_rule
$(MODEL)/$(1)/check_model_$(2).txt: $(call model_file,$(1),$(2)) $(MODEL)/$(1)/harness.v scripts/model_check.tcl
	@$$(call model_session,$(1),$(2),$$@,$(1) model $(2),$$(call check_libraries,$(2)) $$<,$(MODEL)/$(1)/harness.v)

$(MODEL)/$(1)/check_netlist_$(2).txt: $(call model_run,$(1))/layout/final.v $(call model_run,$(1))/parasitics/$(2).spef \
		$(call model_partitions,$(2)) $(MODEL)/$(1)/harness.v scripts/model_check.tcl
	@$$(call model_session,$(1),$(2),$$@,$(1) netlist $(2),$$(call check_libraries,$(2)) $$(call model_partitions,$(2)),$(MODEL)/$(1)/harness.v $$<,$$(word 2,$$^))
endef

# $(1) revision
define model_compare_rule
model-check-$(1): $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL)/$(1)/check_model_$(corner).txt $(MODEL)/$(1)/check_netlist_$(corner).txt) \
		scripts/model_compare.py $(MODEL_LISTED)
	@python3 scripts/model_compare.py --tolerance $(MODEL_LIMIT_PS) --listed $(MODEL_LISTED) \
		$(foreach corner,$(MODEL_CHECK_CORNERS),$(corner):$(MODEL)/$(1)/check_model_$(corner).txt:$(MODEL)/$(1)/check_netlist_$(corner).txt) \
		> $(MODEL)/$(1)/model_check.txt; status=$$$$?; cat $(MODEL)/$(1)/model_check.txt; exit $$$$status
endef

$(foreach revision,$(MODEL_REVISIONS),$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_view_rule,$(revision),$(corner)))))
$(foreach revision,$(MODEL_REVISIONS),$(eval $(call model_harness_rule,$(revision))))
$(foreach revision,$(MODEL_REVISIONS),$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call model_check_rule,$(revision),$(corner)))))
$(foreach revision,$(MODEL_REVISIONS),$(eval $(call model_compare_rule,$(revision))))

model-views: $(foreach revision,$(MODEL_REVISIONS),$(foreach corner,$(MODEL_CORNERS),$(call model_file,$(revision),$(corner))))

model-checks: $(addprefix model-check-,$(MODEL_REVISIONS))

# the base model with the clock-to-output arcs of the results group's worst setup port 50 ps later
MODEL_CASE := $(MODEL)/case

model-case: $(call model_file,top,SS) $(MODEL)/top/harness.v $(MODEL)/top/check_netlist_SS.txt
	@mkdir -p $(MODEL_CASE)
	@port=$$(awk '$$1 == "row" && $$2 == "results" { print $$6 }' $(MODEL)/top/check_netlist_SS.txt); \
		python3 tests/cases/model_arc_shifted.py $(call model_file,top,SS) "$$port" 50 $(MODEL_CASE)/zsc_top_slow.lib
	@$(call model_session,top,SS,$(MODEL_CASE)/check_model_SS.txt,case model SS,$(call check_libraries,SS) $(MODEL_CASE)/zsc_top_slow.lib,$(MODEL)/top/harness.v)
	@! python3 scripts/model_compare.py --tolerance $(MODEL_LIMIT_PS) --listed $(MODEL_LISTED) \
		SS:$(MODEL_CASE)/check_model_SS.txt:$(MODEL)/top/check_netlist_SS.txt > $(MODEL_CASE)/model_check.txt
	@grep '^fail: SS results outputs setup' $(MODEL_CASE)/model_check.txt
	@echo "the shifted clock-to-output arc was found"
