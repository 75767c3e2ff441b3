METAL := build/tir_top_metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tir_top_metal.json"))["files"]))')

.PHONY: metal-src metal-synth

# PATCHED SOURCES
# Release 1.4 is release 1.2's patched sources with the patches in eco/metal/ on top, applied to
# a copy, so that releases 1.1 and 1.2 still build from theirs.
$(METAL_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && sha256sum rtl/*.sv rtl/models/*.sv tb/* $(METAL_PATCHES) > $@.new && \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/patched: $(METAL_SRC)/inputs.sha
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $@
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
		patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(METAL_SRC)/rtl/|; s|^tb/|$(METAL_SRC)/tb/|' $(METAL_SRC)/tb/bench.f
	touch $@

metal-src: $(METAL_SRC)/patched

# SYNTHESIS
# The patched RTL with the top's own settings and constraints. Its netlist is the reference of
# the metal top's equivalence and sign-off; no layout is built from it. The stamp hashes the
# patched RTL alone, so that a change of the bench patch does not synthesize again.
$(METAL)/synth/inputs.sha: $(METAL_SRC)/patched FORCE
	@$(call top_stamp,$(METAL_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk designs/tir_top_metal.json,DESIGN SYNTHESIS MACROS)

$(METAL)/synth/tir_top.v: $(METAL)/synth/inputs.sha
	rm -f $@
	printf '%s\n' $(METAL_RTL) > $(METAL)/synth/files.f
	LANE_VIEWS=$(LANE_SPARE_VIEWS) $(call synthesize,$(TOP_SETTINGS),$(METAL)/synth/files.f,$(TOP_SDC),$(METAL)/synth)

metal-synth: $(METAL)/synth/tir_top.v

# METAL-ONLY STAGE
# On release 1.3's routed spare top, with the spare lane's views and GDS.
$(METAL)/start/tir_top.odb: $(TOP_SPARES)/final/tir_top.odb
	mkdir -p $(@D)
	ln -sf $(CURDIR)/$< $@

$(METAL)/final/inputs.sha: FORCE | $(METAL)/start/tir_top.odb $(TOP_SPARE_LANE_FILES)
	@$(call top_stamp,$(TOP_SPARES)/final/tir_top.odb $(METAL_SCRIPTS) $(TOP_SDC) $(TOP_COMMON) \
		$(TOP_SPARE_LANE_FILES) flow/top/scenes.tcl flow/common/reports.tcl $(TOP_SHIFT_SDC) flow/top/reports.tcl,DESIGN MACROS ROUTING ROUTE)

# Four sessions: the netlist edit and global route of the changed nets, their detailed route with
# every other net held, the join of their wiring into the edited layout, and the final reports.
METAL_SCRIPTS := flow/top/metal.tcl flow/top/metal_route.tcl scripts/metal_splice.py flow/top/metal_import.tcl flow/top/metal_final.tcl
metal_env = LANE_VIEWS=$(LANE_SPARE_VIEWS) SHIFT_SDC=$(TOP_SHIFT_SDC) ROUTER_SETTINGS=tools/top_repair.tcl

$(METAL)/final/tir_top.odb: $(METAL)/final/inputs.sha $(METAL)/start/tir_top.odb
	rm -f $@
	mkdir -p $(METAL)/edit $(METAL)/route $(METAL)/splice
	$(metal_env) $(call layout,flow/top/metal.tcl,$(METAL)/edit/edit.log,$(METAL),$(TOP_SDC))
	$(metal_env) $(call layout,flow/top/metal_route.tcl,$(METAL)/route/route.log,$(METAL),$(TOP_SDC))
	python3 scripts/metal_splice.py $(METAL)/edit/tir_top.def $(METAL)/route/tir_top.def \
		--nets $(METAL)/edit/fix_nets.txt --out $(METAL)/splice/tir_top.def
	$(metal_env) $(call layout,flow/top/metal_import.tcl,$(METAL)/splice/import.log,$(METAL),$(TOP_SDC))
	$(metal_env) $(call layout,flow/top/metal_final.tcl,$(METAL)/final/final.log,$(METAL),$(TOP_SDC))

$(METAL)/final/tir_top.def $(METAL)/final/tir_top.v $(METAL)/final/tir_top.spef: $(METAL)/final/tir_top.odb

$(METAL)/final/tir_top.gds: $(METAL)/final/tir_top.def $(LANE_SPARES)/final/tir_lane.gds $(LANE_SPARE_VIEWS)/tir_lane.lef flow/top/stream.py
	STREAM_DESIGN=tir_top STREAM_DEF=$< STREAM_GDS=$@ STREAM_BLOCKS=$(LANE_SPARES)/final/tir_lane.gds \
		STREAM_BLOCK_LEFS="$(LANE_SPARE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
		STREAM_EMPTY="$(TOP_MEMORIES)" $(call stream,flow/top/stream.py,$(@D)/stream.log)

.PHONY: metal-layout metal-gds
metal-layout: $(METAL)/final/tir_top.odb
metal-gds: $(METAL)/final/tir_top.gds

$(METAL)/final/tir_top.def $(METAL)/final/tir_top.v $(METAL)/final/tir_top.spef: $(METAL)/final/tir_top.odb

# SPARE MAP
# Release 1.3's map of the top with each spare marked unused, claimed or tie, by the unused
# spares of the metal top's netlist.
$(METAL)/final/spares.tsv: $(METAL)/final/tir_top.v $(TOP_SPARES)/final/spares.tsv scripts/spare_cells.py scripts/spare_map_state.py
	python3 scripts/spare_cells.py $(addprefix --lef ,$(CELL_LEFS)) $< > $(METAL)/final/unused.txt 2> $(METAL)/final/unused.log
	python3 scripts/spare_map_state.py $(TOP_SPARES)/final/spares.tsv $(METAL)/final/unused.txt \
		--generator "make metal (flow/metal.mk)" --out $@

# VIEWS
METAL_VIEWS := $(METAL)/views

$(METAL_VIEWS)/tir_top.lef: $(METAL)/final/tir_top.odb flow/top/abstract.tcl
	mkdir -p $(@D)
	LANE_VIEWS=$(LANE_SPARE_VIEWS) $(call layout,flow/top/abstract.tcl,$(METAL_VIEWS)/abstract.log,$(METAL),$(TOP_SDC))

$(METAL_VIEWS)/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(METAL_VIEWS)/tir_top_%.lib: $(METAL)/final/tir_top.odb $(METAL)/final/tir_top.spef flow/top/timing_view.tcl \
		$(METAL_VIEWS)/views.sdc $(LANE_SPARE_VIEWS)/tir_lane_%.lib
	CORNER=$(shell echo $* | tr a-z A-Z) LANE_VIEWS=$(LANE_SPARE_VIEWS) ROUTER_SETTINGS=tools/top_repair.tcl \
		$(call layout,flow/top/timing_view.tcl,$(METAL_VIEWS)/timing_$*.log,$(METAL),$(METAL_VIEWS)/views.sdc)

.PHONY: metal-views metal
metal-views: $(METAL_VIEWS)/tir_top.lef $(foreach corner,ss tt ff,$(METAL_VIEWS)/tir_top_$(corner).lib)

# EQUIVALENCE
# The metal top's netlist against the synthesis of release 1.4's RTL, the lane a black box.
$(METAL)/equiv/report.json: $(METAL)/final/tir_top.odb $(METAL)/synth/tir_top.v tools/equiv_job.yaml tools/equiv_netlist.tcl
	$(call equivalence,tir_top,$(METAL)/synth/files.f,$(METAL)/synth,$(METAL)/final/tir_top.odb,$(METAL)/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane)

.PHONY: metal-equiv
metal-equiv: $(METAL)/equiv/report.json

# HAND-OFF
# The metal top goes out under the top's names, with its marked spare map.
METAL_HANDOFF_FILES := $(METAL)/final/tir_top.gds $(METAL_VIEWS)/tir_top.lef \
	$(foreach corner,ss tt ff,$(METAL_VIEWS)/tir_top_$(corner).lib) $(METAL)/final/tir_top.v \
	$(METAL)/final/tir_top.spef $(TOP_SDC) $(TOP_SHIFT_SDC)

.PHONY: metal-handoff
metal-handoff: $(METAL_HANDOFF_FILES) $(METAL)/final/tir_top.def $(METAL)/final/spares.tsv scripts/handoff_check.py
	$(call spares_handoff,tir_top,$(METAL_HANDOFF_FILES),$(METAL))

# The marked map is committed under runs/ from the last metal stage.
.PHONY: metal-map-record metal-map-check
metal-map-record: $(METAL)/final/spares.tsv
	cp $< runs/tir_top_metal.spares.tsv

metal-map-check: $(METAL)/final/spares.tsv
	cmp $< runs/tir_top_metal.spares.tsv || { echo "runs/tir_top_metal.spares.tsv is not this build's map: make metal-map-record"; exit 1; }

# EARLIER RELEASES
# Release 1.3's spare levels join the sums of releases 1.0 to 1.2.
.PHONY: release-sums-check-1-3
release-sums-check-1-3: release-sums-check $(LANE_SPARES)/final/tir_lane.gds $(TOP_SPARES)/final/tir_top.gds
	sha256sum -c eco/release_1_3_spares.sha256

# Release 1.4's metal top, held to the GDS that make_signoff_11 signed off.
.PHONY: release-sums-check-1-4
release-sums-check-1-4: release-sums-check-1-3 $(METAL)/final/tir_top.gds
	sha256sum -c eco/release_1_4_metal.sha256


# PICTURE
# The fix's neighbourhood, around the claimed gate, the flag's AND5 and the run register (in um).
METAL_IMAGE := doc/images/tir_top_metal_fix.png

$(METAL_IMAGE): $(METAL)/final/tir_top.def flow/top/metal_image.tcl $(LANE_SPARE_VIEWS)/tir_lane.lef
	mkdir -p $(@D) $(METAL)/image
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.04 IMAGE_AREA="168 104 216 136" IMAGE_NETS=$(METAL)/edit \
		IMAGE_LEFS="$(LANE_SPARE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
		$(call openroad,flow/top/metal_image.tcl,$(METAL)/image/image.log)

.PHONY: metal-image
metal-image: $(METAL_IMAGE)

# EQUIVALENCE CASES
# Each bad netlist of tests/cases/equiv_metal undoes a part of the fix on the metal top, and the
# equivalence with release 1.4's RTL must find a difference.
METAL_EQUIV_CASES := $(wildcard tests/cases/equiv_metal/*.tcl)

.PHONY: metal-equiv-cases
metal-equiv-cases: $(METAL)/final/tir_top.odb $(METAL)/synth/tir_top.v
	@[ -n "$(METAL_EQUIV_CASES)" ] || { echo "no cases in tests/cases/equiv_metal"; exit 1; }
	@status=0; for case in $(METAL_EQUIV_CASES); do \
		name=$$(basename $$case .tcl); work=$(METAL)/equiv_cases/$$name; \
		rm -rf $$work && mkdir -p $$work; \
		( CASE_DB=$(METAL)/final/tir_top.odb CASE_OUT=$$work/tir_top.odb $(call layout,$$case,$$work/edit.log,$$work,$(TOP_SDC)) ) \
			|| { echo "$$name: the edit failed"; status=1; continue; }; \
		( $(call equivalence,tir_top,$(METAL)/synth/files.f,$(METAL)/synth,$$work/tir_top.odb,$$work/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane) ) \
			> $$work/make.log 2>&1; result=$$?; \
		if [ $$result -eq 0 ]; then echo "$$name: the equivalence passed a bad netlist"; status=1; \
		elif $(call equiv_found_difference,$$work/equiv); then echo "$$name: the equivalence finds a difference"; \
		else echo "$$name: the equivalence stopped without finding a difference"; status=1; fi; \
	done; exit $$status

metal: metal-layout metal-gds metal-views $(METAL)/final/spares.tsv $(METAL_IMAGE)
