# Caspian-TIR

Caspian-TIR is the time-interleave reconstruction engine of an oscilloscope acquisition ASIC.
It takes the eight converter lanes of one input, each 12-bit at 1.0625 GS/s on its own
recovered clock, moves them into the core clock, aligns them on their multiframe markers,
subtracts each lane's offset and runs each through an 8-phase polyphase filter whose
coefficients hold the remix. The eight partial sums of every output phase are added so that
the mixing images cancel, and the 8.5 GS/s result leaves as 128-bit words to acquisition
memory. It is built in ASAP7 at 1.0625 GHz as eight hardened lane partitions (`tir_lane`) under
a top (`tir_top`) with eight coefficient banks and a two-clock output FIFO.

Release 1.3 adds spare cells to both levels, so that a fix found after the masks are made needs
new metal masks only: 46 groups in each lane and 255 in the top, each of the inverters, buffer,
NAND, NOR, AOI, OAI, XOR and AO22 gates and scan flop that the control logic is built from, with
their inputs tied. They were added by a stage on each level's routed database (release 1.0's
lane, release 1.2's top), with every earlier cell, wire and pin kept, and change no function.
Release 1.2 added an output clip indication (`STATUS.7`, `CLIP_COUNT`) as a functional ECO on
the routed top of release 1.1. Both earlier releases stay buildable unchanged.

![Routed top of release 1.3: eight lanes along the south edge, sum band above them, banks and FIFO in the north band, spare cells in green](doc/images/tir_top_spares.png)

## Targets and results

Release 1.3 is commit 8ba9128, whose files `make signoff` built from a clean clone with an
empty build folder and signed off in the run `make_signoff_10`, with both sign-off runs held to
the release bars. The run rebuilt the lane, release 1.1's top and release 1.2's ECO top and
held each to the GDS that its release signed off, added the spares, and signed off the spare
lane (`tir_lane_spares`) and the spare top (`tir_top_spares`), which reads the spare lane's
views and GDS. Every figure below comes from `make_signoff_10`, recorded in
[runs/runs.csv](runs/runs.csv), [runs/release_1_3.rst](runs/release_1_3.rst) (the spare runs
and the before-and-after table of both levels) and [runs/own_checks.rst](runs/own_checks.rst).
Power is taken over the workload's throughput window. Memory timing views are typical only, so
every figure that rests on them is an estimate. Releases 1.2 (commit 8fd2d4a), 1.1 (commit
995d8c8) and 1.0 (commit fdc26e6) are described in [doc/release.rst](doc/release.rst).

| Target | Specification | Measured |
|---|---|---|
| core_clk setup, lane (SS, 5% OCV, 30 ps) | at least 0 | +27.7 ps (sign-off); TNS 0 |
| hold, lane (SS and FF) | at least 0 | +12.5 ps (sign-off) |
| setup, top | at least 0 | +33.1 ps (sign-off); TNS 0 |
| hold, top (SS and FF, both modes) | at least 0 | +9.6 ps (FF, shift mode); +31.5 ps at SS |
| flat timing across top and lanes, functional (setup SS, hold FF) | at least 0 | +23.0 ps, +12.8 ps |
| flat timing, shift | at least 0 | +28.0 ps (the ring node's 470 ps read-data crossing), +0.9 ps |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 379.3 ps, 64.7 ps |
| lane_rclk insertion and skew | 350 ps, 80 ps | 94.1 ps, 2.6 ps |
| acq_clk insertion and skew | 350 ps, 80 ps | 110.2 ps, 57.8 ps |
| Gray pointer delay and bit-to-bit skew, SS and FF | 470 ps, 120 ps | 143.4 ps, 22.3 ps (worst, top read pointer at SS) |
| latency, deskewed sample to summed output | at most 11 cycles | 8 cycles |
| throughput | 8 samples a core cycle | 8.000 (bench workload and drift runs) |
| lane outline and utilization | 62%, about 1:2.2 | 50.652 x 109.080 um (2.15); 62.3% placed, 63.75% with the spares counted; 65.5% routed |
| die area (locked goals) | lane 5,526 um2, top 79,794 um2 | 5,525.1 um2; 79,793.0 um2 (439.776 x 181.440 um) |
| cells (locked ceilings) | lane 38,000, top 43,000 | 22,256 and 37,279 placed, spares included (19,535 and 22,694 synthesized) |
| spare goals (both levels) | none moved, resized or removed; added at most the plan (690, 4,335); nets rerouted at most 920 and 5,100 | 0, 0, 0; 690 and 4,335 added; 117 and 1,082 nets rerouted |
| spare reach, 25 ps detour budget | plan: a full group within 10.5 um | lane 96.8% of cells (largest 12.3 um, 29.7 ps); top 99.6% (11.8 um, 28.4 ps) |
| top channels | at most 10 um | 4.6 um |
| SLVT share | at most 32% | lane 18.4%, top 6.2%, whole die 16.3% (the spares are RVT) |
| static IR drop, at the throughput window's power | lane 1.0%, top 2.0% | lane 0.42%, top 1.26% (lanes at their own power) |
| power, throughput window, TT | not a target | lane 13.15 mW; whole block 170.8 mW with the assumed memory power |
| routing layers | lane M1 to M6, top M1 to M7 | met; supply pins on M6 and M7 |
| coverage, mutants (spare top configuration) | 90% lines and branches; 85% and 70% mutants | 99.5% and 99.1%; 29 of 30 and 19 of 20 |
| coverage, mutants (spare lane configuration) | 90% lines and branches; 85% and 70% mutants | 100% and 99.5%; 28 of 30 and 15 of 20 by the top-level bench, which the release bars count (with the lane bench: 100%, 100%, 30 and 19) |

## Status

The RTL was frozen at commit 9e353ec (`TAPS` = 3) and changed after freeze to fix rows T4, T5,
T7 and T8 of the design review; those were reviewed again (rows U1 to U16). Release 1.1
changed the top alone (rows U17 to U20). Release 1.2 added the output clip indication as an
ECO, whose RTL, model and bench changes are the patches in `eco/` (rows V1 to V7). Release 1.3
adds the spares by the stages `flow/lane/spares.tcl` and `flow/top/spares.tcl`; the plan is the
specification's Spare cells, which a reviewer who had no part in it worked cases through (rows
W1 to W15).

