TOP_SHIFT_SDC := constraints/tir_top.shift.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_STAGES := floorplan pins pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route final
TOP_IMAGE ?= doc/images/tir_top.png
TOP_LANE_FILES := $(TOP_LANE_VIEWS)/tir_lane.lef $(TOP_LANE_VIEWS)/tir_lane_ss.lib

.PHONY: top top-synth top-equiv top-equiv-cases top-views $(addprefix top-,$(TOP_STAGES)) top-gds top-handoff top-image clean-top

# CONTENT STAMPS
# As for the lane, from the top's own settings.
# $(1) files, $(2) settings sections
top_stamp = mkdir -p $(@D) && { sha256sum $(1); \
	awk '/^\# [A-Z ]+$$/ { keep = index(" $(2) ", " " $$2 " ") > 0 } keep' $(TOP_SETTINGS); \
	echo threads $(THREADS); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_COMMON := flow/common/libraries.tcl flow/common/save.tcl flow/top/load.tcl tools/tools.mk tools/check_log.sh \
	tools/top_repair.tcl

# SYNTHESIS
# The lane is a black box here; its view joins at the floorplan.
$(TOP)/synth/inputs.sha: FORCE | $(TOP_SRC)
	@$(call top_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_DESIGN),DESIGN SYNTHESIS MACROS)

$(TOP)/synth/tir_top.v: $(TOP)/synth/inputs.sha
	rm -f $@
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	LANE_VIEWS=$(TOP_LANE_VIEWS) $(call synthesize,$(TOP_SETTINGS),$(TOP)/synth/files.f,$(TOP_SDC),$(TOP)/synth)

top-synth: $(TOP)/synth/tir_top.v

# LAYOUT STAGES
# $(1) stage, $(2) its database input, $(3) extra files it reads, $(4) settings sections
define top_stage
$(TOP)/$(1)/inputs.sha: FORCE | $(2) $(TOP_LANE_FILES) $(TOP_LANE_VIEWS)/tir_lane_ff.lib \
		$(TOP_LANE_VIEWS)/tir_lane_scan_ss.lib $(TOP_LANE_VIEWS)/tir_lane_scan_ff.lib
	@$$(call top_stamp,$(2) flow/top/$(1).tcl $(TOP_SDC) $(TOP_COMMON) $(TOP_LANE_FILES) $(3),$(4))

$(TOP)/$(1)/tir_top.odb: $(TOP)/$(1)/inputs.sha
	rm -f $$@
	LANE_VIEWS=$(TOP_LANE_VIEWS) SHIFT_SDC=$(TOP_SHIFT_SDC) ROUTER_SETTINGS=tools/top_repair.tcl $$(call layout,flow/top/$(1).tcl,$(TOP)/$(1)/$(1).log,$(TOP),$(TOP_SDC))

top-$(1): $(TOP)/$(1)/tir_top.odb
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth/tir_top.v,,DESIGN MACROS FLOORPLAN))
$(eval $(call top_stage,pins,$(TOP)/floorplan/tir_top.odb,,DESIGN MACROS FLOORPLAN PINS ROUTING))
$(eval $(call top_stage,pdn,$(TOP)/pins/tir_top.odb,,DESIGN MACROS FLOORPLAN POWER ROUTING))
$(eval $(call top_stage,scan_swap,$(TOP)/pdn/tir_top.odb,flow/common/scan.tcl,DESIGN MACROS SCAN ROUTING))
$(eval $(call top_stage,global_place,$(TOP)/scan_swap/tir_top.odb,,DESIGN MACROS PLACEMENT ROUTING))
$(eval $(call top_stage,scan_stitch,$(TOP)/global_place/tir_top.odb,flow/common/scan.tcl,DESIGN MACROS PLACEMENT SCAN ROUTING))
$(eval $(call top_stage,detail_place,$(TOP)/scan_stitch/tir_top.odb,flow/common/reports.tcl,DESIGN MACROS PLACEMENT ROUTING))

# Stages behind placement time both modes at both corners.
TOP_SCENES := flow/top/scenes.tcl flow/common/reports.tcl $(TOP_SHIFT_SDC) $(TOP_LANE_VIEWS)/tir_lane_ff.lib \
	$(TOP_LANE_VIEWS)/tir_lane_scan_ss.lib $(TOP_LANE_VIEWS)/tir_lane_scan_ff.lib
$(eval $(call top_stage,cts,$(TOP)/detail_place/tir_top.odb,$(TOP_SCENES) flow/top/reports.tcl,DESIGN MACROS CLOCK TREE REPAIR ROUTING))
$(eval $(call top_stage,global_route,$(TOP)/cts/tir_top.odb,$(TOP_SCENES) flow/top/reports.tcl,DESIGN MACROS REPAIR ROUTING ROUTE))
$(eval $(call top_stage,detail_route,$(TOP)/global_route/tir_top.odb,$(TOP_SCENES),DESIGN MACROS ROUTING))
$(eval $(call top_stage,final,$(TOP)/detail_route/tir_top.odb,$(TOP_SCENES) flow/top/reports.tcl,DESIGN MACROS ROUTING FILL))

# The final stage writes these beside its database.
$(TOP)/final/tir_top.def $(TOP)/final/tir_top.v $(TOP)/final/tir_top.spef: $(TOP)/final/tir_top.odb

