include tools/tools.mk
include tools/extra.mk
include flow/grade.mk

LANE_SETTINGS := flow/lane/settings.tcl
LANE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')
LANE_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route final eco
LANE_IMAGE ?= doc/images/tir_lane.png
LANE_HANDOFF := $(HANDOFF_DIR)/tir_lane

.DELETE_ON_ERROR:
.PHONY: all lane lane-synth $(addprefix lane-,$(LANE_STAGES)) lane-gds lane-eco-gds lane-views lane-image lane-check \
	lane-check-cases lane-equiv lane-handoff handoff handoff-manifest-record handoff-cases ci ci-flow ci-flow-cases \
	clean-lane FORCE

all: lane

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes: the files it reads, the
# settings sections it uses and the database of the stage before. Dates do not count.
# $(1) files, $(2) settings sections; a grade's own lane settings count whole.
stamp = mkdir -p $(@D) && { sha256sum $(1); \
	awk '/^\# [A-Z ]+$$/ { keep = index(" $(2) ", " " $$2 " ") > 0 } keep' $(LANE_SETTINGS); \
	$(if $(GRADE_LANE_SETTINGS),cat $(GRADE_LANE_SETTINGS);) echo threads $(THREADS); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/common/libraries.tcl flow/common/load.tcl flow/common/save.tcl tools/tools.mk tools/check_log.sh

# SYNTHESIS
$(LANE)/synth/inputs.sha: FORCE | $(LANE_SRC)
	@$(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk $(LANE_DESIGN),DESIGN SYNTHESIS)

$(LANE)/synth/tir_lane.v: $(LANE)/synth/inputs.sha
	rm -f $@
	printf '%s\n' $(LANE_RTL) > $(LANE)/synth/files.f
	$(call synthesize,$(LANE_SETTINGS),$(LANE)/synth/files.f,$(LANE_SDC),$(LANE)/synth)

# LAYOUT STAGES
# From the clock tree on, the stages read the flow's own constraints, which leave the scan enable
# free so that shift paths get their hold repair.
# $(1) stage, $(2) its database input, $(3) extra files it reads, $(4) settings sections, $(5) SDC
define lane_stage
$(LANE)/$(1)/inputs.sha: FORCE | $(2)
	@$$(call stamp,$(2) flow/lane/$(1).tcl $(5) $(LANE_SDC) $(FLOW_COMMON) $(3),$(4))

$(LANE)/$(1)/tir_lane.odb: $(LANE)/$(1)/inputs.sha
	rm -f $$@
	$$(call layout,flow/lane/$(1).tcl,$(LANE)/$(1)/$(1).log,$(LANE),$(5))

lane-$(1): $(LANE)/$(1)/tir_lane.odb
endef

$(eval $(call lane_stage,floorplan,$(LANE)/synth/tir_lane.v,flow/common/pins.tcl,DESIGN FLOORPLAN PINS SCAN,$(LANE_SDC)))
$(eval $(call lane_stage,pdn,$(LANE)/floorplan/tir_lane.odb,,DESIGN POWER GRID ROUTING,$(LANE_SDC)))
$(eval $(call lane_stage,scan_swap,$(LANE)/pdn/tir_lane.odb,flow/common/scan.tcl,DESIGN SCAN ROUTING,$(LANE_SDC)))
$(eval $(call lane_stage,global_place,$(LANE)/scan_swap/tir_lane.odb,flow/common/checks.tcl flow/common/scan.tcl flow/common/regions.tcl,DESIGN REGIONS PLACEMENT ROUTING,$(LANE_SDC)))
$(eval $(call lane_stage,scan_stitch,$(LANE)/global_place/tir_lane.odb,flow/common/scan.tcl,DESIGN SCAN ROUTING,$(LANE_SDC)))
$(eval $(call lane_stage,detail_place,$(LANE)/scan_stitch/tir_lane.odb,flow/common/reports.tcl,DESIGN FLOORPLAN PLACEMENT ROUTING,$(LANE_SDC)))
$(eval $(call lane_stage,cts,$(LANE)/detail_place/tir_lane.odb,flow/common/reports.tcl,DESIGN CLOCK REPAIR ROUTING,$(LANE_FLOW_SDC)))
$(eval $(call lane_stage,global_route,$(LANE)/cts/tir_lane.odb,flow/common/reports.tcl,DESIGN REPAIR ROUTING,$(LANE_FLOW_SDC)))
$(eval $(call lane_stage,detail_route,$(LANE)/global_route/tir_lane.odb,,DESIGN ROUTING,$(LANE_FLOW_SDC)))
$(eval $(call lane_stage,final,$(LANE)/detail_route/tir_lane.odb,flow/common/reports.tcl,DESIGN ROUTING FILL,$(LANE_FLOW_SDC)))

# ECO
# A repair round on the routed lane, with its own extraction, for violations that sign-off finds
# after the final stage. It is not part of the normal build; signoff/tir_lane.toml names its
# files when it is used.
$(eval $(call lane_stage,eco,$(LANE)/final/tir_lane.odb $(LANE)/final/tir_lane.spef,flow/common/reports.tcl,DESIGN REPAIR ROUTING FILL,$(LANE_FLOW_SDC)))

# The final and ECO stages write these beside their database.
$(LANE)/final/tir_lane.def $(LANE)/final/tir_lane.v $(LANE)/final/tir_lane.spef: $(LANE)/final/tir_lane.odb
$(LANE)/eco/tir_lane.def $(LANE)/eco/tir_lane.v $(LANE)/eco/tir_lane.spef: $(LANE)/eco/tir_lane.odb

# GDS
# Streamed from the DEF with the kit's cell layouts, the cells kept as instances.
$(LANE)/%/tir_lane.gds: $(LANE)/%/tir_lane.def flow/common/stream.py
	STREAM_DESIGN=tir_lane STREAM_DEF=$< STREAM_GDS=$@ $(call stream,flow/common/stream.py,$(@D)/stream.log)

lane-gds: $(LANE)/final/tir_lane.gds
lane-eco-gds: $(LANE)/eco/tir_lane.gds

lane-synth: $(LANE)/synth/tir_lane.v

# VIEWS FOR THE TOP
# Written from the routed lane, each Liberty corner in a session of its own.
LANE_VIEWS := $(LANE)/views

$(LANE_VIEWS)/tir_lane.lef: $(LANE)/final/tir_lane.odb flow/lane/abstract.tcl
	mkdir -p $(@D)
	$(call layout,flow/lane/abstract.tcl,$(LANE_VIEWS)/abstract.log,$(LANE),$(LANE_SDC))

$(LANE_VIEWS)/views.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_VIEWS)/tir_lane_%.lib: $(LANE)/final/tir_lane.odb $(LANE)/final/tir_lane.spef flow/lane/timing_view.tcl $(LANE_VIEWS)/views.sdc
	CORNER=$(shell echo $* | tr a-z A-Z) \
		$(call layout,flow/lane/timing_view.tcl,$(LANE_VIEWS)/timing_$*.log,$(LANE),$(LANE_VIEWS)/views.sdc)

