TOP := build/tir_top
TOP_SDC := constraints/tir_top.func.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tir_top.json"))["files"]))')
TOP_STAGES := floorplan pins pdn scan_swap global_place scan_stitch detail_place
TOP_IMAGE := doc/images/tir_top_placed.png
TOP_LANE_VIEWS := build/tir_lane/views
TOP_LANE_FILES := $(TOP_LANE_VIEWS)/tir_lane.lef $(TOP_LANE_VIEWS)/tir_lane_ss.lib

.PHONY: top top-synth $(addprefix top-,$(TOP_STAGES)) top-image clean-top

# CONTENT STAMPS
# As for the lane, from the top's own settings.
# $(1) files, $(2) settings sections
top_stamp = mkdir -p $(@D) && { sha256sum $(1); \
	awk '/^\# [A-Z ]+$$/ { keep = index(" $(2) ", " " $$2 " ") > 0 } keep' $(TOP_SETTINGS); \
	echo threads $(THREADS); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_COMMON := flow/common/libraries.tcl flow/common/save.tcl flow/top/load.tcl tools/tools.mk tools/check_log.sh

# SYNTHESIS
# The lane is a black box here; its view joins at the floorplan.
$(TOP)/synth/inputs.sha: FORCE
	@$(call top_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk designs/tir_top.json,DESIGN SYNTHESIS MACROS)

$(TOP)/synth/tir_top.v: $(TOP)/synth/inputs.sha
	rm -f $@
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	LANE_VIEWS=$(TOP_LANE_VIEWS) $(call synthesize,$(TOP_SETTINGS),$(TOP)/synth/files.f,$(TOP_SDC),$(TOP)/synth)

top-synth: $(TOP)/synth/tir_top.v

# LAYOUT STAGES
# $(1) stage, $(2) its database input, $(3) extra files it reads, $(4) settings sections
define top_stage
$(TOP)/$(1)/inputs.sha: FORCE | $(2)
	@$$(call top_stamp,$(2) flow/top/$(1).tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_LANE_FILES) $(3),$(4))

$(TOP)/$(1)/tir_top.odb: $(TOP)/$(1)/inputs.sha
	rm -f $$@
	LANE_VIEWS=$(TOP_LANE_VIEWS) $$(call layout,flow/top/$(1).tcl,$(TOP)/$(1)/$(1).log,$(TOP),$(TOP_SDC))

top-$(1): $(TOP)/$(1)/tir_top.odb
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth/tir_top.v,,DESIGN MACROS FLOORPLAN))
$(eval $(call top_stage,pins,$(TOP)/floorplan/tir_top.odb,,DESIGN MACROS FLOORPLAN PINS ROUTING))
$(eval $(call top_stage,pdn,$(TOP)/pins/tir_top.odb,,DESIGN MACROS FLOORPLAN POWER ROUTING))
$(eval $(call top_stage,scan_swap,$(TOP)/pdn/tir_top.odb,flow/common/scan.tcl,DESIGN MACROS SCAN ROUTING))
$(eval $(call top_stage,global_place,$(TOP)/scan_swap/tir_top.odb,,DESIGN MACROS PLACEMENT ROUTING))
$(eval $(call top_stage,scan_stitch,$(TOP)/global_place/tir_top.odb,flow/common/scan.tcl,DESIGN MACROS PLACEMENT SCAN ROUTING))
$(eval $(call top_stage,detail_place,$(TOP)/scan_stitch/tir_top.odb,flow/common/reports.tcl,DESIGN MACROS PLACEMENT ROUTING))

# PICTURE
$(TOP_IMAGE): $(TOP)/detail_place/tir_top.odb flow/top/image.tcl
	mkdir -p $(@D) $(TOP)/image
	LANE_VIEWS=$(TOP_LANE_VIEWS) IMAGE_DEF=$(TOP)/detail_place/tir_top.def IMAGE_FILE=$@ \
		$(call openroad,flow/top/image.tcl,$(TOP)/image/image.log)

top-image: $(TOP_IMAGE)

top: top-detail_place top-image

clean-top:
	rm -rf $(TOP)
