# Caspian-TIR

Caspian-TIR is the time-interleave reconstruction engine of an oscilloscope acquisition ASIC.
It takes the eight converter lanes of one input, each 12-bit at 1.0625 GS/s on its own
recovered clock, moves them into the core clock, aligns them on their multiframe markers,
subtracts each lane's offset and runs each through an 8-phase polyphase filter whose
coefficients hold the remix. The eight partial sums of every output phase are added so that
the mixing images cancel, and the 8.5 GS/s result leaves as 128-bit words to acquisition
memory. It is built in ASAP7 at 1.0625 GHz as eight hardened lane partitions (`tir_lane`) under
a top (`tir_top`) with eight coefficient banks and a two-clock output FIFO.

![Routed top: eight lanes along the south edge, sum band above them, banks and FIFO in the north band](doc/images/tir_top.png)

## Targets and results

Release 1.0 is the tag `release-1.0`. Its design files are those of commit fdc26e6, which
`make signoff` built from a clean clone and signed off in the run `make_signoff_5`, with both
sign-off runs held to the release bars; the commits after it change only documents and run
records. Every figure below comes from that run, recorded in [runs/runs.csv](runs/runs.csv),
[runs/after_freeze.rst](runs/after_freeze.rst), [runs/own_checks.rst](runs/own_checks.rst) and
[runs/acceptance.rst](runs/acceptance.rst) (the Gray pointer report and the sustained drift
run). Memory timing views are typical only, so every figure that rests on them is an estimate.

| Target | Specification | Measured |
|---|---|---|
| core_clk setup, lane (SS, 5% OCV, 30 ps) | at least 0 | +27.7 ps (sign-off); TNS 0 |
| hold, lane (SS and FF) | at least 0 | +12.5 ps (sign-off) |
| core_clk setup, top | at least 0 | +99.4 ps (sign-off); TNS 0 |
| hold, top (SS and FF, both modes) | at least 0 | +2.5 ps (shift at FF); +10.2 ps functional |
| flat timing across top and lanes, functional (setup SS, hold FF) | at least 0 | +23.0 ps, +5.0 ps |
| flat timing, shift | at least 0 | +102.3 ps, +5.4 ps |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 375.1 ps, 54.1 ps |
| lane_rclk insertion and skew | 350 ps, 80 ps | 94.2 ps, 2.6 ps |
| acq_clk insertion and skew | 350 ps, 80 ps | 117.3 ps, 67.5 ps |
| Gray pointer delay and bit-to-bit skew, SS and FF | 470 ps, 120 ps | 150.4 ps, 21.5 ps (worst, top read pointer at SS) |
| latency, deskewed sample to summed output | at most 11 cycles | 8 cycles |
| throughput | 8 samples a core cycle | 8.000 (bench workload and drift runs) |
| lane outline and utilization | 62%, about 1:2.2 | 50.652 x 109.080 um (2.15); 62.3% placed, 64.1% routed |
| die area (locked goals) | lane 5,526 um2, top 91,372 um2 | 5,525.1 um2, 91,371.1 um2 |
| cells (locked ceilings) | lane 38,000, top 43,000 | 21,566 and 39,599 placed (19,535 and 21,574 synthesized) |
| top channels | at most 10 um | 9.0 um |
| SLVT share | at most 32% | lane 19.0%, top 9.4%, whole die 17.2% |
| static IR drop | lane 1.0%, top 2.0% | lane 0.33%, top 0.88% (lanes at their own routed power) |
| routing layers | lane M1 to M6, top M1 to M7 | met; supply pins on M6 and M7 |
| coverage, mutants (top configuration) | 90% lines and branches; 85% and 70% mutants | 99.5% and 99.1%; 29 of 30 and 19 of 20 |
| coverage, mutants (lane configuration) | 90% lines and branches; 85% and 70% mutants | 100% and 99.5%; 28 of 30 and 15 of 20 by the top-level bench, which the release bars count (with the lane bench: 100%, 100%, 30 and 19, in CI on the same files) |

## Status

The RTL was frozen at commit 9e353ec (`TAPS` = 3) and changed after freeze to fix rows T4, T5,
T7 and T8 of the design review (the ring node's answers around a core reset and after a busy
answer, and the elastic buffer's overrun check); the changed rules were reviewed again (rows
U1 to U15). The die outlines are those of freeze: the lane is 50.652 x 109.080 um, with its
core widened inside that die to keep the placed utilization at 62%, and the top is 470.016 x
194.400 um with 9.0 um channels.