# The top's layout times both modes on a scan view: the functional constraints without the
# case analysis that ties the scan enable and the chain inputs, so that the view keeps the checks
# of each chain's first flops. The hand-off and sign-off keep the functional views.
$(LANE_VIEWS)/views_scan.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	grep -qx 'set_case_analysis 0 \[get_ports scan_en\]' $< || { echo "$<: no scan enable case analysis"; exit 1; }
	grep -qx 'set_case_analysis 0 \[get_ports {scan_in\[\*\]}\]' $< || { echo "$<: no chain input case analysis"; exit 1; }
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]$$' \
		-e '^set_case_analysis 0 \[get_ports {scan_in\[\*\]}\]$$' $< > $@

$(LANE_VIEWS)/tir_lane_scan_%.lib: $(LANE)/final/tir_lane.odb $(LANE)/final/tir_lane.spef \
		flow/lane/timing_view.tcl $(LANE_VIEWS)/views_scan.sdc
	CORNER=$(shell echo $* | tr a-z A-Z) VIEW_KIND=scan \
		$(call layout,flow/lane/timing_view.tcl,$(LANE_VIEWS)/timing_scan_$*.log,$(LANE),$(LANE_VIEWS)/views_scan.sdc)

lane-views: $(LANE_VIEWS)/tir_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/tir_lane_$(corner).lib) \
	$(foreach corner,ss ff,$(LANE_VIEWS)/tir_lane_scan_$(corner).lib)

