# SPEED GRADE
# One setting chooses the grade that the stage scripts build: GRADE=8g5 for the base grade and
# GRADE=9g for the 9 GS/s grade. A grade has a folder grades/NAME with its clock periods
# (grade.txt), functional constraints written from the base grade's by scripts/grade_sdc.py where
# its periods differ, and any RTL patch of its own. It builds in build/NAME from the current
# function, through the same stages: the lane from its RTL, the lane's spares, the top from its
# RTL on the spare lane's views, and the top's spares. GRADE=base, the default, names the stages
# of releases 1.0 to 1.4, which the current function no longer uses.
GRADE ?= base

ifeq ($(GRADE),base)
LANE := build/tir_lane
LANE_SDC := constraints/tir_lane.func.sdc
LANE_FLOW_SDC := flow/lane/flow.sdc
LANE_DESIGN := designs/tir_lane.json
LANE_SRC :=
TOP := build/tir_top
TOP_SDC := constraints/tir_top.func.sdc
TOP_DESIGN := designs/tir_top.json
TOP_SRC :=
TOP_LANE_VIEWS := build/tir_lane/views
TOP_LANE_GDS := build/tir_lane/final/tir_lane.gds
LANE_SPARES := build/tir_lane_spares
TOP_SPARES := build/tir_top_spares
# The base grade's spare top starts from release 1.2's ECO top.
TOP_SPARES_FROM = $(ECO)
LANE_LIMITS := signoff/tir_lane.limits.toml
HANDOFF_DIR := build/handoff
LANE_SPARE_MAP := runs/tir_lane.spares.tsv
TOP_SPARE_MAP := runs/tir_top.spares.tsv
else
GRADE_DIR := grades/$(GRADE)
ifeq ($(wildcard $(GRADE_DIR)/grade.txt),)
$(error GRADE=$(GRADE): there is no $(GRADE_DIR)/grade.txt)
endif
GRADE_BUILD := build/$(GRADE)
LANE := $(GRADE_BUILD)/tir_lane
LANE_SDC := $(firstword $(wildcard $(GRADE_DIR)/constraints/tir_lane.func.sdc) constraints/tir_lane.func.sdc)
LANE_FLOW_SDC := $(GRADE_BUILD)/constraints/tir_lane.flow.sdc
LANE_DESIGN := designs/tir_lane_$(GRADE).json
# The grade's own values of the lane's settings, read at the end of flow/lane/settings.tcl.
ifneq ($(wildcard $(GRADE_DIR)/lane.tcl),)
export GRADE_LANE_SETTINGS := $(GRADE_DIR)/lane.tcl
endif
GRADE_SRC := $(GRADE_BUILD)/src
LANE_SRC := $(GRADE_SRC)/patched $(LANE_FLOW_SDC)
TOP := $(GRADE_BUILD)/tir_top
TOP_SDC := $(firstword $(wildcard $(GRADE_DIR)/constraints/tir_top.func.sdc) constraints/tir_top.func.sdc)
TOP_DESIGN := designs/tir_top_$(GRADE).json
TOP_SRC := $(GRADE_SRC)/patched
LANE_SPARES := $(GRADE_BUILD)/tir_lane_spares
TOP_SPARES := $(GRADE_BUILD)/tir_top_spares
# The grade's top is built on the spare lane's views and GDS, and its spares go on its own final
# stage.
TOP_LANE_VIEWS := $(LANE_SPARES)/views
TOP_LANE_GDS := $(LANE_SPARES)/final/tir_lane.gds
TOP_SPARES_FROM = $(TOP)
LANE_LIMITS := $(firstword $(wildcard signoff/tir_lane_$(GRADE).limits.toml) signoff/tir_lane.limits.toml)
HANDOFF_DIR := $(GRADE_BUILD)/handoff
LANE_SPARE_MAP := runs/tir_lane_$(GRADE).spares.tsv
TOP_SPARE_MAP := runs/tir_top_$(GRADE).spares.tsv

# Pictures: the lane and top before their spares stay in the build folder, and the spare levels
# are the grade's pictures.
LANE_IMAGE := $(LANE)/image/tir_lane.png
TOP_IMAGE := $(TOP)/image/tir_top.png
LANE_SPARE_IMAGE := doc/images/tir_lane_$(GRADE).png
TOP_SPARE_IMAGE := doc/images/tir_top_$(GRADE).png

