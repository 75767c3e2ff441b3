# Caspian-TIR

Caspian-TIR is the time-interleave reconstruction engine of an oscilloscope acquisition ASIC.
It takes the eight converter lanes of one input, each 12-bit at 1.0625 GS/s on its own
recovered clock, moves them into the core clock, aligns them on their multiframe markers,
subtracts each lane's offset and runs each through an 8-phase polyphase filter whose
coefficients hold the remix. The eight partial sums of every output phase are added so that
the mixing images cancel, and the 8.5 GS/s result leaves as 128-bit words to acquisition
memory. It is built in ASAP7 at 1.0625 GHz as eight hardened lane partitions (`tir_lane`) under
a top (`tir_top`) with eight coefficient banks and a two-clock output FIFO.

Release 1.5 adds the 9 GS/s grade of the same engine, for converters at 1.125 GS/s: every fast
clock is 18/17 of the base grade's (`core_clk` 1.125 GHz, `lane_rclk` 562.5 MHz, `acq_clk`
900 MHz), and every ratio between the clocks, every rate in cycles and the latency stay as they
are. The grade is built through the whole flow from release 1.4's RTL with its own constraints,
by the same stage scripts with `GRADE=9g`, and it is pin-compatible with the base grade: the
lane keeps release 1.0's outline, pins and abstract, byte for byte, and the top its outline, pins
and macro places. It closed with synthesis at the grade's clocks and the flow's own repair, with
the lane synthesized at high effort to keep its utilization within tolerance; no RTL changed.

Release 1.4, the base grade's last change, made one rule of the output clip indication in
metal alone on release 1.3's routed top: a clipped word sets `STATUS.7` and counts in
`CLIP_COUNT` only while `CONTROL.run` is set. Release 1.3 added spare cells to both levels,
release 1.2 added the clip indication as a functional ECO on the routed top of release 1.1. Every
earlier release stays buildable unchanged.

| 9 GS/s grade, release 1.5 | Base grade, release 1.3 and 1.4 |
|---|---|
| ![Routed top of the 9 GS/s grade, spare cells in green](doc/images/tir_top_9g.png) | ![Routed top of the base grade, spare cells in green](doc/images/tir_top_spares.png) |

Both pictures show the routed top with its spare cells in green: eight lanes along the south
edge, the sum band above them and the banks and FIFO in the north band. The grade's was drawn
from its spare top (`make spare-images GRADE=9g`), the base grade's from release 1.3's spare top;
the same script gives the same image of release 1.4's metal top, since no cell moved. The
neighbourhood of release 1.4's fix is drawn in
[doc/images/tir_top_metal_fix.png](doc/images/tir_top_metal_fix.png), with the fix's nets in
yellow, the two rerouted crossing nets in magenta and the claimed spare in green.

## Targets and results

Release 1.5 is commit 4db76de, whose files `make signoff` built from a clean clone with an empty
build folder and signed off in the run `make_signoff_13`, with both sign-off runs held to the
release bars. The run rebuilt every level of releases 1.0 to 1.4 and held each to the GDS that
its release signed off, built the 9 GS/s grade and signed off its lane (`tir_lane_9g`) and its
top (`tir_top_9g`), which reads the grade lane's views, GDS and run. The base grade's figures
are those of release 1.4, from `make_signoff_11` (commit ac3af9e). Figures are recorded in
[runs/runs.csv](runs/runs.csv), [runs/release_1_5.rst](runs/release_1_5.rst) (the grade's runs,
its budget by path class and the grade beside the base grade), [runs/release_1_4.rst](runs/release_1_4.rst)
and [runs/own_checks.rst](runs/own_checks.rst). Power is taken over the workload's throughput
window. Memory timing views are typical only, so every figure that rests on them is an
estimate. Releases 1.4 (commit ac3af9e), 1.3 (8ba9128), 1.2 (8fd2d4a), 1.1 (995d8c8) and 1.0
(fdc26e6) are described in [doc/release.rst](doc/release.rst).

