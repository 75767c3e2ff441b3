
# CONTROL CELLS
# The cell kinds in the cones of each level's control registers, from which the spare group is
# chosen: release 1.0's routed lane and release 1.2's routed top.
LANE_CONTROL := u_ring.* u_ebuf.* u_deskew.* u_rx.* *_pin* lane_ready*
TOP_CONTROL := u_ring* u_ofifo* u_packer* u_align* u_coef_update*

.PHONY: spare-usage
spare-usage: $(LANE_SPARES)/usage.tsv $(TOP_SPARES)/usage.tsv

$(LANE_SPARES)/usage.tsv: $(LANE)/final/tir_lane.v scripts/control_cells.py
	mkdir -p $(@D)
	python3 scripts/control_cells.py $< --registers $(foreach pattern,$(LANE_CONTROL),'$(pattern)') --out $@

$(TOP_SPARES)/usage.tsv: $(ECO)/final/tir_top.v scripts/control_cells.py
	mkdir -p $(@D)
	python3 scripts/control_cells.py $< --registers $(foreach pattern,$(TOP_CONTROL),'$(pattern)') --out $@

# SPARE STAGES
# On release 1.0's routed lane and release 1.2's routed ECO top, each as its own final stage. The
# grids (columns by rows of a checkerboard) and groups follow the specification's Spare cells: the
# lane's utilization tolerance holds it to 46 groups without the 3-input gates (6.156 um of row),
# and the top's groups are complete (7.344 um of row).
LANE_SPARE_GRID := --columns 7 --rows 13 --group-area 1.662
TOP_SPARE_GRID := --columns 59 --rows 25 --group-area 1.983
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare_sites = python3 scripts/spare_sites.py $(1) --lef $(CELL_LEFS) $(3) $(2) --points $(4) --report $(4:.txt=.rpt)

$(LANE_SPARES)/points.txt: $(LANE)/final/tir_lane.def scripts/spare_sites.py
	mkdir -p $(@D)
	$(call spare_sites,$<,$(LANE_SPARE_GRID),,$@)
$(LANE_SPARES)/start/tir_lane.odb: $(LANE)/final/tir_lane.odb
	mkdir -p $(@D)
	ln -sf $(CURDIR)/$< $@

$(LANE_SPARES)/final/inputs.sha: FORCE | $(LANE_SPARES)/start/tir_lane.odb $(LANE_SPARES)/points.txt
	@$(call stamp,$(LANE)/final/tir_lane.odb $(LANE_SPARES)/points.txt flow/lane/spares.tcl flow/common/spares.tcl \
		$(LANE_FLOW_SDC) $(FLOW_COMMON) flow/common/reports.tcl,DESIGN ROUTING FILL)

$(LANE_SPARES)/final/tir_lane.odb: $(LANE_SPARES)/final/inputs.sha $(LANE_SPARES)/start/tir_lane.odb
	rm -f $@
	SPARE_POINTS=$(LANE_SPARES)/points.txt $(call layout,flow/lane/spares.tcl,$(LANE_SPARES)/final/spares.log,$(LANE_SPARES),$(LANE_FLOW_SDC))

$(LANE_SPARES)/final/tir_lane.def $(LANE_SPARES)/final/tir_lane.v $(LANE_SPARES)/final/tir_lane.spef \
	$(LANE_SPARES)/final/spares.tsv: $(LANE_SPARES)/final/tir_lane.odb

$(LANE_SPARES)/final/tir_lane.gds: $(LANE_SPARES)/final/tir_lane.def flow/common/stream.py
	STREAM_DESIGN=tir_lane STREAM_DEF=$< STREAM_GDS=$@ $(call stream,flow/common/stream.py,$(@D)/stream.log)

# The spare lane's views. Its abstract must be release 1.0's, byte for byte, since the top and
# chip integration place it by that LEF.
LANE_SPARE_VIEWS := $(LANE_SPARES)/views

