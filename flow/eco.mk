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

$(ECO_PATCH)/frozen.json: $(TOP_RTL) $(ECO_BLACK_BOXES) tools/extra.mk
	mkdir -p $(@D)
	$(call elaborate,tir_top,$(ECO_BLACK_BOXES),$(call top_rtl_only,$(TOP_RTL)),$@)

$(ECO_PATCH)/patched.json: $(ECO_SRC)/patched $(ECO_BLACK_BOXES) tools/extra.mk
	mkdir -p $(@D)
	$(call elaborate,tir_top,$(ECO_BLACK_BOXES),$(call top_rtl_only,$(ECO_RTL)),$@)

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
		--layout $(TOP)/final/tir_top.v $(addprefix --liberty ,$(SLOW_LIBS)) --hold scan_en=0 --solver "$(solver)" \
		--out $(ECO_PATCH)/patch.json --tcl $@ | tee $(ECO_PATCH)/patch.txt

# ECO STAGE
# On the routed and filled top of release 1.1, which make top builds from the frozen sources.
$(ECO)/start/tir_top.odb: $(TOP)/final/tir_top.odb
	mkdir -p $(@D)
	ln -sf $(CURDIR)/$< $@

# The patch counts by its content alone, so that a patch step that writes the same patch again
# leaves the layout as it is.
$(ECO)/final/inputs.sha: FORCE | $(ECO)/start/tir_top.odb $(ECO_PATCH)/patch.tcl
	@$(call top_stamp,$(TOP)/final/tir_top.odb $(ECO_PATCH)/patch.tcl flow/top/eco.tcl flow/common/scan.tcl \
		$(TOP_SDC) $(TOP_COMMON) $(TOP_LANE_FILES) $(TOP_SCENES) flow/top/reports.tcl,DESIGN MACROS SCAN REPAIR ROUTING ROUTE FILL)

$(ECO)/final/tir_top.odb: $(ECO)/final/inputs.sha $(ECO)/start/tir_top.odb
	rm -f $@
	ECO_PATCH=$(ECO_PATCH)/patch.tcl LANE_VIEWS=$(TOP_LANE_VIEWS) SHIFT_SDC=$(TOP_SHIFT_SDC) ROUTER_SETTINGS=tools/top_repair.tcl \
		$(call layout,flow/top/eco.tcl,$(ECO)/final/eco.log,$(ECO),$(TOP_SDC))

$(ECO)/final/tir_top.def $(ECO)/final/tir_top.v $(ECO)/final/tir_top.spef: $(ECO)/final/tir_top.odb

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PATCH)/patch.tcl
eco-layout: $(ECO)/final/tir_top.odb

# GDS
$(ECO)/final/tir_top.gds: $(ECO)/final/tir_top.def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/tir_lane.lef flow/top/stream.py
	STREAM_DESIGN=tir_top STREAM_DEF=$< STREAM_GDS=$@ STREAM_BLOCKS=$(TOP_LANE_GDS) \
		STREAM_BLOCK_LEFS="$(TOP_LANE_VIEWS)/tir_lane.lef $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)" \
		STREAM_EMPTY="$(TOP_MEMORIES)" $(call stream,flow/top/stream.py,$(ECO)/final/stream.log)

eco-gds: $(ECO)/final/tir_top.gds
.PHONY: eco-gds

# FROZEN TABLE
# The sign-off's exceptions follow from the ECO stage. make eco-frozen writes them into the
# committed table, and eco-frozen-check fails when the committed table is not the one that the
# last ECO run gives.
ECO_FROZEN := signoff/tir_top_eco.frozen.toml
eco_frozen = python3 scripts/eco_frozen.py --start $(TOP)/final/tir_top.def --removed $(ECO)/final/removed.txt \
	--patch $(ECO_PATCH)/patch.json --out $(1)

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO)/final/tir_top.odb
	$(call eco_frozen,$(ECO_FROZEN))

eco-frozen-check: $(ECO)/final/tir_top.odb
	$(call eco_frozen,$(ECO)/frozen.toml)
	cmp $(ECO)/frozen.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) is not the table of this ECO run: make eco-frozen"; exit 1; }

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as for release 1.1's top. Each bad netlist,
# of both case folders, must fail with a difference. EQUIV_CASE_DB runs the cases on another
# database, such as the spare or metal top, against the synthesis in EQUIV_TOP_SYNTH. A case
# whose miss is listed in signoff/pending (key equiv_case_NAME) is reported as a listed miss if
# it fails without one.
$(ECO)/equiv/report.json: $(ECO)/final/tir_top.odb $(ECO)/synth/tir_top.v tools/equiv_job.yaml tools/equiv_netlist.tcl
	$(call equivalence,tir_top,$(ECO)/synth/files.f,$(ECO)/synth,$(ECO)/final/tir_top.odb,$(ECO)/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane)

eco-equiv: $(ECO)/equiv/report.json

EQUIV_CASE_DB ?= $(ECO)/final/tir_top.odb
EQUIV_CASE_WORK ?= $(ECO)/equiv_cases
EQUIV_TOP_SYNTH ?= $(ECO)/synth