| Target | Specification | Base grade (`make_signoff_11`) | 9 GS/s grade (`make_signoff_13`) |
|---|---|---|---|
| clock periods, core_clk, lane_rclk, acq_clk | per grade | 0.941176, 1.882353, 1.176471 ns | 0.888889, 1.777778, 1.111111 ns |
| core_clk setup, lane (SS, 5% OCV, 30 ps) | at least 0 | +27.7 ps (sign-off); TNS 0 | +29.1 ps; TNS 0 |
| hold, lane (SS and FF) | at least 0 | +12.5 ps | +11.2 ps |
| setup, top | at least 0 | +33.1 ps; TNS 0 | +52.2 ps; TNS 0 |
| hold, top (SS and FF, both modes) | at least 0 | +9.6 ps (FF, shift mode) | +12.1 ps (FF, both modes) |
| release 1.4's fix paths (flag leg, run leg) | at least 0 | setup at SS +284.7 and +396.8 ps; hold at FF +165.3 and +159.3 ps | built from the RTL, timed with the rest |
| flat timing, functional (setup SS, hold FF) | at least 0 | +23.0 ps, +12.8 ps | +24.5 ps, +12.0 ps |
| flat timing, shift | at least 0 | +28.0 ps, +0.8 ps | +81.5 ps, +4.2 ps |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 379.3 ps, 64.7 ps | 391.2 ps, 59.8 ps |
| lane_rclk insertion and skew | 350 ps, 80 ps | 94.1 ps, 2.6 ps | 93.5 ps, 2.4 ps |
| acq_clk insertion and skew | 350 ps, 80 ps | 110.2 ps, 57.8 ps | 121.8 ps, 66.6 ps |
| Gray pointer delay and bit-to-bit skew, SS and FF | 470 ps, 120 ps | 143.4 ps, 22.3 ps | 146.1 ps, 15.2 ps (worst, top read pointer at SS) |
| latency, deskewed sample to summed output | at most 11 cycles | 8 cycles | 8 cycles |
| throughput | 8 samples a core cycle | 8.000 | 8.000 (bench workload and drift runs at 0.889 ns) |
| lane outline and utilization | 62% (tolerance 2 points, spares counted), about 1:2.2 | 50.652 x 109.080 um (2.15); 62.32% placed, 63.75% with the spares | same outline; 62.21% placed, 63.64% with the spares; 65.43% routed |
| die area (locked goals) | lane 5,526 um2, top 79,794 um2 | 5,525.1 um2; 79,793.0 um2 | 5,525.1 um2; 79,793.0 um2 |
| cells (locked ceilings) | lane 38,000, top 43,000 | 22,256 and 37,279 placed, spares included | 22,548 and 36,967 placed, spares included (19,522 and 22,830 synthesized) |
| top channels | at most 10 um | 4.6 um | 4.6 um |
| SLVT share | at most 32% | lane 18.4%, top 6.2%, whole die 16.3% | lane 20.5%, top 7.7%, whole die 18.3% |
| static IR drop, at the throughput window's power | lane 1.0%, top 2.0% | lane 0.42%, top 1.26% | lane 0.53%, top 1.32% |
| power, throughput window, TT | not a target | lane 13.15 mW; block 170.8 mW | lane 14.06 mW; block 182.3 mW (memory assumption 3.2 and 6.4 mW) |
| routing layers | lane M1 to M6, top M1 to M7 | met | met |
| coverage, mutants (top configuration) | 90% lines and branches; 85% and 70% mutants | 99.5% and 99.1%; 29 of 30 and 19 of 20 | 99.5% and 99.1%; 29 of 30 and 19 of 20 |
| coverage, mutants (lane configuration, by the top-level bench) | the same | 100% and 99.5%; 28 of 30 and 15 of 20 | 100% and 99.5%; 28 of 30 and 15 of 20 |

## Status

The RTL was frozen at commit 9e353ec (`TAPS` = 3) and changed after freeze to fix rows T4, T5,
T7 and T8 of the design review; those were reviewed again (rows U1 to U16). Release 1.1
changed the top alone (rows U17 to U20). Release 1.2 added the output clip indication as an
ECO, whose RTL, model and bench changes are the patches in `eco/` (rows V1 to V7). Release 1.3
added the spares (rows W1 to W15). Release 1.4's changes are the patches in `eco/metal/`, made in
metal by the stage `flow/top/metal.tcl` and its sessions (rows X1 to X11). Release 1.5's grade
plan is the specification's The 9 GS/s grade, which a reviewer who had no part in it worked
cases through (rows Y1 to Y18).

### 9 GS/s grade (release 1.5)

- tir_lane_9g and tir_top_9g: signed off. `make_signoff_13` gave SIGNOFF PASS under the release
  bars for both (29 and 31 checks passed), each with its `[frozen]` check
  of the spare stage against the grade's own routed level (spares added, nothing else moved).
  Both final netlists are proved equal to the grade's RTL (release 1.4's function) by the
  sign-off and by the project's own equivalence runs, and the bad netlists are rejected.
- The base grade's levels of releases 1.0 to 1.4 were rebuilt in the same run with their
  recorded GDS (sha256 35632f77, 62df71b6, 543303ba, d7adec2a, 63116e69, fcc35436) and are not
  signed off again.
