# Caspian-TIR

Caspian-TIR is the time-interleave reconstruction engine of an oscilloscope acquisition ASIC.
It takes the eight converter lanes of one input, each 12-bit at 1.0625 GS/s on its own
recovered clock, moves them into the core clock, aligns them on their multiframe markers,
subtracts each lane's offset and runs each through an 8-phase polyphase filter whose
coefficients hold the remix. The eight partial sums of every output phase are added so that
the mixing images cancel, and the 8.5 GS/s result leaves as 128-bit words to acquisition
memory. It is built in ASAP7 at 1.0625 GHz as eight hardened lane partitions (`tir_lane`) under
a top (`tir_top`) with eight coefficient banks and a two-clock output FIFO.

Release 1.2 adds an output clip indication: each summed word carries a flag when any of its
samples saturated, `STATUS.7` is set by a flagged word, and `CLIP_COUNT` counts them. It was
built as a functional ECO on the routed top of release 1.1, which stays buildable unchanged.

![Routed top of release 1.2: eight lanes along the south edge, sum band above them, banks and FIFO in the north band](doc/images/tir_top_eco.png)

## Targets and results

Release 1.2 is commit 8fd2d4a, whose files `make signoff` built from a clean clone and signed off
in the run `make_signoff_9`, with both sign-off runs held to the release bars. Its build folder
held both levels of release 1.1 as rebuilt in the same clone from an empty folder
(`clean12_base`), with the GDS that release 1.1 signed off, and the ECO top of `make_signoff_8`
(the same clone at commit fd29360, which failed only an equivalence case, below). The run held
the top to release 1.1's GDS, applied the ECO and signed off the lane (`tir_lane`) and the ECO
top (`tir_top_eco`). Every figure below comes from `make_signoff_9`, recorded in [runs/runs.csv](runs/runs.csv),
[runs/release_1_2.rst](runs/release_1_2.rst) (the ECO's runs and its before-and-after table)
and [runs/own_checks.rst](runs/own_checks.rst). Power is taken over the workload's throughput
window. Memory timing views are typical only, so every figure that rests on them is an
estimate. Releases 1.1 (commit 995d8c8) and 1.0 (commit fdc26e6) are described in
[doc/release.rst](doc/release.rst).

| Target | Specification | Measured |
|---|---|---|
| core_clk setup, lane (SS, 5% OCV, 30 ps) | at least 0 | +27.7 ps (sign-off); TNS 0 |
| hold, lane (SS and FF) | at least 0 | +12.5 ps (sign-off) |
| setup, top (ECO) | at least 0 (ECO: at least +10 ps) | +33.2 ps (sign-off); TNS 0 |
| hold, top (ECO; SS and FF, both modes) | at least 0 | +9.7 ps (FF, both modes); +31.5 ps at SS |
| flat timing across top and lanes, functional (setup SS, hold FF) | at least 0 | +23.0 ps, +12.8 ps |
| flat timing, shift | at least 0 | +28.1 ps (the ring node's 470 ps read-data crossing), +0.9 ps |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 379.2 ps, 64.7 ps |
| lane_rclk insertion and skew | 350 ps, 80 ps | 94.1 ps, 2.6 ps |
| acq_clk insertion and skew | 350 ps, 80 ps | 110.2 ps, 57.8 ps |
| Gray pointer delay and bit-to-bit skew, SS and FF | 470 ps, 120 ps | 143.4 ps, 22.3 ps (worst, top read pointer at SS) |
| latency, deskewed sample to summed output | at most 11 cycles | 8 cycles |
| throughput | 8 samples a core cycle | 8.000 (bench workload and drift runs) |
| lane outline and utilization | 62%, about 1:2.2 | 50.652 x 109.080 um (2.15); 62.3% placed, 64.1% routed |
| die area (locked goals) | lane 5,526 um2, top 79,794 um2 | 5,525.1 um2; 79,793.0 um2 (439.776 x 181.440 um) |
| cells (locked ceilings) | lane 38,000, top 43,000 | 21,566 and 32,944 placed (19,535 and 22,694 synthesized) |
| ECO goals | cells added at most 1,500, none moved, nets rerouted at most 4,500 | 1,368 added, 635 removed, 0 resized, 0 moved, 4,098 nets rerouted |
| top channels | at most 10 um | 4.6 um |
| SLVT share | at most 32% | lane 19.0%, top 7.0%, whole die 17.1% |
| static IR drop, at the throughput window's power | lane 1.0%, top 2.0% | lane 0.42%, top 1.26% (lanes at their own power) |
| power, throughput window, TT | not a target | lane 13.15 mW; whole block 170.8 mW with the assumed memory power |
| routing layers | lane M1 to M6, top M1 to M7 | met; supply pins on M6 and M7 |
| coverage, mutants (ECO top configuration) | 90% lines and branches; 85% and 70% mutants | 99.5% and 99.1%; 29 of 30 and 19 of 20 |
| coverage, mutants (lane configuration) | 90% lines and branches; 85% and 70% mutants | 100% and 99.5%; 28 of 30 and 15 of 20 by the top-level bench, which the release bars count (with the lane bench: 100%, 100%, 30 and 19, in CI on the same files) |

## Status

The RTL was frozen at commit 9e353ec (`TAPS` = 3) and changed after freeze to fix rows T4, T5,
T7 and T8 of the design review; those were reviewed again (rows U1 to U16). Release 1.1
changed the top alone (the sum adds neighbouring lanes first, the memories' clocks are gated,
no crosstalk buffering, a 12.7% smaller top; rows U17 to U20). Release 1.2 adds the output clip
indication as an ECO: its RTL, model and bench changes are the patches in `eco/`, which make
applies to a copy of the frozen sources, and its layout is the stage `flow/top/eco.tcl` on
release 1.1's routed top. A reviewer who had no part in the change worked cases through it
(rows V1 to V7). The lane is the lane of release 1.0.

- tir_lane: signed off. `make_signoff_9` gave SIGNOFF PASS under the release bars (28 checks
  passed; frozen, macros, antenna, rebuilt, levels and faults had nothing to judge).
- tir_top_eco, the ECO top: signed off. The same run gave SIGNOFF PASS under the release bars
  (31 checks passed; antenna, rebuilt and faults had nothing to judge), with its `[frozen]`
  check against release 1.1's final database: ports, pins, pin order, outline, placement and
  clock tree unchanged but for the 635 swept cells and the 43 new registers that it lists. The
  final netlist is proved equal to the patched RTL.
- Release 1.1's top was rebuilt from a clean clone with its recorded GDS (sha256 62df71b6),
  and is not signed off again.
- Own checks on the ECO top and their bad-input cases, the hand-off cross-check and its
  bad-view cases, the proof of the clip count and its two bad copies, and the seed sweeps on the
  patched bench (`reset_lane` over 24 seeds, `reset_core` over 8): all pass in the same run.
- Hand-off (`make handoff`): the ECO top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
  the SDC of both modes, with the lane's, checked against each other, with a generated manifest
  ([runs/handoff_manifest.txt](runs/handoff_manifest.txt)).
- Open items in [signoff/pending](signoff/pending): one listed miss of the project's own tests.
  The equivalence case that inverts phase 0's clip flag in the ECO top ended with no answer
  (exit 2) in `make_signoff_8`, rejecting the netlist without showing the difference, and
  found the difference in `make_signoff_9` and when run alone; the checker's search is not
  repeatable there. The second ECO case, in the ring node's rebuilt logic, was added after
  `make_signoff_8`; it and release 1.1's case found their differences in `make_signoff_9`.
- Mutants that survive the patched bench: top 9 (a one-cycle valid pulse inside lane 0 that no
  specified port or register sees) and top 95 (equivalent), as in release 1.1; none in the
  patch's own lines. The lane's survivor 104 stands as in release 1.1.
- Not analyzed: crosstalk delay. The sign-off times setup and hold without it, and the router
  no longer buffers against it; the margins above are the only allowance.
- Known weaknesses: a core reset that comes after a command was answered ok clears what it
  did, and a host sees it only in in-reset answers or `STATUS.6` (U2); that a bank write ran
  exactly once cannot be seen through the ring; hold in shift mode at FF is thin flat across
  the levels (0.9 ps); the top's six core_clk scan chains hold 1,052 to 1,078 flops against the
  plan's "about 1,000"; `CLIP_COUNT` stops at 2^32-1 after about 4 s of clipping (V1); the
  memories' power is their typical view plus the specification's assumption, so both count. The
  failure of T7 recorded at freeze (`+seed=4`) was not seen again on the frozen buffer, so its
  fix rests on reasoning, on the new runs and on row U16.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups on the lane and on
the ECO top (the patched sources of release 1.2), and its lock, design and bench groups on
release 1.1's top; the lane's flow through global placement with the floorplan and scan check
and the equivalence of that netlist with the RTL; the bad-input cases of the flow's own checks;
and the sign-off command's early checks on the lane and on both tops' synthesized netlists.

`make lane` and `make top` build release 1.1's levels to GDS, and `make top-frozen-check` holds
that top to the GDS that release 1.1 signed off. `make eco` applies release 1.2: it copies the
sources and applies the patches in `eco/` (`make eco-src`), synthesizes the copy, finds what the
patch changes and the new logic (`make eco-patch`), and runs the ECO stage on release 1.1's
routed top (`make eco-layout`), with its GDS and picture. `make eco-equiv` proves the ECO top
equal to the patched RTL and `make eco-equiv-cases` shows it failing on bad netlists;
`make eco-proof` proves the clip count's rules and `make eco-proof-cases` shows the proof failing
on two bad copies of the RTL; `make eco-frozen` writes the sign-off's `[frozen]` exceptions from
the ECO run and `make eco-frozen-check` fails when the committed table is not that of the run.
`make handoff` collects the hand-off views of the lane and the ECO top (GDS, LEF, Liberty,
netlist, SPEF, SDC) under `build/handoff/`, checks them against each other and writes a manifest
(`RUN=name` names the run in it); `make handoff-cases` shows that check rejecting bad views.
`make checks` runs the project's own checks on the routed databases (`TOP_CHECK_DEF` selects
the top), and `make bench-sweeps` runs `reset_lane` over 24 seeds and `reset_core` over 8
(`SWEEP_BENCH` selects the bench). `make signoff` rebuilds both levels of release 1.1 from a
clean checkout, applies the ECO and runs all of the above with the sign-off command on the lane
and on the ECO top; `SIGNOFF_ARGS=--release` holds the sign-off runs to the release bars.

Tools needed: the sign-off command `signoff`, which judges the design and is the project's
sign-off (only its SIGNOFF PASS counts as signed off); synthesis, place and route, simulation
and equivalence tools, named with their versions and the step each runs in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and the GDS merge;
Verilator; Yosys with read_slang, SymbiYosys and the Z3 solver for the ECO; and the ASAP7 platform of OpenROAD-flow-scripts, found through `FLOW_HOME` (the
flow reads `$FLOW_HOME/platforms/asap7`, or `PLATFORM_DIR` if set). The build writes under
`build/`, which may be a link to a cache folder; a stage runs again only when the content of
its inputs changes. `THREADS` (default 8) pins the thread count of every layout step.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the memories' simulation models |
| tb/ | reference model, the self-checking top-level testbench and the lane-level bench |
| eco/ | release 1.2: the RTL, model and bench patches, the proof of the clip count, and release 1.1's top GDS sum |
| constraints/ | SDC of both levels for the functional and the shift mode |
| flow/ | layout scripts, one per stage, by level, and the ECO stage of the top (`flow/top/eco.tcl`, `flow/eco.mk`) |
| tools/ | everything that names the four tools |
| scripts/ | own checks of targets that the sign-off command does not measure, and the scripts behind the run records |
| signoff/ | sign-off configurations, the locked limits and the open items (pending) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review, integration notes and release note |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must fail on |
