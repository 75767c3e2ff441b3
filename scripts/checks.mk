include tools/sim.mk

.PHONY: checks check-gray check-flat check-clocks check-latency check-channels check-slvt check-reset \
	check-scan checks-cases

# OWN CHECKS
# The specification's targets that the sign-off command does not measure. They run on the newest
# database of each level: the final one once it exists, else the detailed placement. Each check
# writes rows of figures, and the judge compares them with their limits and keeps its keys in
# the pending list up to date. Run them with make -k -j2, so that one miss stops no other check.
CHECKS ?= build/checks
CHECK_VIEWS := $(CHECKS)/views
LANE_CHECK_DEF ?= $(firstword $(wildcard build/tir_lane/final/tir_lane.def) build/tir_lane/detail_place/tir_lane.def)
TOP_CHECK_DEF ?= $(firstword $(wildcard build/tir_top/final/tir_top.def) build/tir_top/detail_place/tir_top.def)
CHECK_LANE_VIEWS ?= build/tir_lane/views
PENDING := signoff/pending
judge = python3 scripts/judge.py
level_def = $(if $(filter tir_lane,$(1)),$(LANE_CHECK_DEF),$(TOP_CHECK_DEF))

checks: check-gray check-flat check-clocks check-latency check-channels check-slvt check-reset check-scan

# TIMING SESSIONS
# $(1) script, $(2) level, $(3) corner, $(4) mode, $(5) 1 for flat, $(6) output folder, $(7) views,
# $(8) 0 to skip the parasitics
measure = mkdir -p $(6) && CHECK_PARASITICS=$(if $(8),$(8),1) CHECK_VIEWS=$(7) CHECK_LEVEL=$(2) CHECK_CORNER=$(3) CHECK_MODE=$(4) CHECK_FLAT=$(5) \
	CHECK_OUT=$(6) LANE_VIEWS=$(CHECK_LANE_VIEWS) CHECK_FUNC_SDC_DIR=$(CHECK_FUNC_SDC_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call sta_run,scripts/$(1).tcl,$(6)/$(1).$(2).$(4).$(3).log)

# NETLISTS AND PARASITICS
# $(1) level, $(2) DEF, $(3) output folder
export_level = mkdir -p $(3) && CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_OUT=$(3) LANE_VIEWS=$(CHECK_LANE_VIEWS) \
	$(call openroad,scripts/export_level.tcl,$(3)/export.log) || { tail -5 $(3)/export.log; exit 1; }

# The databases are read as they are, so that a check never starts the flow. Each stamp is
# rewritten only when its database's path or content changes, or the lane views that the top reads.
$(CHECK_VIEWS)/%/def.sha: FORCE
	@mkdir -p $(@D) && { echo $(call level_def,$*) $(CHECK_LANE_VIEWS); sha256sum < $(call level_def,$*); } > $@.new && \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.SECONDARY: $(CHECK_VIEWS)/tir_lane/def.sha $(CHECK_VIEWS)/tir_top/def.sha

$(CHECK_VIEWS)/%/source.txt: $(CHECK_VIEWS)/%/def.sha scripts/export_level.tcl
	$(call export_level,$*,$(call level_def,$*),$(@D))

LANE_SOURCE := $(CHECK_VIEWS)/tir_lane/source.txt
TOP_SOURCE := $(CHECK_VIEWS)/tir_top/source.txt
CHECK_FUNC_SDC_DIR ?= constraints
STA_SCRIPTS := scripts/sta_load.tcl $(CHECK_FUNC_SDC_DIR)/tir_lane.func.sdc constraints/tir_lane.shift.sdc \
	$(CHECK_FUNC_SDC_DIR)/tir_top.func.sdc constraints/tir_top.shift.sdc

# GRAY POINTERS
# Every pointer's bit delay and bit-to-bit skew at both corners, with a report for each level.
GRAY := $(CHECKS)/gray

$(GRAY)/%.tsv: $(LANE_SOURCE) $(TOP_SOURCE) scripts/gray_report.tcl $(STA_SCRIPTS)
	$(call measure,gray_report,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),func,0,$(GRAY),$(CHECK_VIEWS))

