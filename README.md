# Caspian-TIR

Caspian-TIR is the time-interleave reconstruction engine of an oscilloscope acquisition ASIC.
It takes the eight converter lanes of one input, each 12-bit at 1.0625 GS/s on its own
recovered clock, moves them into the core clock, aligns them on their multiframe markers,
subtracts each lane's offset and runs each through an 8-phase polyphase filter whose
coefficients hold the remix. The eight partial sums of every output phase are added so that
the mixing images cancel, and the 8.5 GS/s result leaves as 128-bit words to acquisition
memory. It is built in ASAP7 at 1.0625 GHz as eight hardened lane partitions (`tir_lane`) under
a top (`tir_top`) with eight coefficient banks and a two-clock output FIFO.

The engine comes in two speed grades of the same RTL: the base grade above, and the 9 GS/s
grade for converters at 1.125 GS/s, whose every fast clock is 18/17 of the base grade's
(`core_clk` 1.125 GHz, `lane_rclk` 562.5 MHz, `acq_clk` 900 MHz), with every ratio between the
clocks, every rate in cycles and the latency unchanged. Both grades are pin-compatible: the lane
keeps release 1.0's outline, pins and abstract, byte for byte, and the top's abstract is the same
file in both grades.

Release 1.7 mends a crossing fault of the ring node that both grades carried. A core reset that
met a core-side write sent the acknowledge and the hold into `ring_clk` through separate
synchronizers, so the node could see the acknowledge first, skip its mark, and carry out the
host's repeat of the write after the reset on the reset state. The held core side now moves the
acknowledge only after the ring side has echoed the hold. Both levels of both grades are laid
out again from the mended RTL by the same stage scripts (`GRADE=8g5` and `GRADE=9g`), each with
its spare cells, and signed off.

| Base grade, release 1.7 | 9 GS/s grade, release 1.7 |
|---|---|
| ![Routed top of the base grade, spare cells in green](doc/images/tir_top_8g5.png) | ![Routed top of the 9 GS/s grade, spare cells in green](doc/images/tir_top_9g.png) |

Both pictures show the routed top with its spare cells in green: eight lanes along the south
edge, the sum band above them and the banks and FIFO in the north band. They are drawn from the
spare tops by `make spare-images` of each grade.

## Targets and results

Release 1.7 is commit 54bbbb7, whose files `make signoff` built from a clean clone with an
empty build folder and signed off in the run `make_signoff_15`, with every sign-off run held to
the release bars. The run built both grades and signed off the lane and the top of each
(`tir_lane_8g5`, `tir_top_8g5`, `tir_lane_9g`, `tir_top_9g`); each top reads its grade lane's
views, GDS and run. Every figure below comes from that run. Figures are recorded in
[runs/runs.csv](runs/runs.csv), [runs/release_1_7.rst](runs/release_1_7.rst) (the mend, its
test and its runs) and [runs/own_checks.rst](runs/own_checks.rst).
Power is taken over the workload's throughput window. Memory timing views are typical only, so
every figure that rests on them is an estimate. Earlier releases are described in
[doc/release.rst](doc/release.rst).

