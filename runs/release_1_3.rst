Release 1.3: spare cells for metal-only fixes
=============================================

Release 1.3 adds groups of spare cells to both levels, so that the next fix can be made in metal
alone. The function, bench and proof are those of release 1.2. The spares are added by a stage
of their own on each level's final database: release 1.0's routed lane (``flow/lane/spares.tcl``)
and release 1.2's routed ECO top (``flow/top/spares.tcl``), with the procedures they share in
``flow/common/spares.tcl``. Each stage takes the fill out, places the groups on free sites with
every earlier cell locked and unsized, ties their inputs, routes the new nets incrementally,
fills again, extracts and writes the final reports. The plan is the specification's Spare cells,
and its review gave rows W1 to W15 of the design review. This record holds the runs that decided
something, failed ones too, in the order they ran.

Earlier releases rebuild unchanged
----------------------------------

The lane, the top of release 1.1 and the ECO top of release 1.2 were rebuilt from an empty build
folder on a new machine, and their GDS came out as the sums that those releases signed off:
lane 35632f77 (with its abstract 903ffbbc, now recorded in ``eco/release_1_0_lane.sha256``), top
62df71b6 and ECO top 543303ba (now recorded in ``eco/release_1_2_top.sha256``). ``make signoff``
checks all three (``make release-sums-check``).

First trials
------------

``spares_trial_1`` put the lane's 39 groups (7 x 11) at their grid points and let the detailed
placer move the cells to free sites, with every other cell locked. The stage stopped::

    spares: 663 cells added, each within 9.95 um of its group's point
    Error: spares.tcl, 30 a spare stands farther than 2.0 um from its point

The groups of the south and north rows fell inside the lane's two fences (the recovered-clock
band and the partial-sum band), which keep every other cell out, and some groups of the
multiplier array found no room for the 1.35 um flop nearby. Two fixes followed.
``scripts/spare_sites.py`` now reads the start layout and moves each grid point to the nearest
place within 4 um whose window (4.3 um by 8 rows) has twice the group's area free, or its area
if no such place exists. A group whose place lies in a fence joins the fence's cells, so that a
fix inside the recovered-clock domain finds spares there.

``spares_trial_2`` then placed all 39 lane groups within 2.89 um of their places, routed clean
and passed its first whole sign-off but for the record row (``so_lane_spares1``): setup
+27.5 ps and hold +12.6 ps against +27.7 and +12.5, 663 cells added, 100 nets rerouted, power
13.149 mW as before. The top's first trial, a 53 x 23 grid with 320 groups, stopped on a cell
63.6 um from its place. Points moved out of the lanes had landed in the 4.6 um channels between
lanes, which have no rows, and the placer carried their cells into the sum band. A point with no
room within 4 um is now dropped. The spread limit was raised to 4.5 um once the measured
spreads were known (3.1 um in the lane, 4.1 um at the top, that one at a flop beside bank 4).

Review
------

The review of the plan (rows W1 to W15) found that the plan measured reach to grid points, not
to placed spares (W1), and that 14.5% of the lane lay beyond the grid's allowance (W2), among
others. The lane's groups now leave out the 3-input NAND and NOR, which its control logic does
not use, so 46 groups (7 x 13) fit the same utilization. The top's grid became 59 x 25, and
``scripts/spare_reach.py`` measures the reach from every logic cell of the earlier layout to
every cell of its nearest placed group, with probes at the units where a fix is most likely.

``spares_a`` built both stages with these settings: 46 lane groups and 289 top groups. The top's
picture showed groups in the north band's corners and between banks, where the nearest logic is
a pin buffer. ``spares_b`` drops a group that no logic cell lies within 10.5 um of, 34 at the
top, which leaves the reach unchanged.

``spares_b``
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Lane
     - Top
   * - groups and cells
     - 46, 690 (13 gates and 2 tie cells each)
     - 255, 4,335 (15 gates and 2 tie cells each)
   * - grid points kept
     - 46 of 46
     - 255 of 738 (352 in macros, 97 without room, 34 with no logic near)
   * - group moved from its point, largest; cell from its place, largest
     - 3.9 um; 3.1 um
     - 3.9 um; 4.1 um
   * - reach to every kind of the nearest group: median, 99%, largest
     - 7.3, 11.1, 12.3 um
     - 6.4, 10.0, 11.8 um
   * - logic cells within 10.5 um (the 25 ps budget)
     - 96.8%
     - 99.6%
   * - largest detour, at the units probed
     - elastic buffer 24.8 ps, ring node 26.9 ps, deskew 27.8 ps
     - ring node 26.0 ps, sum 22.9 ps, packer 26.4 ps, output FIFO 25.3 ps

From the reach reports (``build/tir_lane_spares/final/reach.txt``)::

    placed_utilization_pct  62.32, with the spares 63.75
    reach_um        median 7.29, 99% 11.07, largest 12.34
    within_10.5_um_pct      96.8

``so_lane_spares2`` and ``so_top_spares1`` were the first whole sign-off runs of the spare levels
with ``--record``. Both gave SIGNOFF PASS, and their figures went into ``runs/signoff.csv``::

    SIGNOFF PASS tir_lane_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tir_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
            note: netlist: frozen.except allows 4335 changes

During ``so_top_spares1`` a make call with another thread count ran the lane's spare stage and
the top's again. Both were stopped, and rebuilt at the recorded thread count: the lane's GDS
and DEF came out with the same sums (d7adec2a, f0912032), and the top's DEF was rewritten with the
sum that the run had read (be57629a). The run's verdict stands on those files.

