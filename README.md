# Caspian-TIR

Caspian-TIR is the time-interleave reconstruction engine of an oscilloscope acquisition ASIC.
It takes the eight converter lanes of one input, each 12-bit at 1.0625 GS/s on its own
recovered clock, moves them into the core clock, aligns them on their multiframe markers,
subtracts each lane's offset and runs each through an 8-phase polyphase filter whose
coefficients hold the remix. The eight partial sums of every output phase are added so that
the mixing images cancel, and the 8.5 GS/s result leaves as 128-bit words to acquisition
memory. It is built in ASAP7 at 1.0625 GHz as eight hardened lane partitions (`tir_lane`) under
a top (`tir_top`) with eight coefficient banks and a two-clock output FIFO.

Release 1.4 changes one rule of the output clip indication: a clipped word sets `STATUS.7` and
counts in `CLIP_COUNT` only while `CONTROL.run` is set. The change is made in metal alone on
release 1.3's routed top, through one of its spare cells (an AO22 used as an OR beside the
flag's gate and the run register), with every cell and fill cell in its place and the wiring of
V6 and above unchanged (masks V1 to V5 and M2 to M6 change, and M1 at the V1 vias on cell
pins). Release 1.3 added 46 groups of spare cells to each lane and 255 to the top for such
fixes, and release 1.2 added the clip indication as a functional ECO on the routed top of
release 1.1. Every earlier release stays buildable unchanged.

![Routed top: eight lanes along the south edge, sum band above them, banks and FIFO in the north band, spare cells in green](doc/images/tir_top_spares.png)

The picture was drawn from release 1.3's spare top. The same script gives the same image of
the metal top, byte for byte, since no cell moved; the fix's neighbourhood is drawn in
[doc/images/tir_top_metal_fix.png](doc/images/tir_top_metal_fix.png).

## Targets and results

Release 1.4 is commit ac3af9e, whose files `make signoff` built from a clean clone with an
empty build folder and signed off in the run `make_signoff_11`, with both sign-off runs held to
the release bars. The run rebuilt the lane, release 1.1's top, release 1.2's ECO top and release
1.3's spare levels and held each to the GDS that its release signed off, ran the metal-only stage
on the spare top, and signed off the spare lane (`tir_lane_spares`) and the metal top
(`tir_top_metal`), which reads the spare lane's views and GDS. Every figure below comes from
`make_signoff_11`, recorded in [runs/runs.csv](runs/runs.csv),
[runs/release_1_4.rst](runs/release_1_4.rst) (the metal runs and the before-and-after table) and
[runs/own_checks.rst](runs/own_checks.rst). Power is taken over the workload's throughput
window. Memory timing views are typical only, so every figure that rests on them is an
estimate. Releases 1.3 (commit 8ba9128), 1.2 (commit 8fd2d4a), 1.1 (commit 995d8c8) and 1.0
(commit fdc26e6) are described in [doc/release.rst](doc/release.rst).