| Target | Specification | Base grade | 9 GS/s grade |
|---|---|---|---|
| clock periods, core_clk, lane_rclk, acq_clk | per grade | 0.941176, 1.882353, 1.176471 ns | 0.888889, 1.777778, 1.111111 ns |
| core_clk setup, lane (SS, 5% OCV, 30 ps) | at least 0 | +27.3 ps; TNS 0 | +29.3 ps; TNS 0 |
| hold, lane (SS and FF, both modes) | at least 0 | +11.8 ps (FF, both modes) | +12.3 ps (FF, both modes) |
| setup, top | at least 0 | +32.6 ps; TNS 0 | +43.5 ps; TNS 0 |
| hold, top (SS and FF, both modes) | at least 0 | +11.1 ps (FF, both modes) | +11.7 ps (FF, both modes) |
| flat timing, functional (setup SS, hold FF) | at least 0 | +22.1 ps, +2.9 ps | +24.9 ps, +12.4 ps |
| flat timing, shift | at least 0 | +130.6 ps, +2.9 ps | +91.4 ps, +12.6 ps |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 414.3 ps, 54.5 ps | 385.7 ps, 49.9 ps |
| lane_rclk insertion and skew | 350 ps, 80 ps | 93.6 ps, 2.4 ps | 93.7 ps, 2.4 ps |
| acq_clk insertion and skew | 350 ps, 80 ps | 119.2 ps, 68.0 ps | 115.6 ps, 65.7 ps |
| Gray pointer delay and bit-to-bit skew, SS and FF | 470 ps, 120 ps | 148.9 ps, 25.1 ps | 146.2 ps, 22.0 ps (worst, top read pointer at SS) |
| latency, deskewed sample to summed output | at most 11 cycles | 8 cycles | 8 cycles |
| throughput | 8 samples a core cycle | 8.000 | 8.000 (bench workload and drift runs at 0.889 ns) |
| lane outline and utilization | 62% (tolerance 2 points, spares counted), about 1:2.2 | 50.652 x 109.080 um (2.15); 62.13% placed, 63.56% with the spares | same outline; 62.31% placed, 63.74% with the spares |
| die area (locked goals) | lane 5,526 um2, top 79,794 um2 | 5,525.1 um2; 79,793.0 um2 | 5,525.1 um2; 79,793.0 um2 |
| cells (locked ceilings) | lane 38,000, top 43,000 | 22,126 and 38,563 placed, spares included (19,365 and 22,612 synthesized) | 22,329 and 37,299 placed, spares included (19,466 and 22,872 synthesized) |
| top channels | at most 10 um | 4.6 um | 4.6 um |
| SLVT share | at most 32% | lane 16.1%, top 7.8%, whole die 14.6% | lane 22.8%, top 9.6%, whole die 20.6% |
| static IR drop, at the throughput window's power | lane 1.0%, top 2.0% | lane 0.38%, top 1.26% | lane 0.49%, top 1.32% |
| power, throughput window, TT | not a target | lane 12.97 mW; block 170.0 mW | lane 13.86 mW; block 180.7 mW (memory assumption 3.2 and 6.4 mW) |
| routing layers | lane M1 to M6, top M1 to M7 | met | met |
| coverage, mutants (top configuration) | 90% lines and branches; 85% and 70% mutants | 99.5% and 99.1%; 29 of 30 and 19 of 20 | 99.5% and 99.1%; 29 of 30 and 19 of 20 |
| coverage, mutants (lane configuration, by the top-level bench) | the same | 100% and 99.5%; 28 of 30 and 16 of 20 | 100% and 99.5%; 29 of 30 and 16 of 20 |

## Status

The RTL was frozen at commit 9e353ec (`TAPS` = 3) and changed after freeze to fix rows T4, T5,
T7 and T8 of the design review; those were reviewed again (rows U1 to U16). Release 1.1
changed the top alone (rows U17 to U20). Release 1.2 added the output clip indication as an
ECO, whose RTL, model and bench changes are the patches in `eco/` (rows V1 to V7). Release 1.3
added the spares (rows W1 to W15). Release 1.4 changed the clip count's rule in metal, with the
patches in `eco/metal/` (rows X1 to X11). Release 1.5 added the 9 GS/s grade, planned in the
specification's The 9 GS/s grade (rows Y1 to Y18). Release 1.6's mend is the patches in
`eco/ring_reset/` (rows Z1 to Z5), and release 1.7's the patches in `eco/ring_order/` (rows Z2 and
Z6 to Z9), each reviewed by a reviewer who had no part in it. The function of both grades is the
RTL with all four patch sets.

### Both grades (release 1.7)

- tir_lane_8g5, tir_top_8g5, tir_lane_9g and tir_top_9g: signed off. `make_signoff_15` gave
  SIGNOFF PASS under the release bars for all four (29, 31, 29 and 31 checks passed), each with its
  `[frozen]` check of the spare stage against the grade's own routed level (spares added,
  nothing else moved). The final netlists of all four are proved equal to the RTL by the
  sign-off and by the project's own equivalence runs, and the bad netlists are rejected.
- Own checks on both grades' spare levels and their bad-input cases, the hand-off cross-check
  and its bad-view cases, the clip proofs of releases 1.2 and 1.4 and the seed sweeps at each
  grade's core period (`reset_lane` over 24 seeds, `reset_core` over 8) and the crossing order
  runs with their case: all pass in the same run ([runs/own_checks.rst](runs/own_checks.rst)).
- Hand-off (`make grade-handoff GRADE=8g5` and `GRADE=9g`): both levels' GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF, the SDC of both modes and the spare maps, checked against each
  other, with generated manifests ([runs/handoff_manifest_8g5.txt](runs/handoff_manifest_8g5.txt),
  [runs/handoff_manifest_9g.txt](runs/handoff_manifest_9g.txt)).