``make_signoff_10``
-------------------

``make signoff THREADS=8 RUN=make_signoff_10 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 8ba9128 with an empty build folder. It rebuilt the lane, release 1.1's top and release
1.2's ECO top with their recorded sums (``make release-sums-check``), and both spare stages gave
the layouts of ``spares_b`` (spare lane GDS d7adec2a, spare top GDS 63116e69). Both sign-off
runs passed under the release bars, with the record figures of ``so_lane_spares2`` and
``so_top_spares1``::

    SIGNOFF PASS tir_lane_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tir_top_spares: 31 passed; not applicable: antenna, rebuilt, faults

The spare levels' netlists were proved equal to their RTL (``make spares-equiv``), and the
spare cases and release 1.1's case found their differences::

    spare_nand_drives_dsk_seen: the equivalence finds a difference
    spare_nor_drives_acq_valid: the equivalence finds a difference
    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: listed miss, the equivalence failed without finding a difference (...)

The listed miss ended with no answer from the checker (exit code 2), as in ``make_signoff_8``.
Its lines are in the tools notes, Log excerpts.

The hand-off views of both spare levels, with their spare maps, passed their cross-check and
the 11 bad views were rejected; every own check passed on the spare levels
(``runs/own_checks.rst``) and each of the 10 bad inputs failed its check, among them the two
new ones::

    spare_flop_drives_ready: case fails reset_unknown_outputs as expected
    flop_named_spare: case fails scan_unchained_flops as expected

The proof of the clip count and its two bad copies, and the seed sweeps (``reset_lane`` over
24 seeds, ``reset_core`` over 8), passed. The run ended with exit code 0.

CI
--

CI (``.ci/run``, which runs ``make ci`` with an empty ``HOME``) passed on a clean clone of
commit 49b1793, the first commit of release 1.3's documents, in 14 min 52 s (892 s). The lock
and design groups of both spare configurations, which CI now runs, took 15 s and 17 s there
(the design groups' RTL was already built by the steps before them).

Before and after
----------------

Release 1.0's lane and release 1.2's ECO top against their spare levels, from the sign-off runs
(``make_signoff_9`` before, ``make_signoff_10`` after, whose figures equal those of
``so_lane_spares2`` and ``so_top_spares1``) and the own checks of the same runs:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - cells placed
     - 21,566
     - 22,256
     - 32,944
     - 37,279
   * - cell area
     - 3,403.4 um2
     - 3,479.9 um2
     - 5,137.4 um2
     - 5,643.1 um2
   * - utilization, routed (placed, lane)
     - 64.12% (62.32%)
     - 65.54% (63.75%)
     - 70.87%
     - 71.51%
   * - setup, SS
     - +27.7 ps
     - +27.7 ps
     - +33.2 ps
     - +33.1 ps
   * - hold, FF
     - +12.5 ps
     - +12.5 ps
     - +9.7 ps
     - +9.6 ps
   * - flat timing across the levels, functional: setup SS, hold FF
     -
     -
     - +23.0, +12.8 ps
     - +23.0, +12.8 ps
   * - flat timing, shift: setup SS, hold FF
     -
     -
     - +28.1, +0.9 ps
     - +28.0, +0.9 ps
   * - ``core_clk`` insertion and skew, flat
     -
     -
     - 379.2, 64.7 ps
     - 379.3, 64.7 ps
   * - ``lane_rclk`` and ``acq_clk`` insertion and skew
     - 94.1, 2.6 ps
     - 94.1, 2.6 ps
     - 110.2, 57.8 ps
     - 110.2, 57.8 ps
   * - Gray pointers, worst delay and skew
     - 123.6, 12.0 ps
     - 123.6, 12.0 ps
     - 143.4, 22.3 ps
     - 143.4, 22.3 ps
   * - SLVT share
     - 19.0%
     - 18.4%
     - 7.0%
     - 6.2%
   * - static IR drop
     - 0.42%
     - 0.42%
     - 1.26%
     - 1.26%
   * - power, throughput window, TT
     - 13.148 mW
     - 13.150 mW
     - 170.82 mW
     - 170.84 mW
   * - wire length
     - 107,675 um
     - 108,125 um
     - 515,548 um
     - 518,197 um
   * - frozen: added, removed, resized, moved
     -
     - 690, 0, 0, 0
     -
     - 4,335, 0, 0, 0
   * - nets rerouted (new tie nets)
     -
     - 117 (92)
     -
     - 1,082 (510)

The top lost 0.1 ps of setup and 0.1 ps of hold, the flat shift-mode setup (the ring node's
read-data crossing) 0.1 ps and the flat ``core_clk`` insertion grew by 0.1 ps: the router
rerouted 572 nets beside the new tie nets, and the extraction of the changed wiring moved those
paths by that much. No limit or goal comes near it. The SLVT share falls because the spares are
RVT. The power rises by the spares' leakage (about 1.5 nW a group) and by the
rerouted wires' capacitance.

Not checked
-----------

- Crosstalk delay, as in releases 1.1 and 1.2.
- No fix was made through the spares, so the claiming rules of the specification rest on the
  review's cases and on release 1.2's ECO, not on a run.
- 3.2% of the lane's logic cells and 0.4% of the top's have no complete group within the 25 ps
  budget; their largest detours are 29.7 ps and 28.4 ps.