check-gray: $(foreach level,tir_lane tir_top,$(foreach corner,SS FF,$(GRAY)/$(level).$(corner).tsv))
	@status=0; for level in tir_lane tir_top; do \
		$(judge) $(GRAY)/$$level.SS.tsv $(GRAY)/$$level.FF.tsv --pending $(PENDING) > $(GRAY)/$$level.verdict || status=1; \
		cat $(GRAY)/$$level.verdict; \
		cat $(GRAY)/$$level.SS.txt $(GRAY)/$$level.FF.txt $(GRAY)/$$level.verdict > $(GRAY)/$$level.txt; \
	done; exit $$status

# FLAT TIMING
# The top and every lane copy with their parasitics, in both modes and at both corners.
FLAT := $(CHECKS)/flat

$(FLAT)/%.tsv: $(LANE_SOURCE) $(TOP_SOURCE) scripts/flat_timing.tcl $(STA_SCRIPTS)
	$(call measure,flat_timing,tir_top,$(word 2,$(subst ., ,$*)),$(word 1,$(subst ., ,$*)),1,$(FLAT),$(CHECK_VIEWS))

check-flat: $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT)/$(mode).$(corner).tsv))
	@$(judge) $^ --expect flat_setup_func,flat_hold_func,flat_setup_shift,flat_hold_shift \
		--report $(FLAT)/report.txt --pending $(PENDING)

# CLOCK INSERTION AND SKEW
# The recovered clock in the lane alone, and every clock flat across the top and the lanes.
CLOCKS := $(CHECKS)/clocks

$(CLOCKS)/%.tsv: $(LANE_SOURCE) $(TOP_SOURCE) scripts/clock_report.tcl $(STA_SCRIPTS)
	$(call measure,clock_report,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),func,1,$(CLOCKS),$(CHECK_VIEWS))

check-clocks: $(foreach level,tir_lane tir_top,$(foreach corner,SS FF,$(CLOCKS)/$(level).$(corner).tsv))
	@$(judge) $^ --pending $(PENDING) > $(CLOCKS)/verdict; status=$$?; cat $(CLOCKS)/verdict; \
		cat $(patsubst %.tsv,%.txt,$^) $(CLOCKS)/verdict > $(CLOCKS)/report.txt; exit $$status

# LATENCY
# Register stages from each lane's deskewed sample to the summed output, counted on the netlists.
LATENCY := $(CHECKS)/latency

$(LATENCY)/latency.tsv: $(LANE_SOURCE) $(TOP_SOURCE) scripts/latency.tcl $(STA_SCRIPTS)
	$(call measure,latency,tir_top,SS,func,1,$(LATENCY),$(CHECK_VIEWS),0)

check-latency: $(LATENCY)/latency.tsv
	@$(judge) $^ --expect latency_cycles --pending $(PENDING) > $(LATENCY)/verdict; status=$$?; \
		cat $(LATENCY)/verdict; cat $(LATENCY)/latency.txt $(LATENCY)/verdict > $(LATENCY)/report.txt; exit $$status

# CHANNELS
# Widths of the top's strips beside the lanes. The lane's outline, utilization, pin sides and
# routing layers are held by the floorplan check (make lane-check).
CHANNELS := $(CHECKS)/channels

$(CHANNELS)/channels.tsv: $(CHECK_VIEWS)/tir_top/def.sha scripts/channels.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(TOP_CHECK_DEF) CHECK_OUT=$(@D) LANE_VIEWS=$(CHECK_LANE_VIEWS) $(call openroad,scripts/channels.tcl,$(@D)/channels.log) \
		|| { tail -5 $(@D)/channels.log; exit 1; }

check-channels: $(CHANNELS)/channels.tsv
	@$(judge) $^ --expect channel_width --report $(CHANNELS)/report.txt --pending $(PENDING)

# SLVT SHARE
SLVT := $(CHECKS)/slvt

$(SLVT)/slvt.tsv: $(LANE_SOURCE) $(TOP_SOURCE) scripts/slvt_share.tcl $(STA_SCRIPTS)
	$(call measure,slvt_share,tir_top,SS,func,1,$(SLVT),$(CHECK_VIEWS),0)

check-slvt: $(SLVT)/slvt.tsv
	@$(judge) $^ --expect slvt_share --report $(SLVT)/report.txt --pending $(PENDING)