| Target | Specification | Measured |
|---|---|---|
| core_clk setup, lane (SS, 5% OCV, 30 ps) | at least 0 | +27.7 ps (sign-off); TNS 0 |
| hold, lane (SS and FF) | at least 0 | +12.5 ps (sign-off) |
| setup, top | at least 0 | +33.1 ps (sign-off); TNS 0 |
| hold, top (SS and FF, both modes) | at least 0 | +9.6 ps (FF, shift mode); +31.5 ps at SS |
| the fix's paths into the clip register (flag leg, run leg) | at least 0 | setup at SS +284.7 and +396.8 ps; hold at FF +165.3 and +159.3 ps |
| flat timing across top and lanes, functional (setup SS, hold FF) | at least 0 | +23.0 ps, +12.8 ps |
| flat timing, shift | at least 0 | +28.0 ps (the ring node's 470 ps read-data crossing), +0.8 ps (+0.9 ps in release 1.3; see the run record) |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 379.3 ps, 64.7 ps |
| lane_rclk insertion and skew | 350 ps, 80 ps | 94.1 ps, 2.6 ps |
| acq_clk insertion and skew | 350 ps, 80 ps | 110.2 ps, 57.8 ps |
| Gray pointer delay and bit-to-bit skew, SS and FF | 470 ps, 120 ps | 143.4 ps, 22.3 ps (worst, top read pointer at SS) |
| latency, deskewed sample to summed output | at most 11 cycles | 8 cycles |
| throughput | 8 samples a core cycle | 8.000 (bench workload and drift runs) |
| lane outline and utilization | 62%, about 1:2.2 | 50.652 x 109.080 um (2.15); 62.3% placed, 63.75% with the spares counted; 65.5% routed |
| die area (locked goals) | lane 5,526 um2, top 79,794 um2 | 5,525.1 um2; 79,793.0 um2 (439.776 x 181.440 um) |
| cells (locked ceilings) | lane 38,000, top 43,000 | 22,256 and 37,279 placed, spares included (19,535 and 22,553 synthesized) |
| metal-only goals (top) | no cell added, removed, resized or moved; nets rerouted at most 13 (plan) | 0, 0, 0, 0; 7 nets rerouted; V6 to M9, base layers, placement, clock tree and pins unchanged |
| top channels | at most 10 um | 4.6 um |
| SLVT share | at most 32% | lane 18.4%, top 6.2%, whole die 16.3% |
| static IR drop, at the throughput window's power | lane 1.0%, top 2.0% | lane 0.42%, top 1.26% (lanes at their own power) |
| power, throughput window, TT | not a target | lane 13.15 mW; whole block 170.8 mW with the assumed memory power |
| routing layers | lane M1 to M6, top M1 to M7 | met; supply pins on M6 and M7; the fix's wiring on M2 to M5 |
| coverage, mutants (metal top configuration, release 1.4's bench) | 90% lines and branches; 85% and 70% mutants | 99.5% and 99.1%; 29 of 30 and 19 of 20 |
| coverage, mutants (spare lane configuration) | 90% lines and branches; 85% and 70% mutants | 100% and 99.5%; 28 of 30 and 15 of 20 by the top-level bench, which the release bars count (with the lane bench: 100%, 100%, 30 and 19) |

## Status

The RTL was frozen at commit 9e353ec (`TAPS` = 3) and changed after freeze to fix rows T4, T5,
T7 and T8 of the design review; those were reviewed again (rows U1 to U16). Release 1.1
changed the top alone (rows U17 to U20). Release 1.2 added the output clip indication as an
ECO, whose RTL, model and bench changes are the patches in `eco/` (rows V1 to V7). Release 1.3
added the spares (rows W1 to W15). Release 1.4's RTL, model and bench changes are the patches in
`eco/metal/`, made by the stage `flow/top/metal.tcl` and its sessions; the plan is the
specification's Metal-only fix of release 1.4, which reviewers who had no part in it worked
cases through (rows X1 and onward).

- tir_top_metal, the top with the clip gate in metal: signed off. `make_signoff_11` gave
  SIGNOFF PASS under the release bars (31 checks passed; antenna, rebuilt and faults had nothing
  to judge), with its `[frozen]` check against release
  1.3's final spare top: ports, placement, base layers, clock tree, pins, pin order, outline and
  the layers V6, M7, V7, M8, V8 and M9 unchanged, no cell added, removed, resized or moved, and
  7 nets rerouted. Its netlist is proved equal to the synthesis of release 1.4's RTL by the
  sign-off and by the project's own equivalence run, and two bad fixes are shown different.
- tir_lane_spares, the lane with its spares: signed off again in the same run (29 checks passed;
  macros, antenna, rebuilt, levels and faults had nothing to judge), with release 1.3's figures.
- The lane of release 1.0, the top of release 1.1, the ECO top of release 1.2 and release 1.3's
  spare lane and top were rebuilt in the same run with their recorded GDS (sha256 35632f77,
  62df71b6, 543303ba, d7adec2a, 63116e69) and are not signed off again. Release 1.3's spare top
  was signed off in `make_signoff_10` (31 checks passed, and 29 for the spare lane).
- Own checks on the spare lane and the metal top and their bad-input cases, the hand-off
  cross-check and its bad-view cases, the clip proofs of release 1.2 (its RTL) and of release 1.4
  (the gated count, with six bad copies), and the seed sweeps on release 1.4's bench
  (`reset_lane` over 24 seeds, `reset_core` over 8): all pass in the same run
  ([runs/own_checks.rst](runs/own_checks.rst)).
- Hand-off (`make handoff`): the spare lane's and the metal top's GDS, LEF, Liberty at SS, TT and
  FF, netlist, SPEF, the SDC of both modes and the spare maps, checked against each other, with
  a generated manifest ([runs/handoff_manifest.txt](runs/handoff_manifest.txt)). The top's map
  marks the claimed spare ([runs/tir_top_metal.spares.tsv](runs/tir_top_metal.spares.tsv)).
- Open items in [signoff/pending](signoff/pending): one listed miss of the project's own tests,
  kept from release 1.2. The equivalence case that inverts phase 0's clip flag ended with no
  answer in `make_signoff_8` and `make_signoff_10`, rejecting the netlist without showing the
  difference, and found it in `make_signoff_9` and on the metal top in development; the
  checker's search is not repeatable there.
- Not tested: `CLIP_COUNT` at 2^32-1 with `CONTROL.run` toggling in the bench, which cannot
  preload the count; the proof of release 1.4 covers saturation with the gate.
- The spares' reach: 3.2% of the lane's logic cells and 0.4% of the top's have no complete group
  within 10.5 um, and at the routed top's extracted wire capacitance a detour to the edge of that
  reach costs about 31 ps rather than the 25 ps budget (row X1), so each fix is timed from its
  extracted layout.
- Mutants that survive release 1.4's bench: top 9 (a one-cycle valid pulse inside lane 0 after a
  core reset, which the run gate now also masks) and top 95 (equivalent). The lane's survivor
  104 stands as in release 1.1.
- Not analyzed: crosstalk delay. The sign-off times setup and hold without it, and the router
  does not buffer against it; the margins above are the only allowance. The kit has no antenna
  rules, so the fix's new wires are not checked for antennas.
- Known weaknesses: a core reset that comes after a command was answered ok clears what it
  did, and a host sees it only in in-reset answers or `STATUS.6` (U2); that a bank write ran
  exactly once cannot be seen through the ring; hold in shift mode at FF is thin flat across
  the levels (0.8 ps); the top's six core_clk scan chains hold 1,052 to 1,078 flops
  against the plan's "about 1,000"; `CLIP_COUNT` stops at 2^32-1 after about 4 s of clipping
  (V1); the memories' power is their typical view plus the specification's assumption, so both
  count. The failure of T7 recorded at freeze (`+seed=4`) was not seen again on the frozen
  buffer, so its fix rests on reasoning, on the new runs and on row U16.

## Building and testing

The test command, which CI runs, is

    make ci

It took 14 min 20 s on a clean clone of commit ed8218e. It runs the sign-off command's lock,
design, bench, coverage and mutant groups on the lane and on the metal top (the patched sources
of release 1.4), its lock, design and bench groups on release 1.1's top, and its lock and design
groups on both spare configurations; the lane's flow through global placement with the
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
`reset_core` over 8 (`SWEEP_BENCH` selects the bench). `make signoff` rebuilds all of it from a
clean checkout and runs the sign-off command on the spare lane and the metal top, with the
scripts above; `SIGNOFF_ARGS=--release` holds the sign-off runs to the release bars. It does not
run the sign-off of release 1.0's lane, release 1.1's top, release 1.2's ECO top or release
1.3's spare top again, since their GDS equal the ones signed off.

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
| flow/ | layout scripts, one per stage, by level, the ECO stage of the top (`flow/top/eco.tcl`, `flow/eco.mk`), the spare stages (`flow/*/spares.tcl`, `flow/spares.mk`) and the metal-only stage (`flow/top/metal*.tcl`, `flow/metal.mk`) |
| tools/ | everything that names the four tools |
| scripts/ | own checks of targets that the sign-off command does not measure, and the scripts behind the run records |
| signoff/ | sign-off configurations, the locked limits and the open items (pending) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review, integration notes and release note |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must fail on |