$(LANE_SPARE_VIEWS)/tir_lane.lef: $(LANE_SPARES)/final/tir_lane.odb flow/lane/abstract.tcl eco/release_1_0_lane.sha256
	mkdir -p $(@D)
	$(call layout,flow/lane/abstract.tcl,$(LANE_SPARE_VIEWS)/abstract.log,$(LANE_SPARES),$(LANE_SDC))
	sed -n 's|build/tir_lane/views/tir_lane.lef|$@|p' eco/release_1_0_lane.sha256 | sha256sum -c --quiet \
		|| { echo "the spare lane's abstract differs from release 1.0's"; rm -f $@; exit 1; }

$(LANE_SPARE_VIEWS)/views.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_SPARE_VIEWS)/tir_lane_%.lib: $(LANE_SPARES)/final/tir_lane.odb $(LANE_SPARES)/final/tir_lane.spef \
		flow/lane/timing_view.tcl $(LANE_SPARE_VIEWS)/views.sdc
	CORNER=$(shell echo $* | tr a-z A-Z) \
		$(call layout,flow/lane/timing_view.tcl,$(LANE_SPARE_VIEWS)/timing_$*.log,$(LANE_SPARES),$(LANE_SPARE_VIEWS)/views.sdc)

# The top's layout times both modes on a scan view: the functional constraints without the
# case analysis that ties the scan enable and the chain inputs, so that the view keeps the checks
# of each chain's first flops. The hand-off and sign-off keep the functional views.
$(LANE_SPARE_VIEWS)/views_scan.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	grep -qx 'set_case_analysis 0 \[get_ports scan_en\]' $< || { echo "$<: no scan enable case analysis"; exit 1; }
	grep -qx 'set_case_analysis 0 \[get_ports {scan_in\[\*\]}\]' $< || { echo "$<: no chain input case analysis"; exit 1; }
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]$$' \
		-e '^set_case_analysis 0 \[get_ports {scan_in\[\*\]}\]$$' $< > $@

$(LANE_SPARE_VIEWS)/tir_lane_scan_%.lib: $(LANE_SPARES)/final/tir_lane.odb $(LANE_SPARES)/final/tir_lane.spef \
		flow/lane/timing_view.tcl $(LANE_SPARE_VIEWS)/views_scan.sdc
	CORNER=$(shell echo $* | tr a-z A-Z) VIEW_KIND=scan \
		$(call layout,flow/lane/timing_view.tcl,$(LANE_SPARE_VIEWS)/timing_scan_$*.log,$(LANE_SPARES),$(LANE_SPARE_VIEWS)/views_scan.sdc)

.PHONY: lane-spares lane-spares-views
lane-spares: $(LANE_SPARES)/final/tir_lane.gds
lane-spares-views: $(LANE_SPARE_VIEWS)/tir_lane.lef $(foreach corner,ss tt ff,$(LANE_SPARE_VIEWS)/tir_lane_$(corner).lib) \
	$(foreach corner,ss ff,$(LANE_SPARE_VIEWS)/tir_lane_scan_$(corner).lib)

# The ECO top of release 1.2, with the spare lane's views and GDS.
$(TOP_SPARES)/start/tir_top.odb: $(TOP_SPARES_FROM)/final/tir_top.odb
	mkdir -p $(@D)
	ln -sf $(CURDIR)/$< $@

$(TOP_SPARES)/points.txt: $(TOP_SPARES_FROM)/final/tir_top.def scripts/spare_sites.py $(LANE_SPARE_VIEWS)/tir_lane.lef
	mkdir -p $(@D)
	$(call spare_sites,$<,$(TOP_SPARE_GRID),$(LANE_SPARE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef),$@)