# HAND-OFF
# What chip integration takes of the lane: layout, abstract, timing views, netlist, parasitics
# and the constraints of both modes.
LANE_HANDOFF_FILES := $(LANE)/final/tir_lane.gds $(LANE_VIEWS)/tir_lane.lef \
	$(foreach corner,ss tt ff,$(LANE_VIEWS)/tir_lane_$(corner).lib) \
	$(LANE)/final/tir_lane.v $(LANE)/final/tir_lane.spef $(LANE_SDC) constraints/tir_lane.shift.sdc

# The copies are checked against each other and against the routed DEF before their sums are
# written, so that a folder with SHA256SUMS has passed.
lane-handoff: $(LANE_HANDOFF_FILES) $(LANE)/final/tir_lane.def scripts/handoff_check.py
	rm -rf $(LANE_HANDOFF)
	mkdir -p $(LANE_HANDOFF)
	cp $(LANE_HANDOFF_FILES) $(LANE_HANDOFF)/
	python3 scripts/handoff_check.py tir_lane $(LANE_HANDOFF) $(LANE)/final/tir_lane.def
	cd $(LANE_HANDOFF) && sha256sum * > SHA256SUMS

# MANIFEST
# Both levels' files with their sums, the checkout and the name of the run, and each level's LVS
# verdict from its last sign-off run. Sign-off and release runs name themselves with RUN. The
# levels of release 1.4 are the spare lane and the metal top, signed off as tir_lane_spares and
# tir_top_metal.
RUN ?= local
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

handoff: lane-spares-handoff metal-handoff
	python3 scripts/handoff_manifest.py --run $(RUN) --out $(HANDOFF_MANIFEST) tir_lane_spares=tir_lane tir_top_metal=tir_top
	cat $(HANDOFF_MANIFEST)

handoff-manifest-record:
	cp $(HANDOFF_MANIFEST) runs/handoff_manifest.txt

# Each case edits one built view with sed, or removes it, and the cross-check of that level must
# fail with the message that the case names. The unedited views of both levels must pass first.
# A case that edits a sign-off report must stop the manifest instead.
# The views are those of the spare levels; a case names release 1.0's and 1.1's folders, which
# stand for them, and the spare lane's sign-off folder, which stands for the lane configuration
# of the views' grade.
HANDOFF_CASES := $(HANDOFF_DIR)/cases
HANDOFF_LANE_BUILD ?= build/tir_lane_spares
HANDOFF_TOP_BUILD ?= build/tir_top_spares
HANDOFF_LANE_CONFIG ?= tir_lane_spares
handoff_build = $(if $(filter tir_top,$(1)),$(HANDOFF_TOP_BUILD),$(HANDOFF_LANE_BUILD))
HANDOFF_VIEWS = $(call handoff_build,$(1))/views/$(1).lef \
	$(foreach corner,ss tt ff,$(call handoff_build,$(1))/views/$(1)_$(corner).lib) $(call handoff_build,$(1))/final/$(1).def