- tir_lane_spares, the lane with its spares: signed off. `make_signoff_10` gave SIGNOFF PASS
  under the release bars (28 checks passed; macros, antenna, rebuilt, levels and faults had
  nothing to judge), with its `[frozen]` check against release 1.0's final lane: ports,
  netlist, logic, placement, clock tree, pins, pin order and outline unchanged but for the
  cells named `spare_*` and their tie nets. Its abstract is release 1.0's, byte for byte (the
  build fails otherwise).
- tir_top_spares, the top with its spares: signed off. The same run gave SIGNOFF PASS under
  the release bars (30 checks passed; antenna, rebuilt and faults had nothing to judge), with
  the same `[frozen]` check against release 1.2's final top. Both final netlists, spares in,
  are proved equal to their RTL by the sign-off and by the project's own equivalence runs.
- The lane of release 1.0, the top of release 1.1 and the ECO top of release 1.2 were rebuilt
  in the same run with their recorded GDS (sha256 35632f77, 62df71b6, 543303ba) and are not
  signed off again.
- Own checks on the spare levels and their bad-input cases (among them a functional flop left
  out of its chain under a spare's name, a spare flop that reaches a control output and spare
  gates that take over a register's data net), the hand-off cross-check and its bad-view cases,
  the proof of the clip count and its two bad copies, and the seed sweeps on the patched bench
  (`reset_lane` over 24 seeds, `reset_core` over 8): all pass in the same run
  ([runs/own_checks.rst](runs/own_checks.rst)).
- Hand-off (`make handoff`): each spare level's GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, the SDC of both modes and its spare map, checked against each other, with a generated
  manifest ([runs/handoff_manifest.txt](runs/handoff_manifest.txt)). The spare maps are also
  committed ([runs/tir_lane.spares.tsv](runs/tir_lane.spares.tsv),
  [runs/tir_top.spares.tsv](runs/tir_top.spares.tsv)).
- Open items in [signoff/pending](signoff/pending): one listed miss of the project's own tests,
  kept from release 1.2. The equivalence case that inverts phase 0's clip flag ended with no
  answer (exit 2) in `make_signoff_8`, in a rerun after the tool commands moved into `tools/`
  and in `make_signoff_10` (on the spare top), rejecting the netlist without showing the
  difference, and found it in `make_signoff_9` and when run alone; the checker's search is not
  repeatable there.
- The spares' reach: 3.2% of the lane's logic cells and 0.4% of the top's have no complete group
  within the 25 ps detour budget (largest 29.7 ps and 28.4 ps); the lane's utilization
  tolerance limits its groups. No fix has yet been made through the spares, so the claiming
  rules rest on the review's cases.
- Mutants that survive the patched bench: top 9 (a one-cycle valid pulse inside lane 0 that no
  specified port or register sees) and top 95 (equivalent), as in release 1.1. The lane's
  survivor 104 stands as in release 1.1.
- Not analyzed: crosstalk delay. The sign-off times setup and hold without it, and the router
  no longer buffers against it; the margins above are the only allowance.
- Known weaknesses: a core reset that comes after a command was answered ok clears what it
  did, and a host sees it only in in-reset answers or `STATUS.6` (U2); that a bank write ran
  exactly once cannot be seen through the ring; hold in shift mode at FF is thin flat across
  the levels (0.9 ps); the top's six core_clk scan chains hold 1,052 to 1,078 flops
  against the plan's "about 1,000"; `CLIP_COUNT` stops at 2^32-1 after about 4 s of clipping
  (V1); the memories' power is their typical view plus the specification's assumption, so both
  count. The failure of T7 recorded at freeze (`+seed=4`) was not seen again on the frozen
  buffer, so its fix rests on reasoning, on the new runs and on row U16.

## Building and testing

The test command, which CI runs, is

    make ci

It took 14 min 52 s on a clean clone of commit 49b1793. It runs the sign-off command's lock,
design, bench, coverage and mutant groups on the lane and on
the ECO top (the patched sources of release 1.2), its lock, design and bench groups on release
1.1's top, and its lock and design groups on both spare configurations; the lane's flow through
global placement with the floorplan and scan check and the equivalence of that netlist with the
RTL; the bad-input cases of the flow's own checks; and the sign-off command's early checks on the
lane and on both tops' synthesized netlists.

`make lane` and `make top` build release 1.1's levels to GDS. `make eco` applies release 1.2: it
copies the sources and applies the patches in `eco/` (`make eco-src`), synthesizes the copy,
finds what the patch changes and the new logic (`make eco-patch`), and runs the ECO stage on
release 1.1's routed top (`make eco-layout`). `make release-sums-check` holds the lane, release
1.1's top and the ECO top to the GDS that their releases signed off. `make spares` applies
release 1.3: it places the spare groups' points on free sites (`scripts/spare_sites.py`), runs
the spare stages on the lane and the ECO top, writes their views, GDS and pictures, and checks
that the spare lane's abstract is release 1.0's; `make spare-reach` measures the reach of the
groups, `make spare-usage` counts the control logic's cells, and `make spare-maps-check` holds
the committed spare maps to the built ones. `make spares-equiv` proves both spare levels equal
to their RTL, and `make equiv-spares-cases` and `make eco-equiv-cases` show the equivalence
failing on bad netlists; `make eco-proof` proves the clip count's rules and
`make eco-proof-cases` shows the proof failing on two bad copies of the RTL. `make handoff`
collects the hand-off views of both spare levels (GDS, LEF, Liberty, netlist, SPEF, SDC, spare
map) under `build/handoff/`, checks them against each other and writes a manifest (`RUN=name`
names the run in it); `make handoff-cases` shows that check rejecting bad views. `make checks`
runs the project's own checks on the routed databases (`LANE_CHECK_DEF`, `TOP_CHECK_DEF` and
`CHECK_LANE_VIEWS` select them), and `make bench-sweeps` runs `reset_lane` over 24 seeds and
`reset_core` over 8 (`SWEEP_BENCH` selects the bench). `make signoff` rebuilds all of it from a
clean checkout and runs the sign-off command on the spare lane and the spare top, with the
scripts above; `SIGNOFF_ARGS=--release` holds the sign-off runs to the release bars. It does not
run the sign-off of release 1.0's lane, release 1.1's top or release 1.2's ECO top again, since
their GDS equal the ones signed off.