TOP_SPARE_LANE_FILES := $(LANE_SPARE_VIEWS)/tir_lane.lef $(LANE_SPARE_VIEWS)/tir_lane_ss.lib $(LANE_SPARE_VIEWS)/tir_lane_ff.lib \
	$(LANE_SPARE_VIEWS)/tir_lane_scan_ss.lib $(LANE_SPARE_VIEWS)/tir_lane_scan_ff.lib

$(TOP_SPARES)/final/inputs.sha: FORCE | $(TOP_SPARES)/start/tir_top.odb $(TOP_SPARES)/points.txt $(TOP_SPARE_LANE_FILES)
	@$(call top_stamp,$(TOP_SPARES_FROM)/final/tir_top.odb $(TOP_SPARES)/points.txt flow/top/spares.tcl flow/common/spares.tcl $(TOP_SDC) $(TOP_COMMON) \
		$(TOP_SPARE_LANE_FILES) flow/top/scenes.tcl flow/common/reports.tcl $(TOP_SHIFT_SDC) flow/top/reports.tcl,DESIGN MACROS ROUTING ROUTE FILL)

$(TOP_SPARES)/final/tir_top.odb: $(TOP_SPARES)/final/inputs.sha $(TOP_SPARES)/start/tir_top.odb
	rm -f $@
	SPARE_POINTS=$(TOP_SPARES)/points.txt LANE_VIEWS=$(LANE_SPARE_VIEWS) SHIFT_SDC=$(TOP_SHIFT_SDC) ROUTER_SETTINGS=tools/top_repair.tcl \
		$(call layout,flow/top/spares.tcl,$(TOP_SPARES)/final/spares.log,$(TOP_SPARES),$(TOP_SDC))

$(TOP_SPARES)/final/tir_top.def $(TOP_SPARES)/final/tir_top.v $(TOP_SPARES)/final/tir_top.spef \
	$(TOP_SPARES)/final/spares.tsv: $(TOP_SPARES)/final/tir_top.odb

$(TOP_SPARES)/final/tir_top.gds: $(TOP_SPARES)/final/tir_top.def $(LANE_SPARES)/final/tir_lane.gds $(LANE_SPARE_VIEWS)/tir_lane.lef flow/top/stream.py
	STREAM_DESIGN=tir_top STREAM_DEF=$< STREAM_GDS=$@ STREAM_BLOCKS=$(LANE_SPARES)/final/tir_lane.gds \
		STREAM_BLOCK_LEFS="$(LANE_SPARE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
		STREAM_EMPTY="$(TOP_MEMORIES)" $(call stream,flow/top/stream.py,$(@D)/stream.log)

TOP_SPARE_VIEWS := $(TOP_SPARES)/views

$(TOP_SPARE_VIEWS)/tir_top.lef: $(TOP_SPARES)/final/tir_top.odb flow/top/abstract.tcl
	mkdir -p $(@D)
	LANE_VIEWS=$(LANE_SPARE_VIEWS) $(call layout,flow/top/abstract.tcl,$(TOP_SPARE_VIEWS)/abstract.log,$(TOP_SPARES),$(TOP_SDC))

$(TOP_SPARE_VIEWS)/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_SPARE_VIEWS)/tir_top_%.lib: $(TOP_SPARES)/final/tir_top.odb $(TOP_SPARES)/final/tir_top.spef flow/top/timing_view.tcl \
		$(TOP_SPARE_VIEWS)/views.sdc $(LANE_SPARE_VIEWS)/tir_lane_%.lib
	CORNER=$(shell echo $* | tr a-z A-Z) LANE_VIEWS=$(LANE_SPARE_VIEWS) ROUTER_SETTINGS=tools/top_repair.tcl \
		$(call layout,flow/top/timing_view.tcl,$(TOP_SPARE_VIEWS)/timing_$*.log,$(TOP_SPARES),$(TOP_SPARE_VIEWS)/views.sdc)