handoff-cases: $(call HANDOFF_VIEWS,tir_lane) $(call HANDOFF_VIEWS,tir_top) scripts/handoff_check.py
	@rm -rf $(HANDOFF_CASES)
	@python3 scripts/handoff_check.py tir_lane $(HANDOFF_LANE_BUILD)/views $(HANDOFF_LANE_BUILD)/final/tir_lane.def \
		|| { echo "tir_lane: the built views fail"; exit 1; }
	@python3 scripts/handoff_check.py tir_top $(HANDOFF_TOP_BUILD)/views $(HANDOFF_TOP_BUILD)/final/tir_top.def \
		|| { echo "tir_top: the built views fail"; exit 1; }
	@for case in tests/cases/handoff/*.sed; do \
		name=$$(basename $$case .sed); work=$(HANDOFF_CASES)/$$name; \
		level=$$(sed -n 's/^# level: //p' $$case); \
		edited=$$(sed -n 's/^# edits: //p' $$case | sed 's|^build/tir_top/|$(HANDOFF_TOP_BUILD)/|; s|^build/tir_lane/|$(HANDOFF_LANE_BUILD)/|; \
			s|^build/signoff/tir_lane_spares/|build/signoff/$(HANDOFF_LANE_CONFIG)/|'); \
		message=$$(sed -n 's/^# rejects: //p' $$case); \
		[ -n "$$level" ] && [ -n "$$edited" ] && [ -n "$$message" ] || { echo "$$name: incomplete case"; exit 1; }; \
		case $$edited in \
		*/report.json) config=$$(basename $$(dirname $$edited)); \
			dir=$(HANDOFF_LANE_BUILD); [ $$level = tir_top ] && dir=$(HANDOFF_TOP_BUILD); \
			mkdir -p $$work/signoff/$$config $$work/handoff/$$level; \
			ln -s $(CURDIR)/$$dir/final/$$level.gds $$work/handoff/$$level/; \
			sed -f $$case $$edited > $$work/signoff/$$config/report.json || exit 1; \
			run="python3 scripts/handoff_manifest.py --run $$name --handoff $$work/handoff --signoff $$work/signoff \
				--out $$work/manifest.txt $$config=$$level" ;; \
		*) mkdir -p $$work; \
			dir=$(HANDOFF_LANE_BUILD); [ $$level = tir_top ] && dir=$(HANDOFF_TOP_BUILD); \
			for view in $$dir/views/$$level.lef $$dir/views/$${level}_ss.lib $$dir/views/$${level}_tt.lib \
				$$dir/views/$${level}_ff.lib $$dir/final/$$level.def; do ln -s $(CURDIR)/$$view $$work/ || exit 1; done; \
			rm $$work/$$(basename $$edited) || exit 1; \
			grep -q '^# removed$$' $$case || sed -f $$case $$edited > $$work/$$(basename $$edited) || exit 1; \
			run="python3 scripts/handoff_check.py $$level $$work $$work/$$level.def" ;; \
		esac; \
		if $$run > $$work/check.log 2>&1; then \
			echo "$$name: a bad input was accepted"; exit 1; fi; \
		if ! grep -qF "$$message" $$work/check.log; then \
			echo "$$name: rejected, but not with '$$message'"; cat $$work/check.log; exit 1; fi; \
		echo "$$name: rejected with '$$message'"; \
	done

# PICTURE
$(LANE_IMAGE): $(LANE)/final/tir_lane.def flow/common/image.tcl
	mkdir -p $(@D) $(LANE)/image
	IMAGE_DEF=$< IMAGE_FILE=$@ \
		$(call openroad,flow/common/image.tcl,$(LANE)/image/image.log)

lane-image: $(LANE_IMAGE)

# FLOORPLAN AND SCAN CHECK
# $(1) DEF, $(2) settings, $(3) log
check_lane = CHECK_LEVEL=tir_lane CHECK_DEF=$(1) CHECK_SETTINGS=$(2) CHECK_LIMITS=$(LANE_LIMITS) \
	$(call openroad,scripts/check_floorplan.tcl,$(3))

lane-check: $(LANE)/detail_place/tir_lane.odb
	mkdir -p $(LANE)/check
	$(call check_lane,$(LANE)/detail_place/tir_lane.def,$(LANE_SETTINGS),$(LANE)/check/check.log) \
		|| { grep -E '^(PASS|FAIL|CHECK)' $(LANE)/check/check.log; exit 1; }
	grep -E '^(PASS|FAIL|CHECK)' $(LANE)/check/check.log

