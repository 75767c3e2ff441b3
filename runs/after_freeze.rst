Changes after RTL freeze
========================

The first full pass signed both levels off (``make_signoff_3``, commit 8fcc649). Four listed
misses in the design's own behaviour (rows T4, T5, T7 and T8 of the design review) were then
fixed in the RTL, and both levels were built and signed off again. This record gives the
runs that decided something, the causes and fixes, and the figures before and after.

RTL changes
-----------

- T8. The ring node's hold request cannot rise again until the echo of the last one has
  gone, so a core reset that came back within a few cycles of its release was not seen on
  the ring side for about 40 ns, and the node answered busy. The core side's pending reset
  is now synchronized into ``ring_clk`` on its own and holds the node in reset.
- T5 and T4. A core-side write is answered busy and carried to the core, and the same write
  sent again is answered ok once the core has carried it out. Held results expire 255 ring
  cycles after their transfer. The review of these rules (rows U1 to U15) found that a
  repeat after a core reset could carry a bank command with the cleared window registers, so
  a core reset that meets an unanswered core-side write marks the node, and the next
  core-side write after the replay is answered in reset.
- T7. Each entry of the elastic buffer carries the write pointer's lap bit, checked as the
  entry is read and one cycle later, and entries leave two cycles after their read. The first
  bench runs showed that the output stage also dropped the later sample of the last good
  entry when a restart began, which the specification does not allow (8 of 24 seeds of
  ``reset_lane`` failed with ``group at sample index 16839116 missing, but only groups that
  reach sample index 16839120 may be lost``). The stage no longer looks at the restart; all
  24 seeds then passed.

Outline and utilization
-----------------------

The fixes added about 2% of cell area to the lane (18,905 to 19,535 cells synthesized). The
floorplan sized the core from the cell area, so the first development run (``lane_dev_1``)
grew the die to 5,633 um2, over the locked goal of 5,526. With the die frozen at 50.652 x
109.080 um and the old core, placement reached 64.04% (``lane_dev_2``), over the check's
62 +- 2%, and dropping one output stage of the buffer did not help, since synthesis then gave
more area (64.54%, ``lane_dev_3``). The core was widened inside the frozen die instead, to
49.572 x 108.000 um with 0.54 um margins (``lane_dev_4``): 62.26% at placement, and global
routing without overflow (the tightest gcell at 93% of what detailed routing can fill). The
top over that lane came back to its frozen outline of 470.016 x 194.400 um (``top_dev_2``),
with 6 tracks over on 6 gcell edges after global routing and 76.5 ps of setup slack there,
and both layouts went on to detailed routing.

First sign-off of the changed design
------------------------------------

``make signoff`` ran on a clean clone of commit 83f0ec8 with every stage rebuilt
(``make_signoff_4``, 67 minutes). Every check of the sign-off command passed but two:

- ``record``, since the main figures had moved with the changes (lane: bench cycles 20,837
  to 48,350, synthesized cells 18,905 to 19,535, core area 5,184.8 to 5,353.8 um2, power
  10.55 to 8.79 mW; top: bench cycles, excepted endpoints 496 to 508, power 171.9 to
  154.2 mW, setup slack 74.7 to 99.4 ps). The new figures were recorded with ``--record``
  and committed in ``runs/signoff.csv``.
- ``levels`` at the top, which follows from the lane's FAIL.