- The ring node's crossing order is tested by `make crossing-order`: `reset_core` sweeps a core
  reset across core-side writes at the top and at lane 0 with a synchronizer model that makes
  every node's hold and pending crossings, or its acknowledge, one flop longer. Both orders pass,
  and `make crossing-order-cases` shows the hold-late order failing on the RTL without the mend.
  The delivered order runs in the sign-off's bench. The model delays every change of those
  crossings rather than one metastable event, the lane's write is judged by its answers alone,
  and in the late orders the run leaves out the checks that rest on the delivered order's answer
  timing (the release sweep, the second reset and the commands against a core reset).
- The top's layout times the lanes through a scan view of the lane, written from its functional
  constraints without the case analysis that ties the chains, so that hold repair sees the top's
  wires into the lanes' chains; the hand-off and the sign-off keep the functional views.
- Release 1.6's checks stay: a word written at the edge before a lane reset never reaches an
  output, so the lane reset's check works through the buffer's margin and assumes the start at a
  seen fill of 4 that the bench's clocks give; a start at 5, which the specification allows,
  would fail it.
- The sign-off's DRC checks a draw of each die's 10 um windows (the lane 36 of 55, the top 168
  of 836). The further draws with other seeds of release 1.5 were not run on these layouts.
- Not checked for the 9 GS/s grade: the bench keeps `acq_clk` at 1,176 ps, so the grade's
  core-to-acquisition ratio is not simulated and the acquisition side's share of the power is
  that of 850 MHz; the lane's own bench and the four-state reset check run at the base grade's
  periods. No failure rate is given for the synchronizers of either grade, since no resolution
  constant of the kit's flops is published (row Y1).

### Open

- Open items in [signoff/pending](signoff/pending): one listed miss of the project's own tests,
  kept from release 1.2. The equivalence case that inverts phase 0's clip flag ended with no
  answer in `make_signoff_8` and `make_signoff_10`, rejecting the netlist without showing the
  difference, and found it in every later release run, `make_signoff_15` on both grades.
- A known fault, older than release 1.6 and not mended by release 1.7 (row Z6): after a one-cycle
  core reset, a one-cycle ring reset at the edge where its hold request falls and a second core
  reset just after it can let the ring side's echo answer the second hold request before the
  ring side has seen it. The ring side then leaves its hold early, and the core captures a
  replay transfer that the ring side withdraws, so a working copy is written twice. It needs
  only reset timings that the ports allow; the proposed fix is in the design review.
- Not tested: `CLIP_COUNT` at 2^32-1 with `CONTROL.run` toggling in the bench, which cannot
  preload the count; the proof of release 1.4 covers saturation with the gate.
- The spares' reach: 1.2% of the base grade lane's logic cells and 0.5% of its top's have no
  complete group within 10.5 um; at the routed top's extracted wire capacitance a detour to the
  edge of that reach costs about 31 ps rather than the 25 ps budget (row X1), so each fix is
  timed from its extracted layout.
- Mutants that survive every bench: top 9 and top 95 and the lane's 104, argued in the design
  review, and in the base grade's lane draw lane 9 (the ring node's request synchronizer cut
  to one stage), which the 9 GS/s grade's `ring` run catches; a better test for it is open. At
  the release bars, which count the top-level bench alone, the lane configurations also leave
  the mutants that only the lane bench catches (lane 19, 105, 107 and 108); lane 14 and 98, the
  mark never set, are now caught by `reset_core` as well.
- Not analyzed: crosstalk delay; the kit has no antenna rules.
- Known weaknesses: a core reset after a command was answered ok clears what it did (U2); that a
  bank write ran exactly once cannot be seen through the ring; hold is thin in places (2.9 ps
  flat in the base grade, from `ring_in_data` into the top node, whose port budget counts from
  the flat mean clock arrival); the top's six `core_clk` scan chains hold 1,059 or 1,060
  flops against the plan's "about 1,000"; `CLIP_COUNT` stops at 2^32-1 after about 4 s of
  clipping (V1); the memories' power is their typical view plus the specification's
  assumption, so both count. The failure of T7 recorded at freeze (`+seed=4`) was not seen
  again on the frozen buffer, so its fix rests on reasoning, on the later runs and on row U16.

## Building and testing

The test command, which CI runs, is

    make ci

