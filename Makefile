BUILD := build
LEVELS := bank codec top
SLVT_LIMIT_PCT := 25
export FLOW_HOME ?= /opt/orfs/flow

# rtl, packages first
rtl_files = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
RTL_COMMON := $(call rtl_files,rtl/common)
RTL_bank := $(RTL_COMMON) $(call rtl_files,rtl/bank)
RTL_codec := $(RTL_COMMON) $(call rtl_files,rtl/codec)
RTL_top := $(RTL_COMMON) $(call rtl_files,rtl/bank) $(call rtl_files,rtl/codec) $(call rtl_files,rtl/top)

# the top is built with the partitions as black boxes, from their port lists
BLACKBOXES_top := zsc_bank zsc_codec

# netlists and functional constraints handed to layout
$(foreach level,$(LEVELS),$(eval $(level)_NETLIST := $(CURDIR)/$(BUILD)/$(level)/synth/zsc_$(level).v))
$(foreach level,$(LEVELS),$(eval $(level)_SDC := $(CURDIR)/constraints/zsc_$(level).func.sdc))

# A stamp's date moves only when the contents it lists change, so each stage reruns on a
# change of content, not of date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth $(addprefix synth-,$(LEVELS)) model test signoff FORCE
.DELETE_ON_ERROR:

all: synth

include $(sort $(wildcard tools/*.mk))

# synthesis and its threshold mix
define synth_targets
synth-$(1): $(BUILD)/$(1)/synth/zsc_$(1).v $(BUILD)/$(1)/synth/vt_share.txt

$(BUILD)/$(1)/synth/vt_share.txt: $(BUILD)/$(1)/synth/zsc_$(1).v scripts/vt_share.tcl
	tclsh scripts/vt_share.tcl $$< $(SLVT_LIMIT_PCT) > $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synth_targets,$(level))))

synth: $(addprefix synth-,$(LEVELS))

model:
	$(MAKE) -C model