# ELASTIC-BUFFER RACE
# The order margin between read_entry and lap_again and the time each has to resolve, at SS and
# FF, with the write pointer synchronizer's for comparison. A report, read by the design review.
EBUF := $(CHECKS)/ebuf

$(EBUF)/ebuf_race.%.txt: $(LANE_SOURCE) scripts/ebuf_race.tcl $(STA_SCRIPTS)
	$(call measure,ebuf_race,tir_lane,$*,func,0,$(EBUF),$(CHECK_VIEWS))

.PHONY: ebuf-race
ebuf-race: $(EBUF)/ebuf_race.SS.txt $(EBUF)/ebuf_race.FF.txt
	@cat $^

# SIMULATION
# The kit's cell models, renamed for every threshold flavour, in a file of the build folder.
SIM := $(CHECKS)/sim
SIM_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv
TOP_CHECK_DESIGN ?= designs/tir_top.json
TOP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_CHECK_DESIGN)"))["files"]))')

$(SIM)/cells.v: scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# $(1) log, $(2) figure file, $(3) what was simulated
hash := \#
figures_of = { echo "$(hash) $(3)"; sed -n 's/^FIGURE\t//p' $(1); } > $(2)

# RESET
# tir_top from reset, as RTL and as the netlists of both levels.
RESET := $(CHECKS)/reset