``make top-equiv-cases`` failed as well: its bad-netlist case turned the gate in front of a
carry register from an inverter into a buffer, and synthesis now leaves a majority gate there
(``the register's driver is MAJx2_ASAP7_75t_SL, neither an inverter nor a buffer``). The case
now inserts an inverter at that register's D pin, and the equivalence finds the difference.
The own checks, the hand-off cross-checks and the seed sweeps all passed.

The bench grew between that run and the next with checks for the mutants that survived the
new RTL (listed in the design review), which changed the bench's cycle count again.

Signed-off run
--------------

``make signoff THREADS=8 RUN=make_signoff_5 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit fdc26e6, with the build folder of ``make_signoff_4``. The layout stages were up to date
(their inputs' content had not changed) and did not run; the equivalences, both sign-off
runs, the hand-off, the own checks and the seed sweeps ran, in 54 minutes, and the target
passed. Both sign-off runs were held to the release bars. Last lines::

    figures: bench_samples_per_cycle=8 bench_cycles=48350 synth_cells=19535 die_area_um2=5525.1
    core_area_um2=5353.8 cell_area_um2=3403.4 wire_length_um=1.0767e+05 power_mw=8.7904
    period_ns=0.94118 setup_slack_ns=0.027665 hold_slack_ns=0.012538 timed_endpoints=15930 ...
    SIGNOFF PASS tir_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    figures: bench_samples_per_cycle=8 bench_cycles=48350 synth_cells=21574 die_area_um2=91371
    core_area_um2=90024 cell_area_um2=5679.6 wire_length_um=5.1411e+05 power_mw=154.18
    period_ns=0.94118 setup_slack_ns=0.099361 hold_slack_ns=0.002474 timed_endpoints=33000 ...
    SIGNOFF PASS tir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The GDS files have sha256 35632f77 (lane) and ffd49f27 (top), the same as in
``make_signoff_4``; the top's stream no longer writes time stamps, so its checksum now repeats
as well. The own checks are in *Own checks on the routed databases*, the acceptance results in
*Acceptance runs of release 1.0*, and the hand-off manifest of this run in
``runs/handoff_manifest.txt``. The manifest finds two paths that differ from the commit: the
layout pictures, which the run drew again from the final databases and which are committed
after it.

At the release bars the lane's mutants count the top-level bench alone: 28 of 30 and 15 of 20
(survivors 14, 19, 98, 104, 105, 107 and 108, which the lane bench catches, all but 104). CI
on the same design files, which counts the lane bench, gave 30 of 30 and 19 of 20. The top's
mutants were 29 of 30 and 19 of 20 (survivors 10 and 95). The design review gives the answer
to each survivor.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_3`` (8fcc649)
     - ``make_signoff_5`` (fdc26e6)
   * - lane cells, synthesized and placed
     - 18,905 and 20,912
     - 19,535 and 21,566
   * - top cells, synthesized and placed
     - 21,390 and 39,912
     - 21,574 and 39,599
   * - lane setup and hold WNS (sign-off)
     - +35.8 ps, +11.1 ps
     - +27.7 ps, +12.5 ps
   * - top setup and hold WNS (sign-off)
     - +74.7 ps, +10.9 ps
     - +99.4 ps, +2.5 ps (shift at FF; +10.2 ps functional)
   * - flat timing, functional setup and hold
     - +30.4 ps, +11.1 ps
     - +23.0 ps, +5.0 ps
   * - flat timing, shift setup and hold
     - +120.5 ps, +12.8 ps
     - +102.3 ps, +5.4 ps
   * - lane utilization, placed (own check) and routed (sign-off)
     - 63.0% and 64.5% of a 48.492 x 106.920 um core
     - 62.3% and 64.1% of a 49.572 x 108.000 um core
   * - core_clk insertion and skew, flat at SS
     - 408.4 ps, 49.0 ps
     - 375.1 ps, 54.1 ps
   * - static IR drop, lane and top
     - 0.44%, 0.88%
     - 0.33%, 0.88%
   * - power at TT, lane and whole block
     - 10.54 mW, 171.9 mW
     - 8.79 mW, 154.2 mW

The power figures fell because the bench's ``workload`` run, whose activity they use, now
loads the banks one request at a time, so a longer stretch of it is the quiet power-up.

What was not checked
--------------------

- That a bank write ran exactly once after the reset cases of T5: a second identical write
  leaves the same word, so the ring cannot show it.
- The DRC of the sign-off command checks the windows it draws, not the whole die (36 of the
  lane's 55 and 188 of the top's 940). On the release build, ``--only drc --seed 2`` on both
  levels and ``--seed 3`` on the top drew other windows and passed (``drc_seed_2_r1``,
  ``drc_seed_3_r1``); windows that no seed drew were not checked.
- Flat timing with the memories' real timing views: they are typical only, so paths into and
  out of them are estimates.