It took 15 min 31 s (`.ci/run`, with its package install) on a clean clone of commit 7050bdf,
alone on the machine. It runs the sign-off
command's lock, design, bench, coverage and mutant groups on both levels of the base grade, and
its lock, design and bench groups on both levels of the 9 GS/s grade (the bench at that grade's
core period); the base grade's lane flow through global placement with the floorplan and scan
check and the equivalence of that netlist with the RTL; the bad-input cases of the flow's own
checks; the base grade's crossing order runs and their case; the check that the 9 GS/s grade's
constraints are those that `scripts/grade_sdc.py` writes (`make grade-sdc-check`); and the
sign-off command's early checks on all four levels.

One setting chooses the grade: `GRADE=8g5` for the base grade and `GRADE=9g` for the 9 GS/s
grade, each built in `build/GRADE` by the same targets and stage scripts. `make grade GRADE=8g5`
copies the RTL and bench and applies the patches of `eco/`, `eco/metal/`, `eco/ring_reset/` and
`eco/ring_order/` to the copy (`make grade-src`), builds the lane from the RTL, its spares and views, then the top
on the spare lane's views and its spares and views, with the pictures and the spares' reach.
`make grade-equiv` proves both final netlists equal to the RTL, `make equiv-spares-cases` and
`make eco-equiv-cases` show the equivalence failing on bad netlists, `make grade-handoff`
collects the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, spare maps)
under `build/GRADE/handoff/`, checks them against each other and writes a manifest (`RUN=name`
names the run in it), and `make handoff-cases` shows that check rejecting bad views. `make
checks` runs the project's own checks on the spare levels and `make checks-cases` their bad
inputs; `make bench-sweeps` runs `reset_lane` over 24 seeds and `reset_core` over 8 at the
grade's core period; `make crossing-order` runs `reset_core` with the ring nodes' crossings in
both late orders and `make crossing-order-cases` runs the hold-late order on the sources without
the ring node mend, where it must fail; `make spare-maps-check` holds the committed spare maps to the built ones.
`make eco-proof` and `make metal-proof` prove the clip count's rules of releases 1.2 and 1.4,
and their `-cases` targets show the proofs failing on bad copies of the RTL. `make drc-draws`
runs the sign-off's DRC with seeds 1 to 4 on the configurations in `DRC_DRAW_CONFIGS`.

`make signoff` rebuilds both grades from a clean checkout and runs, for each, the equivalence
and its bad netlists, the sign-off command on the lane and then on the top, the hand-off and
its bad views, the own checks and their bad inputs, the seed sweeps and the crossing order
runs, and then both clip proofs; `SIGNOFF_ARGS=--release` holds the sign-off runs to the release bars.

The layouts of releases 1.0 to 1.6 are not built by `make signoff` or CI any more, since the
mended function of release 1.7 is laid out again. Release 1.6's layouts came from the same grade
stages, before the scan view of the lane, and are built at commit 9a9831a (`make_signoff_14`). Their scripts and patches stay in the tree:
release 1.1's lane and top (`make lane`, `make top`), release 1.2's ECO (`flow/eco.mk`,
`flow/top/eco.tcl`), release 1.3's spare stages on those levels (`make spares` with the default
grade), release 1.4's metal-only stage (`flow/metal.mk`, `flow/top/metal*.tcl`) and release
1.5's grade as it was. They run, and `make release-sums-check-1-4` holds releases 1.0 to 1.4 to
their GDS, at commit 4db76de, whose `make signoff` (`make_signoff_13`) rebuilt all of them.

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
| eco/ | release 1.2: the RTL, model and bench patches and the proof of the clip count; `eco/metal/`: release 1.4's patches and proof; `eco/ring_reset/`: release 1.6's RTL and bench patches; `eco/ring_order/`: release 1.7's RTL patch and its bench patch with the synchronizer model; the GDS sums of releases 1.0 to 1.4 |
| constraints/ | SDC of both levels for the functional and the shift mode |
| grades/ | the base grade (`8g5`): clock periods; the 9 GS/s grade (`9g`): clock periods, functional constraints written from the base grade's, lane settings |
| flow/ | layout scripts, one per stage, by level, the grade setting (`flow/grade.mk`), the ECO stage of the top (`flow/top/eco.tcl`, `flow/eco.mk`), the spare stages (`flow/*/spares.tcl`, `flow/spares.mk`) and the metal-only stage (`flow/top/metal*.tcl`, `flow/metal.mk`) |
| tools/ | everything that names the four tools |
| scripts/ | own checks of targets that the sign-off command does not measure, and the scripts behind the run records |
| signoff/ | sign-off configurations, the locked limits and the open items (pending) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review, integration notes and release note |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must fail on |