$(RESET)/rtl.tsv: scripts/reset_tb.sv $(SIM_MODELS) $(TOP_CHECK_DESIGN) $(TOP_RTL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL_FILES) $(SIM_MODELS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		scripts/reset_tb.sv > $(@D)/rtl.f
	-$(call simulate,$(@D)/rtl.f,reset_tb,$(@D)/rtl.log,$(SIM)/cache)
	$(call figures_of,$(@D)/rtl.log,$@,RTL)

$(RESET)/gates.tsv: scripts/reset_tb.sv $(SIM)/cells.v $(SIM_MODELS) $(LANE_SOURCE) $(TOP_SOURCE)
	mkdir -p $(@D)
	printf '%s\n' $(SIM)/cells.v $(SIM_MODELS) $(CHECK_VIEWS)/tir_lane/netlist.v $(CHECK_VIEWS)/tir_top/netlist.v \
		scripts/reset_tb.sv > $(@D)/gates.f
	-$(call simulate_gates,$(@D)/gates.f,reset_tb,$(@D)/gates.log,$(SIM)/cache)
	$(call figures_of,$(@D)/gates.log,$@,netlists tir_lane $(shell sed -n 's/^stage //p' $(LANE_SOURCE)) and tir_top $(shell sed -n 's/^stage //p' $(TOP_SOURCE)))

check-reset: $(RESET)/rtl.tsv $(RESET)/gates.tsv
	@$(judge) $^ --expect reset_unknown_outputs --report $(RESET)/report.txt --pending $(PENDING)

# SCAN SHIFT
# Every chain of the stitched lane and top. The flop count is every scan flop of the netlists,
# each lane copy counted, but the unused spares. Each count's log lists the spares taken for
# ordinary logic.
SCAN := $(CHECKS)/scan
SPARE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(1) netlist, $(2) count file
scan_flops = python3 scripts/spare_cells.py --flops $(addprefix --lef ,$(SPARE_LEFS)) $(1) > $(2) 2> $(2).log \
	|| { cat $(2).log; exit 1; }

$(SCAN)/tir_lane.tsv: scripts/scan_tb.sv scripts/spare_cells.py $(SIM)/cells.v $(LANE_SOURCE)
	mkdir -p $(@D)
	$(call scan_flops,$(CHECK_VIEWS)/tir_lane/netlist.v,$(@D)/tir_lane.flops)
	printf '%s\n' $(SIM)/cells.v $(CHECK_VIEWS)/tir_lane/netlist.v scripts/scan_tb.sv > $(@D)/tir_lane.f
	-$(call simulate_gates,$(@D)/tir_lane.f +flops=$$(cat $(@D)/tir_lane.flops),scan_lane_tb,$(@D)/tir_lane.log,$(SIM)/cache)
	$(call figures_of,$(@D)/tir_lane.log,$@,tir_lane $(shell sed -n 's/^stage //p' $(LANE_SOURCE)))

$(SCAN)/tir_top.tsv: scripts/scan_tb.sv scripts/spare_cells.py $(SIM)/cells.v $(SIM_MODELS) $(LANE_SOURCE) $(TOP_SOURCE)
	mkdir -p $(@D)
	$(call scan_flops,$(CHECK_VIEWS)/tir_lane/netlist.v,$(@D)/tir_top.lane.flops)
	$(call scan_flops,$(CHECK_VIEWS)/tir_top/netlist.v,$(@D)/tir_top.flops)
	printf '%s\n' $(SIM)/cells.v $(SIM_MODELS) $(CHECK_VIEWS)/tir_lane/netlist.v $(CHECK_VIEWS)/tir_top/netlist.v \
		scripts/scan_tb.sv > $(@D)/tir_top.f
	-$(call simulate_gates,$(@D)/tir_top.f +flops=$$(( $$(cat $(@D)/tir_top.flops) + 8 * $$(cat $(@D)/tir_top.lane.flops) )),scan_top_tb,$(@D)/tir_top.log,$(SIM)/cache)
	$(call figures_of,$(@D)/tir_top.log,$@,netlists tir_lane $(shell sed -n 's/^stage //p' $(LANE_SOURCE)) and tir_top $(shell sed -n 's/^stage //p' $(TOP_SOURCE)))

check-scan: $(SCAN)/tir_lane.tsv $(SCAN)/tir_top.tsv
	@$(judge) $^ --expect scan_broken_chains,scan_unchained_flops --report $(SCAN)/report.txt --pending $(PENDING)

# BAD INPUTS
# Each case edits one level's database and must fail the check of its folder on the keys that it
# names, each beyond its value where one is given. The other level is read as it is. Timing cases
# run in functional mode at the slow corner.
CASES := $(CHECKS)/cases
CHECK_CASES := $(wildcard tests/cases/gray_report/*.tcl tests/cases/flat_timing/*.tcl \
	tests/cases/clock_report/*.tcl tests/cases/latency/*.tcl tests/cases/channels/*.tcl \
	tests/cases/slvt_share/*.tcl tests/cases/reset_sim/*.tcl tests/cases/scan_sim/*.tcl)

checks-cases: $(LANE_SOURCE) $(TOP_SOURCE) $(SIM)/cells.v
	@status=0; for case in $(CHECK_CASES); do \
		check=$$(basename $$(dirname $$case)); name=$$(basename $$case .tcl); \
		level=$$(sed -n 's/^# edits: //p' $$case); \
		bad=$$(sed -n 's/^# fails: //p' $$case | sed 's/[^ ][^ ]*/--bad &/g'); \
		work=$(CASES)/$$check/$$name; views=$$work/views; \
		rm -rf $$work; mkdir -p $$views; \
		for other in tir_lane tir_top; do \
			[ $$other = $$level ] || ln -s $(abspath $(CHECK_VIEWS))/$$other $$views/$$other; \
		done; \
		if [ $$level = tir_lane ]; then def=$(LANE_CHECK_DEF); else def=$(TOP_CHECK_DEF); fi; \
		( CASE_DEF=$$def CASE_OUT=$$work/$$level.def LANE_VIEWS=$(CHECK_LANE_VIEWS) \
			$(call openroad,$$case,$$work/edit.log) ) || { echo "$$name: the edit failed"; status=1; continue; }; \
		case $$check in gray_report|flat_timing|clock_report) parasitics=1 ;; *) parasitics=0 ;; esac; \
		( export CHECK_PARASITICS=$$parasitics; $(call export_level,$$level,$$work/$$level.def,$$views/$$level) ) \
			|| { status=1; continue; }; \
		case $$check in \
		gray_report) ( $(call measure,gray_report,$$level,SS,func,0,$$work,$$views) ) ;; \
		flat_timing) ( $(call measure,flat_timing,tir_top,SS,func,1,$$work,$$views) ) ;; \
		clock_report) ( $(call measure,clock_report,$$level,SS,func,1,$$work,$$views) ) ;; \
		latency) ( $(call measure,latency,tir_top,SS,func,1,$$work,$$views,0) ) ;; \
		slvt_share) ( $(call measure,slvt_share,tir_top,SS,func,1,$$work,$$views,0) ) ;; \
		channels) ( CHECK_DEF=$$work/tir_top.def CHECK_OUT=$$work LANE_VIEWS=$(CHECK_LANE_VIEWS) \
			$(call openroad,scripts/channels.tcl,$$work/channels.log) ) ;; \
		reset_sim) printf '%s\n' $(SIM)/cells.v $(SIM_MODELS) $$views/tir_lane/netlist.v $$views/tir_top/netlist.v \
				scripts/reset_tb.sv > $$work/gates.f; \
			$(call simulate_gates,$$work/gates.f,reset_tb,$$work/gates.log,$(SIM)/cache); \
			$(call figures_of,$$work/gates.log,$$work/gates.tsv,$$name) ;; \
		scan_sim) ( $(call scan_flops,$$views/tir_lane/netlist.v,$$work/scan.flops) ) \
			&& printf '%s\n' $(SIM)/cells.v $$views/tir_lane/netlist.v scripts/scan_tb.sv > $$work/scan.f \
			&& { $(call simulate_gates,$$work/scan.f +flops=$$(cat $$work/scan.flops),scan_lane_tb,$$work/scan.log,$(SIM)/cache); \
				$(call figures_of,$$work/scan.log,$$work/scan.tsv,$$name); } ;; \
		esac || { echo "$$name: the $$check check did not run"; status=1; continue; }; \
		$(judge) $$work/*.tsv $$bad > $$work/verdict; result=$$?; \
		sed -n 's/^case/'$$name': case/p' $$work/verdict; \
		[ $$result -eq 0 ] || status=1; \
	done; exit $$status

# SPARE EQUIVALENCE CASES
# Each bad netlist of tests/cases/equiv_spares edits the final database of a spare level, and the
# equivalence with its RTL (for the top, the synthesis in EQUIV_TOP_SYNTH) must find a
# difference. Databases and synthesis folders are read as they are, so that the rule never
# starts the flow.
.PHONY: equiv-spares-cases
SPARE_LANE_DB ?= $(LANE_SPARES)/final/tir_lane.odb
SPARE_TOP_DB ?= $(TOP_SPARES)/final/tir_top.odb
EQUIV_SPARE_CASES := $(wildcard tests/cases/equiv_spares/*.tcl)

equiv-spares-cases:
	@[ -n "$(EQUIV_SPARE_CASES)" ] || { echo "no cases in tests/cases/equiv_spares"; exit 1; }
	@status=0; for case in $(EQUIV_SPARE_CASES); do \
		name=$$(basename $$case .tcl); level=$$(sed -n 's/^# edits: //p' $$case); \
		work=$(CHECKS)/equiv_spares/$$name; rm -rf $$work && mkdir -p $$work; \
		case $$level in \
		tir_lane) db=$(SPARE_LANE_DB); sdc=$(LANE_SDC) ;; \
		tir_top) db=$(SPARE_TOP_DB); sdc=$(TOP_SDC) ;; \
		*) echo "$$name: the case names no level"; status=1; continue ;; \
		esac; \
		( CASE_DB=$$db CASE_OUT=$$work/$$level.odb $(call layout,$$case,$$work/edit.log,$$work,$$sdc) ) \
			|| { echo "$$name: the edit failed"; status=1; continue; }; \
		if [ $$level = tir_lane ]; then \
			( $(call equivalence,tir_lane,$(LANE)/synth/files.f,$(LANE)/synth,$$work/$$level.odb,$$work/equiv,core_clk$(comma) lane_rclk$(comma) ring_clk) ) \
				> $$work/make.log 2>&1; \
		else \
			( $(call equivalence,tir_top,$(EQUIV_TOP_SYNTH)/files.f,$(EQUIV_TOP_SYNTH),$$work/$$level.odb,$$work/equiv,$(TOP_EQUIV_CLOCKS),$(TOP_MEMORY_LIBS),tir_lane) ) \
				> $$work/make.log 2>&1; \
		fi; result=$$?; \
		if [ $$result -eq 0 ]; then echo "$$name: the equivalence passed a bad netlist"; status=1; \
		elif $(call equiv_found_difference,$$work/equiv); then echo "$$name: the equivalence finds a difference"; \
		else echo "$$name: the equivalence stopped without finding a difference"; status=1; fi; \
	done; exit $$status