# Each bad case must fail the check on the item that it names, and on no other.
FLOORPLAN_CASES := $(wildcard tests/cases/check_floorplan/*.tcl)
lane-check-cases: $(LANE)/detail_place/tir_lane.odb
	mkdir -p $(LANE)/check
	@for case in $(FLOORPLAN_CASES); do \
		name=$$(basename $$case .tcl); \
		item=$$(sed -n 's/^# fails: //p' $$case); \
		def=$(LANE)/detail_place/tir_lane.def; settings=$$case; \
		if grep -q '^# edits the design' $$case; then \
			CASE_DEF=$$def CASE_OUT=$(LANE)/check/$$name.def \
				$(call openroad,$$case,$(LANE)/check/$$name.edit.log) || exit 1; \
			def=$(LANE)/check/$$name.def; settings=$(LANE_SETTINGS); \
		fi; \
		if $(call check_lane,$$def,$$settings,$(LANE)/check/$$name.log); then \
			echo "$$name: the check passed a bad input"; exit 1; fi; \
		failed=$$(sed -n 's/^FAIL \([a-z_0-9]*\).*/\1/p' $(LANE)/check/$$name.log | tr '\n' ' '); \
		if [ "$$failed" != "$$item " ]; then \
			echo "$$name: expected to fail '$$item', failed '$$failed'"; exit 1; fi; \
		echo "$$name: fails $$item as expected"; \
	done

# EQUIVALENCE
$(LANE)/equiv/report.json: $(LANE)/scan_stitch/tir_lane.odb $(LANE)/synth/tir_lane.v tools/equiv_job.yaml tools/equiv_netlist.tcl
	$(call equivalence,tir_lane,$(LANE)/synth/files.f,$(LANE)/synth,$(LANE)/scan_stitch/tir_lane.odb,$(LANE)/equiv,core_clk$(comma) lane_rclk$(comma) ring_clk)

lane-equiv: $(LANE)/equiv/report.json

# CI
# Synthesis to the stitched global placement, the own floorplan check on it, and equivalence of
# its netlist with the RTL.
ci-flow: lane-scan_stitch lane-equiv
	mkdir -p $(LANE)/check
	$(call check_lane,$(LANE)/scan_stitch/tir_lane.def,$(LANE_SETTINGS),$(LANE)/check/ci.log) \
		|| { grep -E '^(PASS|FAIL|CHECK)' $(LANE)/check/ci.log; exit 1; }
	grep -E '^(PASS|FAIL|CHECK)' $(LANE)/check/ci.log

# Each bad input must stop the stage that checks it, with the message that it names. A case
# starts from a copy of the stage database before it, in a scratch folder.
FLOW_CASES := $(LANE)/cases
ci-flow-cases: $(LANE)/scan_swap/tir_lane.odb $(LANE)/global_place/tir_lane.odb
	@rm -rf $(FLOW_CASES)
	@for case in tests/cases/flow/*; do \
		name=$$(basename $$case | sed 's/\.[a-z]*$$//'); \
		message=$$(sed -n 's/^# stops: //p' $$case); \
		work=$(FLOW_CASES)/$$name; sdc=$(LANE_SDC); \
		case $$case in \
		*.sdc) mkdir -p $$work/global_place; cp $(LANE)/global_place/tir_lane.odb $$work/global_place/; \
			sdc=$$case; stage=scan_stitch ;; \
		*.tcl) mkdir -p $$work/scan_swap; stage=global_place; \
			CASE_DB=$(LANE)/scan_swap/tir_lane.odb CASE_OUT=$$work/scan_swap/tir_lane.odb \
			$(call layout,$$case,$$work/edit.log,$$work,$(LANE_SDC)) || exit 1 ;; \
		esac; \
		if ( $(call layout,flow/lane/$$stage.tcl,$$work/$$stage.log,$$work,$$sdc) ) > $$work/make.log 2>&1; then \
			echo "$$name: $$stage passed a bad input"; exit 1; fi; \
		if ! grep -q "$$message" $$work/$$stage.log; then \
			echo "$$name: $$stage stopped, but not with '$$message'"; exit 1; fi; \
		echo "$$name: $$stage stops with '$$message'"; \
	done

# For both grades: the lock and design groups of both levels and the bench of both (the lane's
# bench is the top's, run through lane 0), with coverage and mutants on the base grade; the base
# grade's lane flow to global placement with its checks and equivalence, and the tests of those
# checks; the grade constraints' check; and the early sign-off of every level on what CI built.
CI_CORES ?= 12
CI_GRADE := 8g5
ci: grade-sdc-check
	$(MAKE) ci-flow ci-flow-cases lane-check-cases top-synth GRADE=$(CI_GRADE)
	$(MAKE) lane-scan_stitch top-synth GRADE=9g
	$(MAKE) crossing-order crossing-order-cases GRADE=$(CI_GRADE)
	signoff run signoff/tir_lane_8g5.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/tir_lane_8g5
	signoff run signoff/tir_top_8g5.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/tir_top_8g5
	signoff run signoff/tir_lane_9g.toml --only lock,design,bench -j $(CI_CORES) --out build/ci/tir_lane_9g
	signoff run signoff/tir_top_9g.toml --only lock,design,bench -j $(CI_CORES) --out build/ci/tir_top_9g
	for grade in 8g5 9g; do \
		signoff run signoff/tir_lane_$$grade.toml --early build/$$grade/tir_lane/scan_stitch/tir_lane.def -j $(CI_CORES) \
			--out build/ci/tir_lane_$$grade.early || exit 1; \
		signoff run signoff/tir_top_$$grade.toml --early build/$$grade/tir_top/synth/tir_top.v -j $(CI_CORES) \
			--out build/ci/tir_top_$$grade.early || exit 1; \
	done

lane: lane-final lane-gds lane-views lane-image lane-check

clean-lane:
	rm -rf $(LANE)

FORCE:

-include flow/top.mk

-include flow/eco.mk

-include flow/spares.mk

-include flow/metal.mk

-include flow/metal_proof.mk

-include scripts/checks.mk

# SIGN-OFF
# Release 1.6. Both grades are built from the current RTL, each level with its spares, views and
# pictures; then for each grade in turn: equivalence of both final netlists with the RTL and the
# bad netlists; the sign-off command on the lane and then on the top, which reads the lane's run;
# the hand-off and its bad views; the own checks and their bad inputs; and the bench's seed sweeps
# at the grade's core period. Last come the clip proofs of releases 1.2 and 1.4, whose function
# is kept. Every step runs even when an earlier one fails, and the target fails if any of them
# did. SIGNOFF_ARGS=--release holds every sign-off run to the release bars. The stages of releases
# 1.0 to 1.5 are not run; their commits are named in the README.
GRADES := 8g5 9g

.PHONY: signoff
signoff:
	mkdir -p build && rm -f build/signoff.failed
	$(MAKE) grade-sdc-check || touch build/signoff.failed
	for grade in $(GRADES); do \
		$(MAKE) grade spare-maps-check GRADE=$$grade THREADS=$(THREADS) || touch build/signoff.failed; \
	done
	for grade in $(GRADES); do \
		vars="GRADE=$$grade THREADS=$(THREADS)"; \
		$(MAKE) grade-equiv $$vars || touch build/signoff.failed; \
		$(MAKE) equiv-spares-cases eco-equiv-cases $$vars || touch build/signoff.failed; \
		signoff run signoff/tir_lane_$$grade.toml $(SIGNOFF_ARGS) || touch build/signoff.failed; \
		signoff run signoff/tir_top_$$grade.toml $(SIGNOFF_ARGS) || touch build/signoff.failed; \
		$(MAKE) grade-handoff $$vars RUN=$(RUN) || touch build/signoff.failed; \
		$(MAKE) -k -j2 checks checks-cases handoff-cases $$vars || touch build/signoff.failed; \
		$(MAKE) -k -j2 bench-sweeps crossing-order crossing-order-cases SWEEP_BENCH=build/$$grade/src/tb/bench.f $$vars \
			|| touch build/signoff.failed; \
	done
	$(MAKE) -k eco-proof eco-proof-cases metal-proof metal-proof-cases || touch build/signoff.failed
	test ! -e build/signoff.failed