- Own checks on the grade's spare lane and top and their bad-input cases, the hand-off
  cross-check and its bad-view cases, the clip proofs of releases 1.2 and 1.4 (whose function the
  grade keeps) and the seed sweeps at the grade's core period (`reset_lane` over 24 seeds,
  `reset_core` over 8): all pass in the same run ([runs/own_checks.rst](runs/own_checks.rst)).
  The bench's drift acceptance run passes at 0.889 ns on the RTL and on both final netlists.
- Hand-off (`make grade-handoff GRADE=9g`): both levels' GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, the SDC of both modes and the spare maps, checked against each other, with a
  generated manifest ([runs/handoff_manifest_9g.txt](runs/handoff_manifest_9g.txt)). The lane's
  LEF is release 1.0's, byte for byte.
- DRC draws: the sign-off's DRC checks a draw of each die's 10 um windows (the lane 36 of 55,
  the top 168 of 836). It ran again with seeds 1 to 4 on both grade levels and on release 1.4's
  metal top ([runs/release_1_5.rst](runs/release_1_5.rst)): all twelve draws passed with no violation.
- Not checked for the grade: the bench keeps `acq_clk` at 1,176 ps, so the grade's
  core-to-acquisition ratio is not simulated and the acquisition side's share of the power is
  that of 850 MHz; the lane's own bench and the four-state reset check run at the base grade's
  periods. No failure rate is given for the synchronizers of either grade, since no resolution
  constant of the kit's flops is published (row Y1); the grade's worst first stage has 704 ps to
  resolve in `core_clk`, against 761 ps in the base grade.

### Base grade (release 1.4)

- tir_top_metal, the top with the clip gate in metal, and tir_lane_spares: signed off in
  `make_signoff_11` (31 and 29 checks passed), with the metal top's `[frozen]` check against
  release 1.3's final spare top (7 nets rerouted, V6 to M9 unchanged).
- The metal-only stage reroutes a net that crosses a claimed cell whole, so the scan enable lost
  its M6 pieces and V5 and M6 changed; ripping such a net up only where it crosses the cell would
  hold V5 and above. That is a known weakness of the stage.

### Open in both grades

- Open items in [signoff/pending](signoff/pending): one listed miss of the project's own tests,
  kept from release 1.2. The equivalence case that inverts phase 0's clip flag ended with no
  answer in `make_signoff_8` and `make_signoff_10`, rejecting the netlist without showing the
  difference, and found it in `make_signoff_9`, `make_signoff_11` and, on the grade's top, `make_signoff_13`.
- Not tested: `CLIP_COUNT` at 2^32-1 with `CONTROL.run` toggling in the bench, which cannot
  preload the count; the proof of release 1.4 covers saturation with the gate.
- The spares' reach: in the base grade 3.2% of the lane's logic cells and 0.4% of the top's have
  no complete group within 10.5 um; at the routed top's extracted wire capacitance a detour to
  the edge of that reach costs about 31 ps rather than the 25 ps budget (row X1), so each fix is
  timed from its extracted layout. The grade's reach is in its release record.
- Mutants that survive the bench: top 9 and top 95, and the lane's 104, argued in the design
  review.
- Not analyzed: crosstalk delay; the kit has no antenna rules.
- Known weaknesses: a core reset after a command was answered ok clears what it did (U2); that a
  bank write ran exactly once cannot be seen through the ring; hold is thin in places (base
  grade 0.8 ps flat in shift mode, 9.6 ps at the top; the grade 4.2 ps and 12.1 ps); the base
  top's six core_clk scan chains hold 1,052 to 1,078 flops and the grade's 1,059 or 1,060,
  against the plan's "about 1,000"; `CLIP_COUNT` stops at 2^32-1 after about 4 s of clipping
  (V1); the memories' power is their typical view plus the specification's assumption, so both
  count. The failure of T7 recorded at freeze (`+seed=4`) was not seen again on the frozen
  buffer, so its fix rests on reasoning, on the later runs and on row U16.

## Building and testing

The test command, which CI runs, is

    make ci

