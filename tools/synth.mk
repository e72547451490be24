SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

define synth_level
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call content_stamp,tools/synth.tcl constraints/zsc_$(1).func.sdc $$(RTL_$(1)),$$(SYNTH_VERSION) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/zsc_$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	gatesyn tools/synth.tcl zsc_$(1) $$(@D) constraints/zsc_$(1).func.sdc '$$(BLACKBOXES_$(1))' $$(RTL_$(1)) 2> $$(@D)/synth.log || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $$(@D)/synth.log
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
