# SIMULATION
# Four-state runs that compile and start at once. Netlists run from X with the kit's cell models
# and without their timing.
# $(1) file list, $(2) top module, $(3) log, $(4) build cache folder
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --cache $(4) > $(3) 2>&1
simulate_gates = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --cache $(4) -nospecify > $(3) 2>&1