.PHONY: top-spares top-spares-views spares
top-spares: $(TOP_SPARES)/final/tir_top.gds
top-spares-views: $(TOP_SPARE_VIEWS)/tir_top.lef $(foreach corner,ss tt ff,$(TOP_SPARE_VIEWS)/tir_top_$(corner).lib)
spares: lane-spares lane-spares-views top-spares top-spares-views spare-images

# REACH
# From every logic cell of the earlier layout to the farthest cell of its nearest group, with the
# lane's utilization after placement counted with its spares.
$(LANE_SPARES)/final/reach.txt: $(LANE_SPARES)/final/spares.tsv $(LANE)/final/tir_lane.def $(LANE)/detail_place/tir_lane.def \
		scripts/spare_reach.py scripts/spare_sites.py
	python3 scripts/spare_reach.py $(LANE)/final/tir_lane.def $< --lef $(CELL_LEFS) \
		--placed-def $(LANE)/detail_place/tir_lane.def --probe 'u_ebuf.*' 'u_ring.*' 'u_deskew.*' --out $@

$(TOP_SPARES)/final/reach.txt: $(TOP_SPARES)/final/spares.tsv $(TOP_SPARES_FROM)/final/tir_top.def scripts/spare_reach.py scripts/spare_sites.py
	python3 scripts/spare_reach.py $(TOP_SPARES_FROM)/final/tir_top.def $< \
		--lef $(CELL_LEFS) $(LANE_SPARE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
		--probe 'u_ring.*' 'u_sum.*' 'u_packer.*' 'u_ofifo.*' --out $@

.PHONY: spare-reach
spare-reach: $(LANE_SPARES)/final/reach.txt $(TOP_SPARES)/final/reach.txt

# EARLIER RELEASES
# The lane of release 1.0 (unchanged in 1.1 and 1.2), the top of release 1.1 and the ECO top of
# release 1.2 are rebuilt from their own sources and held to the sums that their releases signed off.
.PHONY: release-sums-check
release-sums-check: $(LANE)/final/tir_lane.gds $(LANE)/views/tir_lane.lef $(TOP)/final/tir_top.gds $(ECO)/final/tir_top.gds
	sha256sum -c eco/release_1_0_lane.sha256 eco/release_1_1_top.sha256 eco/release_1_2_top.sha256

# EQUIVALENCE
# Each spare level's final netlist against its RTL: the lane's, and the patched RTL of release 1.2
# for the top, with the lane a black box as before.
$(LANE_SPARES)/equiv/report.json: $(LANE_SPARES)/final/tir_lane.odb $(LANE)/synth/tir_lane.v tools/equiv_job.yaml tools/equiv_netlist.tcl
	$(call equivalence,tir_lane,$(LANE)/synth/files.f,$(LANE)/synth,$(LANE_SPARES)/final/tir_lane.odb,$(LANE_SPARES)/equiv,core_clk$(comma) lane_rclk$(comma) ring_clk)

$(TOP_SPARES)/equiv/report.json: $(TOP_SPARES)/final/tir_top.odb $(TOP_SPARES_FROM)/synth/tir_top.v tools/equiv_job.yaml tools/equiv_netlist.tcl
	$(call equivalence,tir_top,$(TOP_SPARES_FROM)/synth/files.f,$(TOP_SPARES_FROM)/synth,$(TOP_SPARES)/final/tir_top.odb,$(TOP_SPARES)/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane)

.PHONY: spares-equiv
spares-equiv: $(LANE_SPARES)/equiv/report.json $(TOP_SPARES)/equiv/report.json

# PICTURES
# Each spare level with its spare cells highlighted.
LANE_SPARE_IMAGE ?= doc/images/tir_lane_spares.png
TOP_SPARE_IMAGE ?= doc/images/tir_top_spares.png

$(LANE_SPARE_IMAGE): $(LANE_SPARES)/final/tir_lane.def flow/common/spare_image.tcl
	mkdir -p $(@D) $(LANE_SPARES)/image
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.0625 \
		$(call openroad,flow/common/spare_image.tcl,$(LANE_SPARES)/image/image.log)

$(TOP_SPARE_IMAGE): $(TOP_SPARES)/final/tir_top.def flow/common/spare_image.tcl $(LANE_SPARE_VIEWS)/tir_lane.lef
	mkdir -p $(@D) $(TOP_SPARES)/image
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 \
		IMAGE_LEFS="$(LANE_SPARE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
		$(call openroad,flow/common/spare_image.tcl,$(TOP_SPARES)/image/image.log)

.PHONY: spare-images
spare-images: $(LANE_SPARE_IMAGE) $(TOP_SPARE_IMAGE)

# HAND-OFF
# What chip integration takes of each spare level: the files of release 1.0 and 1.2's hand-off,
# from the spare stages, and the spare map.
LANE_SPARES_HANDOFF_FILES := $(LANE_SPARES)/final/tir_lane.gds $(LANE_SPARE_VIEWS)/tir_lane.lef \
	$(foreach corner,ss tt ff,$(LANE_SPARE_VIEWS)/tir_lane_$(corner).lib) \
	$(LANE_SPARES)/final/tir_lane.v $(LANE_SPARES)/final/tir_lane.spef $(LANE_SDC) constraints/tir_lane.shift.sdc
TOP_SPARES_HANDOFF_FILES := $(TOP_SPARES)/final/tir_top.gds $(TOP_SPARE_VIEWS)/tir_top.lef \
	$(foreach corner,ss tt ff,$(TOP_SPARE_VIEWS)/tir_top_$(corner).lib) $(TOP_SPARES)/final/tir_top.v \
	$(TOP_SPARES)/final/tir_top.spef $(TOP_SDC) $(TOP_SHIFT_SDC)

# $(1) level, $(2) files, $(3) build folder
spares_handoff = rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) && cp $(2) $(HANDOFF_DIR)/$(1)/ && \
	cp $(3)/final/spares.tsv $(HANDOFF_DIR)/$(1)/$(1).spares.tsv && \
	python3 scripts/handoff_check.py $(1) $(HANDOFF_DIR)/$(1) $(3)/final/$(1).def && \
	cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS

.PHONY: lane-spares-handoff top-spares-handoff
lane-spares-handoff: $(LANE_SPARES_HANDOFF_FILES) $(LANE_SPARES)/final/tir_lane.def $(LANE_SPARES)/final/spares.tsv scripts/handoff_check.py
	$(call spares_handoff,tir_lane,$(LANE_SPARES_HANDOFF_FILES),$(LANE_SPARES))

top-spares-handoff: $(TOP_SPARES_HANDOFF_FILES) $(TOP_SPARES)/final/tir_top.def $(TOP_SPARES)/final/spares.tsv scripts/handoff_check.py
	$(call spares_handoff,tir_top,$(TOP_SPARES_HANDOFF_FILES),$(TOP_SPARES))

# The spare maps are committed under runs/ from the last spare stages.
.PHONY: spare-maps-record
spare-maps-record: $(LANE_SPARES)/final/spares.tsv $(TOP_SPARES)/final/spares.tsv
	cp $(LANE_SPARES)/final/spares.tsv $(LANE_SPARE_MAP)
	cp $(TOP_SPARES)/final/spares.tsv $(TOP_SPARE_MAP)

.PHONY: spare-maps-check
spare-maps-check: $(LANE_SPARES)/final/spares.tsv $(TOP_SPARES)/final/spares.tsv
	cmp $(LANE_SPARES)/final/spares.tsv $(LANE_SPARE_MAP) || { echo "$(LANE_SPARE_MAP) is not this build's map: make spare-maps-record"; exit 1; }
	cmp $(TOP_SPARES)/final/spares.tsv $(TOP_SPARE_MAP) || { echo "$(TOP_SPARE_MAP) is not this build's map: make spare-maps-record"; exit 1; }