- tir_lane: signed off. `make_signoff_5` gave SIGNOFF PASS under the release bars (28 checks
  passed; frozen, macros, antenna, rebuilt, levels and faults had nothing to judge).
- tir_top: signed off. The same run gave SIGNOFF PASS under the release bars (30 checks
  passed; frozen, antenna, rebuilt and faults had nothing to judge). The sum unit's eight stored carries (`u_sum.partial_carry`) are listed as not paired in the
  `rtl` check, which then proves every output register they feed, and `make top-equiv` proves
  the top's final netlist equal to the RTL, with a bad-netlist case that it rejects.
- Own checks, the hand-off cross-check and its bad-view cases, and the seed sweeps
  (`reset_lane` over 24 seeds, `reset_core` over 8): all pass in the same run.
- Hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
  both modes for each level, checked against each other, with a generated manifest
  ([runs/handoff_manifest.txt](runs/handoff_manifest.txt)). See
  [doc/release.rst](doc/release.rst) and the integration notes.
- Open items: none in [signoff/pending](signoff/pending). The locked cell limits are now
  ceilings of twice the corrected planned sizes, which the specification states.
- Mutants that survive: top 10 (a one-cycle valid pulse inside lane 0 that no specified port
  or register sees), lane 104 (an output entry that changes only while its valid is low) and
  top 95 (equivalent); each with its argument in the design review. Lane mutants 24, 26 and
  107 and top mutant 91 of the freeze draw are now caught, and so are the survivors of the
  draw after the fixes. The lane's figures count its lane-level bench, which the release bars
  leave out (28 of 30 and 15 of 20 by the top-level bench alone, which are the release
  figures; its survivors there are caught by the lane bench).
- Known weaknesses: a core reset that comes after a command was answered ok clears what it
  did, and a host sees it only in in-reset answers or `STATUS.6` (U2); that a bank write ran
  exactly once cannot be seen through the ring; hold margins at FF are 5.0 ps flat and 2.5 ps
  in the top's shift mode; the top's six core_clk scan chains hold 1,042 or 1,043 flops
  against the plan's "about 1,000"; the top places 39,599 cells against the corrected plan's
  21,400 synthesized, about 8,400 of them buffers added by repair at global routing on nets
  into and over the lanes. The failure of T7 recorded at freeze (`+seed=4`) was not seen
  again on the frozen buffer, so its fix rests on reasoning and on the new runs.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups on both levels,
the lane's flow through global placement with the floorplan and scan check and the
equivalence of that netlist with the RTL, the bad-input cases of the flow's own checks, and the
sign-off command's early checks on both levels.

`make lane` and `make top` build each level to GDS. `make handoff` collects the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff/`, checks them against each other
and writes a manifest (`RUN=name` names the run in it); `make handoff-cases` shows that check
rejecting bad views. `make checks` runs the project's own checks on the routed databases,
`make bench-sweeps` runs `reset_lane` over 24 seeds and `reset_core` over 8, and
`make lane-equiv` and `make top-equiv` prove each level's netlist equal to the RTL.
`make signoff` rebuilds both levels from a clean checkout and runs both equivalences, the
sign-off command on each level, the hand-off, the own checks and the seed sweeps;
`SIGNOFF_ARGS=--release` holds the sign-off runs to the release bars. With 8 threads it took
67 minutes when every stage was rebuilt (`make_signoff_4`) and 54 minutes with the
layouts already built (`make_signoff_5`).

Tools needed: the sign-off command `signoff`, which judges the design and is the project's
sign-off (only its SIGNOFF PASS counts as signed off); synthesis, place and route, simulation
and equivalence tools, named with their versions and the step each runs in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and the GDS merge;
Verilator; and the ASAP7 platform of OpenROAD-flow-scripts, found through `FLOW_HOME` (the
flow reads `$FLOW_HOME/platforms/asap7`, or `PLATFORM_DIR` if set). The build writes under
`build/`, which may be a link to a cache folder; a stage runs again only when the content of
its inputs changes. `THREADS` (default 8) pins the thread count of every layout step.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the memories' simulation models |
| tb/ | reference model, the self-checking top-level testbench and the lane-level bench |
| constraints/ | SDC of both levels for the functional and the shift mode |
| flow/ | layout scripts, one per stage, by level |
| tools/ | everything that names the four tools |
| scripts/ | own checks of targets that the sign-off command does not measure |
| signoff/ | sign-off configurations, the locked limits and the open items (pending) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review, integration notes and release note |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must fail on |