# GDS
# Streamed from the final DEF with the kit's cell layouts and the lane's own GDS, the cells and
# lanes kept as instances. The memories have no layout and stay empty cells.
TOP_MEMORIES := fakeram_256x64 fakeregfile_128x64

$(TOP)/final/tir_top.gds: $(TOP)/final/tir_top.def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/tir_lane.lef flow/top/stream.py
	STREAM_DESIGN=tir_top STREAM_DEF=$< STREAM_GDS=$@ STREAM_BLOCKS=$(TOP_LANE_GDS) \
		STREAM_BLOCK_LEFS="$(TOP_LANE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
		STREAM_EMPTY="$(TOP_MEMORIES)" $(call stream,flow/top/stream.py,$(TOP)/final/stream.log)

top-gds: $(TOP)/final/tir_top.gds

# EQUIVALENCE
# The final netlist against the RTL, with the memories at their pins and each lane a black box
# (the lane's own equivalence proves its netlist).
TOP_MEMORY_LIBS := $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
TOP_EQUIV_CLOCKS := core_clk$(comma) $(foreach k,0 1 2 3 4 5 6 7,lane_rclk_$(k)$(comma)) acq_clk$(comma) ring_clk

$(TOP)/equiv/report.json: $(TOP)/final/tir_top.odb $(TOP)/synth/tir_top.v tools/equiv_job.yaml tools/equiv_netlist.tcl
	$(call equivalence,tir_top,$(TOP)/synth/files.f,$(TOP)/synth,$(TOP)/final/tir_top.odb,$(TOP)/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane)

top-equiv: $(TOP)/equiv/report.json

# Each bad netlist must fail the equivalence with a difference, not with an error.
top-equiv-cases: $(TOP)/final/tir_top.odb $(TOP)/synth/tir_top.v
	@for case in tests/cases/equiv/*.tcl; do \
		name=$$(basename $$case .tcl); work=$(TOP)/equiv_cases/$$name; \
		rm -rf $$work && mkdir -p $$work && \
		CASE_DB=$(TOP)/final/tir_top.odb CASE_OUT=$$work/tir_top.odb \
			$(call layout,$$case,$$work/edit.log,$$work,$(TOP_SDC)) || exit 1; \
		if ( $(call equivalence,tir_top,$(TOP)/synth/files.f,$(TOP)/synth,$$work/tir_top.odb,$$work/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane) ) > $$work/make.log 2>&1; then \
			echo "$$name: the equivalence passed a bad netlist"; exit 1; fi; \
		if ! $(call equiv_found_difference,$$work/equiv); then \
			echo "$$name: the equivalence stopped without finding a difference"; exit 1; fi; \
		echo "$$name: the equivalence finds a difference"; \
	done

# HAND-OFF
# What chip integration takes of the top: layout, abstract, timing views, netlist, parasitics
# and the constraints of both modes.
TOP_HANDOFF := $(HANDOFF_DIR)/tir_top

$(TOP)/views/tir_top.lef: $(TOP)/final/tir_top.odb flow/top/abstract.tcl
	mkdir -p $(@D)
	LANE_VIEWS=$(TOP_LANE_VIEWS) $(call layout,flow/top/abstract.tcl,$(TOP)/views/abstract.log,$(TOP),$(TOP_SDC))

# Timing views of the functional mode, each corner in a session of its own, from the
# constraints without their driving cells, with each lane's view of the same corner.
$(TOP)/views/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/views/tir_top_%.lib: $(TOP)/final/tir_top.odb $(TOP)/final/tir_top.spef flow/top/timing_view.tcl \
		$(TOP)/views/views.sdc $(TOP_LANE_VIEWS)/tir_lane_%.lib
	CORNER=$(shell echo $* | tr a-z A-Z) LANE_VIEWS=$(TOP_LANE_VIEWS) \
		ROUTER_SETTINGS=tools/top_repair.tcl $(call layout,flow/top/timing_view.tcl,$(TOP)/views/timing_$*.log,$(TOP),$(TOP)/views/views.sdc)

top-views: $(TOP)/views/tir_top.lef $(foreach corner,ss tt ff,$(TOP)/views/tir_top_$(corner).lib)

TOP_HANDOFF_FILES := $(TOP)/final/tir_top.gds $(TOP)/views/tir_top.lef \
	$(foreach corner,ss tt ff,$(TOP)/views/tir_top_$(corner).lib) $(TOP)/final/tir_top.v \
	$(TOP)/final/tir_top.spef $(TOP_SDC) $(TOP_SHIFT_SDC)

top-handoff: $(TOP_HANDOFF_FILES) $(TOP)/final/tir_top.def scripts/handoff_check.py
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_HANDOFF_FILES) $(TOP_HANDOFF)/
	python3 scripts/handoff_check.py tir_top $(TOP_HANDOFF) $(TOP)/final/tir_top.def
	cd $(TOP_HANDOFF) && sha256sum * > SHA256SUMS

# PICTURE
$(TOP_IMAGE): $(TOP)/final/tir_top.def flow/top/image.tcl
	mkdir -p $(@D) $(TOP)/image
	LANE_VIEWS=$(TOP_LANE_VIEWS) IMAGE_DEF=$< IMAGE_FILE=$@ \
		$(call openroad,flow/top/image.tcl,$(TOP)/image/image.log)

top-image: $(TOP_IMAGE)

top: top-final top-gds top-image

clean-top:
	rm -rf $(TOP)
