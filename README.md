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

Figures come from `make signoff` on clean clones, recorded in [runs/runs.csv](runs/runs.csv)
and [runs/make_signoff.rst](runs/make_signoff.rst): `make_signoff_3` on commit 8fcc649 rebuilt
every stage of both levels, proved both netlists equal to the RTL, ran the sign-off command on
each level and the own checks ([runs/own_checks.rst](runs/own_checks.rst)), and passed. The
earlier runs `make_signoff_1` (fc6841a) and `make_signoff_2` (eb5f6e5) gave the same figures;
the lane's mutant counts below changed at the second. Memory timing views are typical only, so
every figure that rests on them is an estimate.

| Target | Specification | Measured |
|---|---|---|
| core_clk setup, lane (SS, 5% OCV, 30 ps) | at least 0 | +35.8 ps (sign-off); TNS 0 |
| hold, lane (SS and FF) | at least 0 | +11.1 ps (sign-off) |
| core_clk setup, top | at least 0 | +74.7 ps (sign-off); TNS 0 |
| hold, top | at least 0 | +10.9 ps (sign-off) |
| flat timing across top and lanes, functional (setup SS, hold FF) | at least 0 | +30.4 ps, +11.1 ps |
| flat timing, shift | at least 0 | +120.5 ps, +12.8 ps |
| core_clk insertion and skew, flat | 595 ps, 100 ps | 408.4 ps, 49.0 ps |
| lane_rclk insertion and skew | 350 ps, 80 ps | 94.0 ps, 2.1 ps |
| acq_clk insertion and skew | 350 ps, 80 ps | 111.8 ps, 59.8 ps |
| Gray pointer delay and bit-to-bit skew, SS and FF | 470 ps, 120 ps | 143.3 ps, 32.2 ps (worst, top read pointer at SS) |
| latency, deskewed sample to summed output | at most 11 cycles | 8 cycles |
| throughput | 8 samples a core cycle | 8.000 (bench workload) |
| lane utilization and outline | 62%, about 1:2.2 | 62.4% placed, 64.5% routed; 50.652 x 109.080 um (2.15) |
| top channels | at most 10 um | 9.0 um |
| SLVT share | at most 32% | lane 20.4%, top 8.3%, whole die 18.1% |
| static IR drop | lane 1.0%, top 2.0% | lane 0.44%, top 0.88% (lanes at their own routed power) |
| routing layers | lane M1 to M6, top M1 to M7 | met; supply pins on M6 and M7 |
| coverage, mutants (top configuration) | 90% lines and branches; 85% and 70% mutants | 99.4% and 99.0%; 29 of 30 and 19 of 20 |
| coverage, mutants (lane configuration) | 90% lines and branches; 85% and 70% mutants | 100% and 99.4%; 28 of 30 and 19 of 20 |

## Status

The RTL is frozen at commit 9e353ec (`TAPS` = 3). At freeze the lane is 50.652 x 109.080 um
(5,525 um2, height over width 2.15), sized for 62% at placement, and the top is
470.016 x 194.400 um (91,371 um2) with 9.0 um channels.

- tir_lane: signed off. The sign-off runs of `make_signoff_1` to `make_signoff_3` gave
  SIGNOFF PASS (27 checks
  passed, the rest had nothing to judge), on a GDS identical to that of the earlier passing
  run `tir_lane_signoff_5`.
- tir_top: signed off. The same three runs gave SIGNOFF PASS (30 checks passed; frozen,
  antenna, rebuilt and faults had nothing to judge). The `rtl` check cannot pair the sum unit's
  eight stored carries (`u_sum.partial_carry`) on the whole top, though it passes the sum unit
  alone; those eight are listed as not paired, the check then proves every output register
  they feed, and the equivalence of the top's final netlist with the RTL (`make top-equiv`)
  passes beside it, with a bad-netlist test that it fails. The findings are in
  [runs/make_signoff.rst](runs/make_signoff.rst).
- Both levels also pass the sign-off command's release bars (`--release`, run `release_1`) on
  the same build. Its DRC checks windows that it draws (188 of the top's 940, 36 of the lane's
  55); other seeds' windows passed too, and windows that no seed drew were not checked.
- Mutants that the bench does not catch: 24, 26 and 107 of the lane's draw (a deskew count
  branch that the top never reaches, a restart after underflow whose dropped words and timing
  the documents leave open, and a ready flag raised early inside a replay that no port shows)
  and 10 and 91 of the top's (a one-cycle valid pulse after reset that the top ignores, and a
  frame counter bit that differs only for multiframe lengths the documents rule out). Each
  was examined and no check that the documents justify was found.
- Own checks: all pass on the final databases ([runs/own_checks.rst](runs/own_checks.rst)).
- Hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
  both modes for each level. The top's Liberty views were added after `make_signoff_1` and
  were written from its final database.
- Open items stand in [signoff/pending](signoff/pending), each with its figure and cause: the
  locked planned sizes of both levels are twice the specification's.
- Known weaknesses: a recovered clock at twice its rate can let one overwritten sample pair out
  of the elastic buffer before the overflow flag; a host that leaves a busy read unanswered
  later reads the held value; a core reset released for 2 or more cycles and asserted again
  draws busy answers from lane 0 where the interface promises in reset (rows T7, T4 and T8 of
  the design review). T7 and T8 are listed misses that the bench shows on request:
  `+test=reset_lane +seed=4` and `+test=reset_core +core_release=5` fail, while the sign-off
  bench runs them at their defaults. The top's six core_clk scan
  chains hold about 1,043 flops each, a little over the plan's "about 1,000". The top ends
  at 39,930 cells (the 18 macros among them, its 5,498 taps and fill apart) against the plan's
  about 16,000: synthesis gives 21,390 with
  every register kept, and repair at global routing adds about 8,900 buffers on nets into and
  over the lanes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant groups on both levels,
the lane's flow through global placement with the floorplan and scan check and the
equivalence of that netlist with the RTL, the bad-input cases of the flow's own checks, and the
sign-off command's early checks on both levels.

`make lane` and `make top` build each level to GDS, `make handoff` collects the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff/`, `make checks` runs the project's
own checks on the routed databases, `make lane-equiv` and `make top-equiv` prove each level's
netlist equal to the RTL, and `make signoff` rebuilds both levels from a clean checkout, runs
both equivalences, the sign-off command on each level and the own checks (35 to 55 minutes
with 8 threads when every stage is rebuilt).

Tools needed: the sign-off command `signoff`, which judges the design and is the project's
sign-off (only its SIGNOFF PASS counts as signed off); synthesis, place and route, simulation
and equivalence tools, named with their versions and the step each runs in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and the GDS merge;
Verilator.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the memories' simulation models |
| tb/ | reference model and the self-checking top-level testbench |
| constraints/ | SDC of both levels for the functional and the shift mode |
| flow/ | layout scripts, one per stage, by level |
| tools/ | everything that names the four tools |
| scripts/ | own checks of targets that the sign-off command does not measure |
| signoff/ | sign-off configurations, the locked limits and the open items (pending) |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the own checks must fail on |
