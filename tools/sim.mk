# SIMULATION
# Four-state runs that compile and start at once. Netlists run from X with the kit's cell models
# and without their timing.
# $(1) file list, $(2) top module, $(3) log, $(4) build cache folder
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --cache $(4) > $(3) 2>&1
simulate_gates = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --cache $(4) -nospecify > $(3) 2>&1

# SEED SWEEPS
# A sweep runs one bench test once for each seed and fails when any log lacks BENCH PASS or holds
# BENCH FAIL, naming those seeds. Its first seed fills the sweep's cache, so make -j2 runs the
# others two at a time.
SWEEPS ?= build/sweeps
SWEEP_BENCH ?= tb/bench.f
SWEEP_PLUSARGS ?=
RESET_LANE_SEEDS := $(shell seq 1 24)

.PHONY: bench-sweeps sweep-reset-lane

bench-sweeps: sweep-reset-lane

sweep-reset-lane: $(foreach seed,$(RESET_LANE_SEEDS),$(SWEEPS)/reset_lane/seed$(seed).log)
	@failed=""; \
	for seed in $(RESET_LANE_SEEDS); do \
		log=$(SWEEPS)/reset_lane/seed$$seed.log; \
		if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset_lane failed for seeds$$failed"; exit 1; fi; \
	echo "reset_lane passed for seeds $(RESET_LANE_SEEDS)"

$(SWEEPS)/reset_lane/seed1.log: FORCE
	mkdir -p $(@D)
	-$(call simulate,$(SWEEP_BENCH) +test=reset_lane +seed=1 $(SWEEP_PLUSARGS),tir_tb,$@,$(@D)/cache)

$(SWEEPS)/reset_lane/seed%.log: $(SWEEPS)/reset_lane/seed1.log FORCE
	-$(call simulate,$(SWEEP_BENCH) +test=reset_lane +seed=$* $(SWEEP_PLUSARGS),tir_tb,$@,$(@D)/cache)

RESET_CORE_SEEDS := $(shell seq 1 8)

.PHONY: sweep-reset-core

bench-sweeps: sweep-reset-core

sweep-reset-core: $(foreach seed,$(RESET_CORE_SEEDS),$(SWEEPS)/reset_core/seed$(seed).log)
	@failed=""; \
	for seed in $(RESET_CORE_SEEDS); do \
		log=$(SWEEPS)/reset_core/seed$$seed.log; \
		if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset_core failed for seeds$$failed"; exit 1; fi; \
	echo "reset_core passed for seeds $(RESET_CORE_SEEDS)"

$(SWEEPS)/reset_core/seed1.log: FORCE
	mkdir -p $(@D)
	-$(call simulate,$(SWEEP_BENCH) +test=reset_core +seed=1 $(SWEEP_PLUSARGS),tir_tb,$@,$(@D)/cache)

$(SWEEPS)/reset_core/seed%.log: $(SWEEPS)/reset_core/seed1.log FORCE
	-$(call simulate,$(SWEEP_BENCH) +test=reset_core +seed=$* $(SWEEP_PLUSARGS),tir_tb,$@,$(@D)/cache)