# Own checks on the grade's spare levels, with its functional constraints.
CHECKS := $(GRADE_BUILD)/checks
CHECK_FUNC_SDC_DIR := $(patsubst %/,%,$(dir $(LANE_SDC)))
LANE_CHECK_DEF := $(LANE_SPARES)/final/tir_lane.def
TOP_CHECK_DEF := $(TOP_SPARES)/final/tir_top.def
CHECK_LANE_VIEWS := $(LANE_SPARES)/views
TOP_CHECK_DESIGN := $(TOP_DESIGN)
HANDOFF_LANE_BUILD := $(LANE_SPARES)
HANDOFF_TOP_BUILD := $(TOP_SPARES)
HANDOFF_LANE_CONFIG := tir_lane_$(GRADE)
SPARE_LANE_DB := $(LANE_SPARES)/final/tir_lane.odb
SPARE_TOP_DB := $(TOP_SPARES)/final/tir_top.odb
EQUIV_TOP_SYNTH := $(TOP)/synth
EQUIV_CASE_DB := $(TOP_SPARES)/final/tir_top.odb
EQUIV_CASE_WORK := $(TOP_SPARES)/equiv_cases

# The bench's seed sweeps at the grade's core period.
SWEEPS := $(GRADE_BUILD)/sweeps
SWEEP_PLUSARGS := +period_ns=$(shell awk '$$1 == "core_clk" { printf "%.6f", $$2 / 1000 }' $(GRADE_DIR)/grade.txt)

# THE GRADE'S SOURCES
# The RTL and bench with the patches of releases 1.2, 1.4, 1.6 and 1.7 in that order, then the
# grade's own patches, applied to a copy.
GRADE_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch)) \
	$(sort $(wildcard eco/ring_reset/*.patch)) $(sort $(wildcard eco/ring_order/*.patch)) \
	$(sort $(wildcard $(GRADE_DIR)/*.patch))

$(GRADE_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && sha256sum rtl/*.sv rtl/models/*.sv tb/* $(GRADE_PATCHES) > $@.new && \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SRC)/patched: $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $@
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
		patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(GRADE_SRC)/rtl/|; s|^tb/|$(GRADE_SRC)/tb/|' $(GRADE_SRC)/tb/bench.f
	touch $@

.PHONY: grade-src
grade-src: $(GRADE_SRC)/patched

# The same copy without the ring node mend of release 1.7, the bad input of the crossing order
# runs.
GRADE_BEFORE := $(GRADE_BUILD)/src_before
BEFORE_PATCHES = $(filter-out eco/ring_order/rtl.patch,$(GRADE_PATCHES))

$(GRADE_BEFORE)/patched: $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_BEFORE)
	mkdir -p $(GRADE_BEFORE)
	cp -r rtl tb $(GRADE_BEFORE)/
	for patch in $(BEFORE_PATCHES); do \
		patch -d $(GRADE_BEFORE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(GRADE_BEFORE)/rtl/|; s|^tb/|$(GRADE_BEFORE)/tb/|' $(GRADE_BEFORE)/tb/bench.f
	touch $@

# The lane's layout constraints: the flow's own file, reading the grade's functional constraints
# in place of the base grade's.
$(LANE_FLOW_SDC): flow/lane/flow.sdc $(LANE_SDC)
	mkdir -p $(@D)
	grep -qx 'source constraints/tir_lane.func.sdc' $< || { echo "$<: no source line to replace"; exit 1; }
	sed 's|^source constraints/tir_lane.func.sdc$$|source $(LANE_SDC)|' $< > $@

# THE GRADE
# Both levels with their spares, views and pictures, the lane's floorplan check, the spares'
# reach and both final netlists' equivalence with the grade's RTL.
.PHONY: grade grade-equiv grade-handoff grade-handoff-record
grade: lane-final lane-check lane-spares lane-spares-views top-spares top-spares-views spare-images spare-reach

grade-equiv: spares-equiv

# The hand-off of both levels with their spare maps, and the manifest of the grade's sign-off runs.
grade-handoff: lane-spares-handoff top-spares-handoff
	python3 scripts/handoff_manifest.py --run $(RUN) --handoff $(HANDOFF_DIR) --out $(HANDOFF_MANIFEST) \
		tir_lane_$(GRADE)=tir_lane tir_top_$(GRADE)=tir_top
	cat $(HANDOFF_MANIFEST)

grade-handoff-record:
	cp $(HANDOFF_MANIFEST) runs/handoff_manifest_$(GRADE).txt
endif

# THE GRADES' CONSTRAINTS
# Written from the base grade's by scripts/grade_sdc.py and committed; grade-sdc-check fails when
# a committed file is not what the script writes now.
GRADE_NAMES := $(notdir $(patsubst %/constraints/,%,$(wildcard grades/*/constraints/)))
GRADE_SDCS := $(foreach grade,$(GRADE_NAMES),$(foreach level,tir_lane tir_top,grades/$(grade)/constraints/$(level).func.sdc))

