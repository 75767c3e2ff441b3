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

# CROSSING ORDER
# reset_core's writes against a core reset with the synchronizer model that resolves the ring
# nodes' hold and pending crossings (order 1), or their acknowledge crossing (order 2), one ring
# cycle late. Both orders must pass on the grade's sources, and order 1 must fail on the sources
# without the ring node mend.
ORDER_RUNS ?= $(SWEEPS)/crossing_order

.PHONY: crossing-order crossing-order-cases

crossing-order: $(ORDER_RUNS)/order1.log $(ORDER_RUNS)/order2.log
	@for order in 1 2; do \
		log=$(ORDER_RUNS)/order$$order.log; \
		if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
			echo "reset_core failed in crossing order $$order, see $$log"; exit 1; \
		fi; \
	done; \
	echo "reset_core passed in crossing orders 1 and 2"

crossing-order-cases: $(ORDER_RUNS)/before/order1.log
	@log=$<; \
	if grep -q '^BENCH PASS' $$log || ! grep -q 'BENCH FAIL' $$log; then \
		echo "crossing order 1 did not fail on the sources without the mend, see $$log"; exit 1; \
	fi; \
	grep -m1 ' ERROR ' $$log; \
	echo "crossing order 1 fails on the sources without the mend, as expected"

# $(1) source copy, $(2) file list to write
order_list = grep -q '/rtl/tir_sync.sv$$' $(1)/tb/bench.f && test -f $(1)/tb/tir_sync_order.sv \
	&& sed 's|/rtl/tir_sync.sv$$|/tb/tir_sync_order.sv|' $(1)/tb/bench.f > $(2)

$(ORDER_RUNS)/order%.log: $(GRADE_SRC)/patched FORCE
	mkdir -p $(@D)
	$(call order_list,$(GRADE_SRC),$(@D)/bench$*.f)
	-$(call simulate,$(@D)/bench$*.f +test=reset_core +seed=1 +crossing_order=$* $(SWEEP_PLUSARGS),tir_tb,$@,$(@D)/cache$*)

$(ORDER_RUNS)/before/order%.log: $(GRADE_BEFORE)/patched FORCE
	mkdir -p $(@D)
	$(call order_list,$(GRADE_BEFORE),$(@D)/bench$*.f)
	-$(call simulate,$(@D)/bench$*.f +test=reset_core +seed=1 +crossing_order=$* $(SWEEP_PLUSARGS),tir_tb,$@,$(@D)/cache$*)
