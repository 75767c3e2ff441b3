# GDS
# $(1) script, $(2) log; the script takes its inputs from the environment.
stream = PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ECO ELABORATION
# Flat and word-level, nothing optimised, so that an unchanged module gives the same cells in
# both releases. The log and the Verilog reference are written beside the JSON.
# $(1) top, $(2) Liberty views of the black boxes, $(3) RTL files, $(4) JSON output
elaborate = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --json $(4) -o $(4:.json=.v) $(3) \
	> $(4:.json=.log) 2>&1 || { tail -20 $(4:.json=.log); exit 1; }

# ECO SOLVER
# Takes SMT-LIB on standard input and answers sat or unsat, with 60 s for each query.
solver := z3 -in -T:60

# EQUIVALENCE VERDICT
# $(1) work folder of a run of the equivalence macro
equiv_verdict = tail -1 $(1)/eqcheck.log | sed 's/.*Verdict: //'

# FORMAL PROOF
# $(1) folder with the job file and its sources, $(2) job file, $(3) log in that folder
prove = (cd $(1) && sby -f $(2) > $(3) 2>&1)
# $(1) log
proof_passed = grep -q 'DONE (PASS' $(1)
# $(1) log, $(2) assertion by its hierarchical name
proof_failed_on = grep -q 'failed assertion .*$(2) ' $(1)

# STATIC TIMING
# $(1) script, $(2) log; the script takes its inputs from the environment.
sta_run = sta -no_init -threads 4 -exit $(1) > $(2) 2>&1 || { grep -E '^Error' $(2); exit 1; }
