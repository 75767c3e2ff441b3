ECO := build/tir_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tir_top_eco.json"))["files"]))')

.PHONY: eco-src eco-synth

# PATCHED SOURCES
# Release 1.2 is release 1.1 with the patches in eco/, applied to a copy of rtl/ and tb/. The
# frozen sources stay as they are, so that the top of release 1.1 still builds from them.
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && sha256sum rtl/*.sv rtl/models/*.sv tb/* $(ECO_PATCHES) > $@.new && \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|; s|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/bench.f
	touch $@

eco-src: $(ECO_SRC)/patched

# SYNTHESIS
# The patched RTL with the top's own settings and constraints, as for release 1.1.
$(ECO)/synth/inputs.sha: $(ECO_SRC)/patched FORCE
	@$(call top_stamp,$(ECO_SRC)/patched $(ECO_SRC)/inputs.sha $(TOP_SDC) tools/synth.tcl tools/tools.mk designs/tir_top_eco.json,DESIGN SYNTHESIS MACROS)

$(ECO)/synth/tir_top.v: $(ECO)/synth/inputs.sha
	rm -f $@
	printf '%s\n' $(ECO_RTL) > $(ECO)/synth/files.f
	LANE_VIEWS=$(TOP_LANE_VIEWS) $(call synthesize,$(TOP_SETTINGS),$(ECO)/synth/files.f,$(TOP_SDC),$(ECO)/synth)

eco-synth: $(ECO)/synth/tir_top.v

# PATCH
# What the patch changes is found on the elaborated RTL of both releases, where an unchanged
# module gives the same logic, and then taken as gates from the new synthesis. A lane is a black
# box on both sides, as in synthesis.
ECO_PATCH := $(ECO)/patch
ECO_BLACK_BOXES := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(TOP_MEMORY_LIBS) $(TOP_LANE_VIEWS)/tir_lane_ss.lib
top_rtl_only = $(filter-out %/tir_lane.sv %/lane_rx.sv %/lane_ebuf.sv %/lane_deskew.sv %/lane_offset.sv %/lane_fir.sv %/lane_ring.sv,$(1))

# $(1) RTL files, $(2) output
elaborate = mkdir -p $(@D) && yosys -q -l $(2:.json=.log) \
	-p "$(foreach view,$(ECO_BLACK_BOXES),read_liberty -lib $(view);) read_slang $(call top_rtl_only,$(1)) --top tir_top; \
	hierarchy -top tir_top; proc; flatten; opt_clean; write_json $(2)"

$(ECO_PATCH)/frozen.json: $(TOP_RTL) $(ECO_BLACK_BOXES)
	$(call elaborate,$(TOP_RTL),$@)

$(ECO_PATCH)/patched.json: $(ECO_SRC)/patched $(ECO_BLACK_BOXES)
	$(call elaborate,$(ECO_RTL),$@)

$(ECO_PATCH)/changes.txt: $(ECO_PATCH)/frozen.json $(ECO_PATCH)/patched.json $(ECO)/synth/tir_top.v scripts/eco_changes.py
	python3 scripts/eco_changes.py $(ECO_PATCH)/frozen.json $(ECO_PATCH)/patched.json \
		--registers $(ECO)/synth/registers.tsv > $@

ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(TOP_LANE_VIEWS)/tir_lane.lef

# Logic that the layout of release 1.1 already computes is taken from it, found by simulating
# both netlists in functional mode.
$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/changes.txt $(TOP)/synth/tir_top.v $(ECO)/synth/tir_top.v $(TOP)/final/tir_top.v \
		scripts/eco_cones.py
	python3 scripts/eco_cones.py $(TOP)/synth/tir_top.v $(ECO)/synth/tir_top.v --changes $< \
		--registers $(ECO)/synth/registers.tsv $(addprefix --lef ,$(ECO_LEFS)) \
		--layout $(TOP)/final/tir_top.v $(addprefix --liberty ,$(SLOW_LIBS)) --hold scan_en=0 \
		--out $(ECO_PATCH)/patch.json --tcl $@ | tee $(ECO_PATCH)/patch.txt

# ECO STAGE
# On the routed and filled top of release 1.1, which make top builds from the frozen sources.
$(ECO)/start/tir_top.odb: $(TOP)/final/tir_top.odb
	mkdir -p $(@D)
	ln -sf $(CURDIR)/$< $@

$(ECO)/eco/inputs.sha: FORCE | $(ECO)/start/tir_top.odb
	@$(call top_stamp,$(TOP)/final/tir_top.odb $(ECO_PATCH)/patch.tcl flow/top/eco.tcl flow/common/scan.tcl \
		$(TOP_SDC) $(TOP_COMMON) $(TOP_LANE_FILES) $(TOP_SCENES) flow/top/reports.tcl,DESIGN MACROS SCAN REPAIR ROUTING ROUTE FILL)

$(ECO)/eco/tir_top.odb: $(ECO)/eco/inputs.sha $(ECO_PATCH)/patch.tcl $(ECO)/start/tir_top.odb
	rm -f $@
	ECO_PATCH=$(ECO_PATCH)/patch.tcl LANE_VIEWS=$(TOP_LANE_VIEWS) SHIFT_SDC=$(TOP_SHIFT_SDC) ROUTER_SETTINGS=tools/top_repair.tcl \
		$(call layout,flow/top/eco.tcl,$(ECO)/eco/eco.log,$(ECO),$(TOP_SDC))

$(ECO)/eco/tir_top.def $(ECO)/eco/tir_top.v $(ECO)/eco/tir_top.spef: $(ECO)/eco/tir_top.odb

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PATCH)/patch.tcl
eco-layout: $(ECO)/eco/tir_top.odb

# GDS
$(ECO)/eco/tir_top.gds: $(ECO)/eco/tir_top.def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/tir_lane.lef flow/top/stream.py
	PLATFORM_DIR=$(PLATFORM_DIR) STREAM_DESIGN=tir_top STREAM_DEF=$< STREAM_GDS=$@ STREAM_BLOCKS=$(TOP_LANE_GDS) \
		STREAM_BLOCK_LEFS="$(TOP_LANE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
		STREAM_EMPTY="$(TOP_MEMORIES)" \
		klayout -zz -r flow/top/stream.py > $(ECO)/eco/stream.log 2>&1 || { tail -20 $(ECO)/eco/stream.log; exit 1; }

eco-gds: $(ECO)/eco/tir_top.gds
.PHONY: eco-gds