Tools needed: the sign-off command `signoff`, which judges the design and is the project's
sign-off (only its SIGNOFF PASS counts as signed off); synthesis, place and route, simulation
and equivalence tools, named with their versions and the step each runs in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and the GDS merge;
Verilator; SymbiYosys with Yosys for the clip count proof and the Z3 solver for the ECO; Python
with NumPy for the spare grid; and the ASAP7 platform of OpenROAD-flow-scripts, found through
`FLOW_HOME` (the flow reads `$FLOW_HOME/platforms/asap7`, or `PLATFORM_DIR` if set). The build
writes under `build/`, which may be a link to a cache folder; a stage runs again only when the
content of its inputs changes. `THREADS` (default 8) pins the thread count of every layout step,
and is part of each stage's inputs, so a build must keep one value.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the memories' simulation models |
| tb/ | reference model, the self-checking top-level testbench and the lane-level bench |
| eco/ | release 1.2: the RTL, model and bench patches and the proof of the clip count; the GDS sums of the earlier releases |
| constraints/ | SDC of both levels for the functional and the shift mode |
| flow/ | layout scripts, one per stage, by level, the ECO stage of the top (`flow/top/eco.tcl`, `flow/eco.mk`) and the spare stages (`flow/*/spares.tcl`, `flow/spares.mk`) |
| tools/ | everything that names the four tools |
| scripts/ | own checks of targets that the sign-off command does not measure, and the scripts behind the run records |
| signoff/ | sign-off configurations, the locked limits and the open items (pending) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review, integration notes and release note |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must fail on |