It took 12 min 9 s on a clean clone of commit 220d71b, alone on the machine (12 min 30 s on commit 16e8f7b beside a release run). It runs the sign-off command's lock,
design, bench, coverage and mutant groups on the lane and on the metal top (the patched sources
of release 1.4, which the 9 GS/s grade keeps), its lock, design and bench groups on release 1.1's
top, and its lock and design groups on both spare configurations and both configurations of the
grade, whose constraints must be those that `scripts/grade_sdc.py` writes (`make grade-sdc-check`); the lane's flow through global placement with the
floorplan and scan check and the equivalence of that netlist with the RTL; the bad-input cases
of the flow's own checks; and the sign-off command's early checks on the lane and on release 1.1's
and release 1.2's synthesized tops.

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
`make eco-proof-cases` shows the proof failing on two bad copies of the RTL. `make metal`
applies release 1.4: it copies the sources and applies the patches of `eco/` and then
`eco/metal/` (`make metal-src`), synthesizes the copy (`make metal-synth`, the reference of the
metal top's equivalence), runs the metal-only stage on the spare top (`make metal-layout`), and
writes its GDS, views, marked spare map and the picture of the fix; `make metal-map-check` holds
the committed map to the built one, `make release-sums-check-1-3` holds releases 1.0 to 1.3 to
their GDS, `make metal-equiv` and `make metal-equiv-cases` prove the metal top equal to its RTL
and show two bad fixes failing, and `make metal-proof` and `make metal-proof-cases` prove the
gated count and show the proof failing on six bad copies. `make handoff` collects the hand-off
views of the spare lane and the metal top (GDS, LEF, Liberty, netlist, SPEF, SDC, spare map)
under `build/handoff/`, checks them against each other and writes a manifest (`RUN=name`
names the run in it); `make handoff-cases` shows that check rejecting bad views. `make checks`
runs the project's own checks on the routed databases (`LANE_CHECK_DEF`, `TOP_CHECK_DEF` and
`CHECK_LANE_VIEWS` select them), and `make bench-sweeps` runs `reset_lane` over 24 seeds and
`reset_core` over 8 (`SWEEP_BENCH` selects the bench).

`GRADE=9g` builds the 9 GS/s grade with the same targets and scripts in `build/9g`: `make grade
GRADE=9g` copies and patches release 1.4's sources (`make grade-src`), builds the lane from the
RTL with the grade's constraints (`grades/9g/constraints`, written by `make grade-sdc`) and the
grade's lane settings (`grades/9g/lane.tcl`), its spares and views, then the top on the spare
lane's views and its spares and views, with the pictures and the spares' reach; `make grade-equiv
GRADE=9g` proves both final netlists equal to the grade's RTL, `make grade-handoff GRADE=9g`
collects and cross-checks the grade's hand-off under `build/9g/handoff/`, and `make checks`,
`make checks-cases`, `make handoff-cases` and `make bench-sweeps` run on the grade with
`GRADE=9g`. `make class-budget` writes the worst slack of each path class (release 1.4's levels
in the base grade, the grade's own with `GRADE=9g`), `make ebuf-race GRADE=9g` the elastic
buffer's order and resolution margins, and `make drc-draws` runs the sign-off's DRC with seeds 1
to 4 on the configurations in `DRC_DRAW_CONFIGS`. `make release-sums-check-1-4` holds releases
1.0 to 1.4 to their GDS.

`make signoff` rebuilds all of it from a clean checkout: releases 1.0 to 1.4 held to their GDS,
then the grade, its equivalence and bad netlists, the sign-off command on the grade's lane and
top, the hand-off, the own checks and their cases, both clip proofs and the seed sweeps;
`SIGNOFF_ARGS=--release` holds the sign-off runs to the release bars. It does not run the
sign-offs of releases 1.0 to 1.4 again, since their GDS equal the ones signed off.

Tools needed: the sign-off command `signoff`, which judges the design and is the project's
sign-off (only its SIGNOFF PASS counts as signed off); synthesis, place and route, simulation
and equivalence tools, named with their versions and the step each runs in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and the GDS merge;
Verilator; SymbiYosys with Yosys for the clip count proofs and the Z3 solver for the ECO; Python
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
| eco/ | release 1.2: the RTL, model and bench patches and the proof of the clip count; `eco/metal/`: release 1.4's patches and proof; the GDS sums of the earlier releases |
| constraints/ | SDC of both levels for the functional and the shift mode |
| grades/ | the 9 GS/s grade: clock periods, functional constraints written from the base grade's, lane settings |
| flow/ | layout scripts, one per stage, by level, the grade setting (`flow/grade.mk`), the ECO stage of the top (`flow/top/eco.tcl`, `flow/eco.mk`), the spare stages (`flow/*/spares.tcl`, `flow/spares.mk`) and the metal-only stage (`flow/top/metal*.tcl`, `flow/metal.mk`) |
| tools/ | everything that names the four tools |
| scripts/ | own checks of targets that the sign-off command does not measure, and the scripts behind the run records |
| signoff/ | sign-off configurations, the locked limits and the open items (pending) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review, integration notes and release note |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must fail on |