eco-equiv-cases: $(EQUIV_CASE_DB) $(EQUIV_TOP_SYNTH)/tir_top.v
	@for case in tests/cases/equiv/*.tcl tests/cases/equiv_eco/*.tcl; do \
		name=$$(basename $$case .tcl); work=$(EQUIV_CASE_WORK)/$$name; \
		rm -rf $$work && mkdir -p $$work && \
		CASE_DB=$(EQUIV_CASE_DB) CASE_OUT=$$work/tir_top.odb \
			$(call layout,$$case,$$work/edit.log,$$work,$(TOP_SDC)) || exit 1; \
		if ( $(call equivalence,tir_top,$(EQUIV_TOP_SYNTH)/files.f,$(EQUIV_TOP_SYNTH),$$work/tir_top.odb,$$work/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane) ) > $$work/make.log 2>&1; then \
			echo "$$name: the equivalence passed a bad netlist"; exit 1; fi; \
		if ! $(call equiv_found_difference,$$work/equiv); then \
			if grep -q "^equiv_case_$$name " signoff/pending; then \
				echo "$$name: listed miss, the equivalence failed without finding a difference ($$($(call equiv_verdict,$$work/equiv) | cut -c1-60))"; \
				continue; fi; \
			echo "$$name: the equivalence stopped without finding a difference"; exit 1; fi; \
		echo "$$name: the equivalence finds a difference"; \
	done

# VIEWS AND HAND-OFF
# The ECO top is handed off in place of release 1.1's, under the same names.
$(ECO)/views/tir_top.lef: $(ECO)/final/tir_top.odb flow/top/abstract.tcl
	mkdir -p $(@D)
	LANE_VIEWS=$(TOP_LANE_VIEWS) $(call layout,flow/top/abstract.tcl,$(ECO)/views/abstract.log,$(ECO),$(TOP_SDC))

$(ECO)/views/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO)/views/tir_top_%.lib: $(ECO)/final/tir_top.odb $(ECO)/final/tir_top.spef flow/top/timing_view.tcl \
		$(ECO)/views/views.sdc $(TOP_LANE_VIEWS)/tir_lane_%.lib
	CORNER=$(shell echo $* | tr a-z A-Z) LANE_VIEWS=$(TOP_LANE_VIEWS) \
		ROUTER_SETTINGS=tools/top_repair.tcl $(call layout,flow/top/timing_view.tcl,$(ECO)/views/timing_$*.log,$(ECO),$(ECO)/views/views.sdc)

ECO_HANDOFF_FILES := $(ECO)/final/tir_top.gds $(ECO)/views/tir_top.lef \
	$(foreach corner,ss tt ff,$(ECO)/views/tir_top_$(corner).lib) $(ECO)/final/tir_top.v \
	$(ECO)/final/tir_top.spef $(TOP_SDC) $(TOP_SHIFT_SDC)

eco-handoff: $(ECO_HANDOFF_FILES) $(ECO)/final/tir_top.def scripts/handoff_check.py
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(ECO_HANDOFF_FILES) $(TOP_HANDOFF)/
	python3 scripts/handoff_check.py tir_top $(TOP_HANDOFF) $(ECO)/final/tir_top.def
	cd $(TOP_HANDOFF) && sha256sum * > SHA256SUMS

# PICTURE
ECO_IMAGE := doc/images/tir_top_eco.png

$(ECO_IMAGE): $(ECO)/final/tir_top.def flow/top/image.tcl
	mkdir -p $(@D) $(ECO)/image
	LANE_VIEWS=$(TOP_LANE_VIEWS) IMAGE_DEF=$< IMAGE_FILE=$@ \
		$(call openroad,flow/top/image.tcl,$(ECO)/image/image.log)

# RELEASE 1.1 TOP
# make top must still build release 1.1's top unchanged, so its GDS is held to the recorded sum.
top-frozen-check: $(TOP)/final/tir_top.gds
	sha256sum -c eco/release_1_1_top.sha256

.PHONY: eco-equiv eco-equiv-cases eco-handoff eco-views top-frozen-check eco
eco-views: $(ECO)/views/tir_top.lef $(foreach corner,ss tt ff,$(ECO)/views/tir_top_$(corner).lib)
eco: eco-layout eco-gds $(ECO_IMAGE)

# CLIP COUNT PROOF
# The top node's count and STATUS.7, proved on the patched top_ring with both clocks free.
ECO_PROOF := $(ECO)/proof
ECO_PROOF_FILES := $(addprefix $(ECO_SRC)/rtl/,tir_pkg.sv tir_sync.sv tir_ring_node.sv top_ring.sv) \
	eco/proof/clip_props.sv eco/proof/clip.sby

.PHONY: eco-proof eco-proof-cases

eco-proof: $(ECO_SRC)/patched
	rm -rf $(ECO_PROOF)/pass && mkdir -p $(ECO_PROOF)/pass
	cp $(ECO_PROOF_FILES) $(ECO_PROOF)/pass/
	$(call prove,$(ECO_PROOF)/pass,clip.sby,clip.log) || { tail -20 $(ECO_PROOF)/pass/clip.log; exit 1; }
	$(call proof_passed,$(ECO_PROOF)/pass/clip.log)

# Each case takes one rule out of a copy of top_ring, and the proof must fail on that rule.
# $(1) case, $(2) sed expression, $(3) assertion
define eco_proof_case
	rm -rf $(ECO_PROOF)/$(1) && mkdir -p $(ECO_PROOF)/$(1)
	cp $(ECO_PROOF_FILES) $(ECO_PROOF)/$(1)/
	sed -i $(2) $(ECO_PROOF)/$(1)/top_ring.sv
	! cmp -s $(ECO_SRC)/rtl/top_ring.sv $(ECO_PROOF)/$(1)/top_ring.sv
	! $(call prove,$(ECO_PROOF)/$(1),clip.sby,clip.log)
	$(call proof_failed_on,$(ECO_PROOF)/$(1)/clip.log,u_clip_props\.$(3))
endef

eco-proof-cases: $(ECO_SRC)/patched
	$(call eco_proof_case,saturation,"s/clip_seen && (clip_count != '1)/clip_seen/",count_saturated)
	$(call eco_proof_case,priority,"s/end else if (clip_seen) begin/end else if (clip_seen \&\& !clip_clear) begin/",sticky_set)