.PHONY: grade-sdc grade-sdc-check
grade-sdc:
	for grade in $(GRADE_NAMES); do for level in tir_lane tir_top; do \
		python3 scripts/grade_sdc.py --grade grades/$$grade/grade.txt --base constraints/$$level.func.sdc \
			--out grades/$$grade/constraints/$$level.func.sdc || exit 1; done; done

grade-sdc-check:
	@mkdir -p build/grade_sdc && for grade in $(GRADE_NAMES); do for level in tir_lane tir_top; do \
		python3 scripts/grade_sdc.py --grade grades/$$grade/grade.txt --base constraints/$$level.func.sdc \
			--out build/grade_sdc/$$grade.$$level.func.sdc || exit 1; \
		cmp build/grade_sdc/$$grade.$$level.func.sdc grades/$$grade/constraints/$$level.func.sdc \
			|| { echo "grades/$$grade/constraints/$$level.func.sdc is not what scripts/grade_sdc.py writes: make grade-sdc"; exit 1; }; \
		echo "grades/$$grade/constraints/$$level.func.sdc: as written by scripts/grade_sdc.py"; done; done

# DRC DRAWS
# The sign-off's DRC checks a draw of each layout's 10 um windows. Each configuration's DRC group
# runs again with seeds 1 to 4, each in its own folder, and every draw's windows, count and
# result go into one table. Draws run side by side with make -j, DRC_THREADS cores each.
DRC_DRAW_CONFIGS ?= tir_lane_8g5 tir_top_8g5 tir_lane_9g tir_top_9g
DRC_SEEDS := 1 2 3 4
DRC_DRAWS := build/drc_draws
DRC_THREADS ?= 4
DRC_DRAW_ROWS := $(foreach config,$(DRC_DRAW_CONFIGS),$(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS)/$(config).seed$(seed).tsv))

.PHONY: drc-draws
drc-draws: $(DRC_DRAW_ROWS)
	@cat $^ > $(DRC_DRAWS)/draws.tsv; cat $(DRC_DRAWS)/draws.tsv
	@! grep -qv '	pass$$' $(DRC_DRAWS)/draws.tsv

$(DRC_DRAWS)/%.tsv: FORCE
	mkdir -p $(@D)
	-signoff run signoff/$(basename $*).toml --only drc --seed $(subst .seed,,$(suffix $*)) -j $(DRC_THREADS) \
		--out $(DRC_DRAWS)/$* > $(DRC_DRAWS)/$*.log 2>&1
	python3 scripts/drc_draws.py $(DRC_DRAWS)/$*/report.json --config $(basename $*) \
		--seed $(subst .seed,,$(suffix $*)) > $@

# BUDGET BY PATH CLASS
# Worst setup slack of each path class at SS, from the routed levels with the flow's extraction:
# in the base grade release 1.4's spare lane and metal top, with the slack that each class keeps
# at the 9 GS/s grade's periods if no path changes; in a grade its own spare levels.
ifeq ($(GRADE),base)
CLASSES := build/classes
CLASS_TOP := build/tir_top_metal/final
CLASS_CHANGE := --period-change core_clk=52.287 lane_rclk=104.575 acq_clk=65.36
else
CLASSES := $(GRADE_BUILD)/classes
CLASS_TOP := $(TOP_SPARES)/final
CLASS_CHANGE :=
endif
class_slack = mkdir -p $(@D) && CLASS_LEVEL=$(1) CLASS_NETLIST=$(2).v CLASS_SPEF=$(2).spef CLASS_SDC=$(3) \
	CLASS_LANE_LIB=$(LANE_SPARES)/views/tir_lane_ss.lib CLASS_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call sta_run,scripts/class_slack.tcl,$(@D)/$(1).log)

$(CLASSES)/tir_lane.tsv: $(LANE_SPARES)/final/tir_lane.v $(LANE_SPARES)/final/tir_lane.spef scripts/class_slack.tcl
	$(call class_slack,tir_lane,$(LANE_SPARES)/final/tir_lane,$(LANE_SDC))

$(CLASSES)/tir_top.tsv: $(CLASS_TOP)/tir_top.v $(CLASS_TOP)/tir_top.spef $(LANE_SPARES)/views/tir_lane_ss.lib scripts/class_slack.tcl
	$(call class_slack,tir_top,$(CLASS_TOP)/tir_top,$(TOP_SDC))

$(CLASSES)/%.txt: $(CLASSES)/%.tsv scripts/class_budget.py
	python3 scripts/class_budget.py --level $* $< $(CLASS_CHANGE) > $@

.PHONY: class-budget
class-budget: $(CLASSES)/tir_lane.txt $(CLASSES)/tir_top.txt
	@for level in tir_lane tir_top; do echo $$level; column -t -s '	' $(CLASSES)/$$level.txt | cut -c1-120; done
