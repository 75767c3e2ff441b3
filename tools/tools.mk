THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
# $(1) level settings, $(2) RTL file list, $(3) SDC, $(4) output folder
synthesize = LEVEL_SETTINGS=$(1) SYNTH_FILES=$(2) SDC_FILE=$(3) SYNTH_OUT=$(4) SYNTH_SDC_DIR=/opt/signoff \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(1) stage script, $(2) log, $(3) results folder, $(4) SDC
layout = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(3) SDC_FILE=$(4) \
	laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }; tools/check_log.sh $(2)

# OPEN TOOLS
# $(1) script, $(2) log; the script takes its inputs from the environment.
openroad = PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# $(1) top, $(2) RTL file list, $(3) synthesis folder, $(4) database, $(5) work folder, $(6) clocks,
# $(7) macros' Liberty views (optional), $(8) modules that stay black boxes (optional)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Macros are compared at their pins.
equiv_libs = $(strip $(SLOW_LIBS) $(1))
# Whether the run in work folder $(1) ended on a difference, not on an error
equiv_found_difference = grep -q "Verdict: NOT-EQUIVALENT" $(1)/eqcheck.log
equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(call equiv_libs,$(7))) $(addprefix --blackbox ,$(8)) \
		--remove-port scan_out --findings $(5)/in/ref.found -o $(5)/in/ref.v $$(cat $(2)) > $(5)/ref.log 2>&1 \
	&& cp -r $(3)/stages $(5)/in/stages \
	&& PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_DB=$(4) EQUIV_NETLIST=$(5)/in/netlist.v \
		laypnr -exit tools/equiv_netlist.tcl > $(5)/netlist.log 2>&1 \
	&& sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(6)|' -e 's|@THREADS@|$(THREADS)|' \
		-e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(call equiv_libs,$(7)))|" tools/equiv_job.yaml > $(5)/job.yaml \
	&& (cd $$(realpath $(5)) && eqcheck --config job.yaml > eqcheck.log 2>&1); \
	status=$$?; tail -1 $(5)/eqcheck.log; exit $$status
