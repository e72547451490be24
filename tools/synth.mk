SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

define synth_level
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call content_stamp,tools/synth.tcl constraints/$(1).func.sdc $$(RTL_$(1)),$$(SYNTH_VERSION) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	gatesyn tools/synth.tcl $(1) $$(@D) constraints/$(1).func.sdc '$$(BLACKBOXES_$(1))' $$(RTL_$(1)) 2> $$(@D)/synth.log || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $$(@D)/synth.log

synth-$(1): $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/vt_share.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
