Release 1.5: the 9 GS/s grade
=============================

Release 1.5 adds a faster speed grade of the engine. Every fast clock is 18/17 of the base
grade's: ``core_clk`` 1.125 GHz (0.888889 ns), each ``lane_rclk`` 562.5 MHz and ``acq_clk``
900 MHz, with ``ring_clk`` and every clock in shift mode at 100 MHz. The function is release
1.4's, built through the whole flow from the RTL with the grade's constraints. The plan is the
specification's The 9 GS/s grade, whose review gave rows Y1 to Y18 of the design review. This
record holds the runs that decided something, failed ones too, in the order they ran.

The build
---------

``make GRADE=9g`` runs the base grade's stage scripts into ``build/9g``: the lane from the
RTL, its spare stage, its views, the top from the RTL on the spare lane's views, and the top's
spare stage (``flow/grade.mk``). The sources are release 1.4's (the RTL and bench with the
patches of ``eco/`` and ``eco/metal/``), copied and patched in ``build/9g/src``. The grade's
functional constraints are written by ``scripts/grade_sdc.py`` from the base grade's files with
the periods of ``grades/9g/grade.txt`` and committed in ``grades/9g/constraints``; ``make
grade-sdc-check`` fails when they differ from what the script writes. It was seen to fail with
one period edited in the committed lane file, and the script stops on a clock that the grade
does not name (a base file with ``ring_clk`` renamed). The shift-mode constraints are the base
grade's.

The base grade's stamps and layouts do not change: the grade's settings hook in
``flow/lane/settings.tcl`` follows the fill section so that no stage's stamp of the base grade
reads it (a first version with a blank line before it changed the lane's final stamp, which was
seen and put back before any base layout was rebuilt).

Pin compatibility
-----------------

The grade's spare lane's abstract passes the build's byte-for-byte comparison with release 1.0's
(``eco/release_1_0_lane.sha256``). The grade's top abstract holds the same lines as release
1.4's metal top's, in another order of its pin entries (the supply pins come later; compared
sorted, line by line), and the 18 macros (eight lanes, eight banks, two FIFO memories) stand at
the same places and orientations in both final DEFs. These comparisons were run on the working
build, whose GDS equal the release run's.

Budget by path class
--------------------

``make class-budget`` writes each class's worst setup slack at SS from the routed levels with the
flow's extraction. ``grade_base`` is the run on release 1.4's spare lane and metal top, with the
slack each class would keep at the grade's periods if no path changed; the last column is the
grade's own spare levels after ``grade_b``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 15 15 16

   * - Class (level)
     - Release 1.4 at 0.941 ns (ps)
     - Unchanged at 0.889 ns (ps)
     - The grade at 0.889 ns (ps)
     - Worst endpoint in the grade
   * - lane multipliers and tap adders (lane)
     - 22.0
     - -30.3
     - 24.5
     - ``u_fir.g_phase[1].g_tap[0].partial_low[19]``
   * - deskew and offset (lane)
     - 59.3
     - 7.0
     - 48.1
     - ``u_deskew.frame_left[12]``
   * - lane outputs to the top (lane)
     - 103.2
     - 50.9
     - 68.7
     - ``ps_data[55]``
   * - ring node (lane)
     - 113.6
     - 61.3
     - 111.9
     - ``u_ring.u_node.core_data[29]``
   * - lane inputs from the top (lane)
     - 119.3
     - 67.0
     - 63.5
     - ``coef_wr_data_pin[9]``
   * - crossings, bounded at 470 ps (lane)
     - 102.4
     - 102.4
     - 87.8
     - ``u_ebuf.lap_again``
   * - elastic-buffer read side (lane)
     - 252.2
     - 199.9
     - 123.7
     - ``u_ebuf.read_entry[22]``
   * - other lane registers (lane)
     - 552.6
     - 500.3
     - 555.2
     - ``lane_ready``
   * - receive and elastic-buffer write side (lane_rclk) (lane)
     - 889.5
     - 784.9
     - 785.6
     - ``u_rx.word[8]``
   * - estimator (top)
     - 26.8
     - -25.5
     - 48.2
     - ``u_estimator.phase_high[14]``
   * - update unit (top)
     - 34.7
     - -17.6
     - 45.7
     - ``u_coef_update.product_high[0][22]``
   * - eight-way sums and rounding (top)
     - 37.3
     - -15.0
     - 60.1
     - ``u_sum.half_west[0][20]``
   * - ring node (top)
     - 75.8
     - 23.5
     - 73.2
     - ``u_ring.u_node.core_data[29]``
   * - crossings, bounded at 470 ps (top)
     - 28.0
     - 28.0
     - 81.5
     - ``u_ring.u_node.core_data[17]``
   * - alignment (top)
     - 95.0
     - 42.7
     - 140.7
     - ``u_align.state[0]``
   * - top to partition inputs (top)
     - 113.1
     - 60.8
     - 135.4
     - ``u_lane_7/coef_wr_data[3]``
   * - packer and FIFO write side (top)
     - 175.2
     - 122.9
     - 140.6
     - ``u_ofifo.free[7]``
   * - other top registers (top)
     - 246.8
     - 194.5
     - 368.3
     - ``lane_core_rst[7]``
   * - acquisition stage (acq_clk) (top)
     - 261.3
     - 195.9
     - 177.6
     - ``u_ofifo.acq_data[15]``
   * - partition outputs to the top (top)
     - 280.1
     - 227.8
     - 293.4
     - ``u_estimator.sample_in[5]``

Every class of the grade is positive at 0.889 ns. The classes that lacked time gained the most:
synthesis mapped their adders and multipliers for the shorter clock, and the repair sized them
and took faster thresholds. The lane's inputs from the top and its crossings lost a little,
and still keep 63.5 and 87.8 ps.

First measurement
-----------------

``grade_a`` synthesized release 1.4's function with the grade's constraints and placed it on the
released floorplan, scan flops, clock gates, derates and uncertainty in. The lane read -36.2 ps
at detailed placement with ideal clocks, +30.0 ps after the clock tree and its repair, +17.8 ps
at global route and +22.6 ps in the final stage, with 18.4% SLVT. The top, on that lane's views,
read +53.1 ps at detailed placement, +32.7 ps after the tree, +28.6 ps at global route and
+53.2 ps final, with hold 10.8 ps at FF and 7.1% SLVT. No class needed more than synthesis at the
grade's clock and the flow's own repair.

But the lane came out 10.5 um2 larger from synthesis and 18.5 um2 larger after placement than
the base grade's, and its spares reach report gave::

    placed_utilization_pct	62.66, with the spares 64.09

against the tolerance of 62 +/- 2 points, with the spares counted as in release 1.3 (row Y9).
The outline is fixed by pin compatibility, and fewer spare groups would change the Spare cells
plan. Synthesis at high effort maps the lane both smaller and faster than at medium effort
(2,919.5 um2 and -44.5 ps by synthesis' own estimate, against 2,944.5 um2 and -53.3 ps), so the
grade's lane settings (``grades/9g/lane.tcl``) set it. ``grade_b`` then gave::

    placed_utilization_pct	62.21, with the spares 63.64

and +24.6 ps in the lane's final stage, with 21.2% SLVT. The top was built again on grade_b's
lane views (+45.3 ps, hold 12.6 ps at FF in both modes). The top's spare stage placed 253 of the
grid's 255 groups.

Sign-off runs of the grade
--------------------------

``so_lane_a`` was stopped when ``grade_b`` replaced the layout that it read. ``so_lane_b``
passed 26 checks and failed the DRC and LVS groups with every wire and cell missing from the
GDS: it had started while make was still streaming grade_b's spare lane and read grade_a's GDS.
Its other figures stand (setup +29.1 ps, hold +11.2 ps, 14.06 mW), and the LVS and DRC groups
passed on the restreamed GDS (``so_lane_b_lvs``). The top's ``so_top_b`` passed 29 checks and
failed only ``levels``, which read the lane's failed report, and ``record``, which needs a row of
``runs/signoff.csv``. ``so_lane_c`` and ``so_top_c``, run with ``--record`` one after the other, gave
SIGNOFF PASS (28 and 30 checks passed) and wrote the grade's rows of ``runs/signoff.csv``.

Before the release run the grade's own checks and their bad inputs, the hand-off's bad views,
both final netlists' equivalence with the grade's RTL and the five bad netlists (two spare
cases, the sum case and both clip cases of release 1.2) were run on the same layouts in the
working build; all passed, and every bad input was rejected.

Sign-off of release 1.5
-----------------------

The first release run, ``make_signoff_12`` on a clean clone of commit 16e8f7b, passed every step
but one. Both sign-off runs gave SIGNOFF PASS under the release bars, and the own checks, their
cases, the proofs and the sweeps passed, but the hand-off's bad-view cases stopped::

    sed: can't read build/signoff/tir_lane_spares/report.json: No such file or directory

The case that drops the LVS verdict from a sign-off report edited the spare lane's report of
release 1.3 and 1.4, which a release 1.5 run no longer writes; the working build still held an
old one, so the case had passed there. The case now edits the report of the views' own lane
configuration (``tir_lane_9g`` in the grade), and the run was made again.

``make signoff THREADS=8 RUN=make_signoff_13 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 4db76de with an empty build folder, from 23:37 to 00:45 UTC (68 minutes). It rebuilt releases 1.0 to
1.4 and held each to its GDS::

    build/tir_lane/views/tir_lane.lef: OK
    build/tir_lane/final/tir_lane.gds: OK
    build/tir_top/final/tir_top.gds: OK
    build/tir_top_eco/final/tir_top.gds: OK
    build/tir_lane_spares/final/tir_lane.gds: OK
    build/tir_top_spares/final/tir_top.gds: OK
    build/tir_top_metal/final/tir_top.gds: OK

and built the grade, whose spare lane's GDS is 6c2cd7de and spare top's b15a28ea, equal to
the working build's on which the runs above and the DRC draws below ran. The sign-off runs::

    figures: bench_samples_per_cycle=8 bench_cycles=53990 synth_cells=19522 die_area_um2=5525.1 core_area_um2=5353.8 cell_area_um2=3473.9 wire_length_um=1.0918e+05 power_mw=14.057 period_ns=0.88889 setup_slack_ns=0.02913 hold_slack_ns=0.011187 timed_endpoints=15930 exceptions=24 excepted_endpoints=470 max_delays_ns=1.47
    SIGNOFF PASS tir_lane_9g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: bench_samples_per_cycle=8 bench_cycles=53990 synth_cells=22830 die_area_um2=79793 core_area_um2=78533 cell_area_um2=5647 wire_length_um=4.9393e+05 power_mw=182.31 period_ns=0.88889 setup_slack_ns=0.052165 hold_slack_ns=0.012112 timed_endpoints=33414 exceptions=24 excepted_endpoints=508 max_delays_ns=1.47
    SIGNOFF PASS tir_top_9g: 31 passed; not applicable: antenna, rebuilt, faults

Every other step of the run passed: the equivalence of both grade levels with the grade's RTL
and the five bad netlists, the hand-off cross-check and its bad views, the own checks and their
bad inputs, both clip proofs and their bad copies, and the seed sweeps at 0.889 ns
(``reset_lane`` over 24 seeds, ``reset_core`` over 8). The own checks' lines are in
``runs/own_checks.rst`` and the hand-off manifest in ``runs/handoff_manifest_9g.txt``.

The grade beside release 1.4
----------------------------

Release 1.4's figures are from ``make_signoff_11``, the grade's from ``make_signoff_13``. Slack is
the sign-off's, in ps, setup and hold at each corner.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.4 (base grade)
     - Release 1.5 (9 GS/s grade)
   * - lane, functional: setup SS, TT, FF
     - 27.7, 166.1, 197.1
     - 29.1, 130.7, 163.4
   * - lane, functional: hold SS, TT, FF
     - 35.6, 23.3, 12.5
     - 34.8, 22.9, 11.5
   * - lane, shift: setup SS, TT, FF
     - 104.6, 227.8, 292.2
     - 91.3, 217.8, 284.8
   * - lane, shift: hold SS, TT, FF
     - 35.6, 22.4, 12.5
     - 34.8, 20.1, 11.2
   * - top, functional: setup SS, TT, FF
     - 33.1, 169.8, 243.7
     - 52.2, 214.0, 283.0
   * - top, functional: hold SS, TT, FF
     - 31.5, 22.3, 10.0
     - 34.8, 22.8, 12.1
   * - top, shift: setup SS, TT, FF
     - 33.1, 169.8, 243.7
     - 87.5, 214.0, 283.0
   * - top, shift: hold SS, TT, FF
     - 31.5, 22.3, 9.6
     - 34.8, 22.8, 12.1
   * - flat, functional: setup SS, hold FF
     - 23.0, 12.8
     - 24.5, 12.0
   * - flat, shift: setup SS, hold FF
     - 28.0, 0.8
     - 81.5, 4.2
   * - ``core_clk`` insertion and skew, flat at SS
     - 379.3, 64.7
     - 391.2, 59.8
   * - ``lane_rclk`` insertion and skew
     - 94.1, 2.6
     - 93.5, 2.4
   * - ``acq_clk`` insertion and skew
     - 110.2, 57.8
     - 121.8, 66.6
   * - Gray pointers, worst bit delay and skew (top read pointer, SS)
     - 143.4, 22.3
     - 146.1, 15.2
   * - Gray pointers, lane write pointer, SS
     - 123.6, 12.0
     - 121.7, 9.6
   * - SLVT share: lane, top, die (%)
     - 18.4, 6.2, 16.3
     - 20.5, 7.7, 18.3
   * - lane utilization: placed, with spares, routed (%)
     - 62.32, 63.75, 65.55
     - 62.21, 63.64, 65.43
   * - cells placed with spares: lane, top
     - 22,256, 37,279
     - 22,548, 36,967
   * - cells synthesized: lane, top
     - 19,535, 22,553
     - 19,522, 22,830
   * - spare groups: lane, top
     - 46, 255
     - 46, 253
   * - power in the throughput window, TT (mW): lane, block
     - 13.15, 170.8
     - 14.06, 182.3
   * - static IR drop: lane, top (%)
     - 0.42, 1.26
     - 0.53, 1.32
   * - latency (core cycles)
     - 8
     - 8

The grade's top keeps more setup slack than the base grade's: it was synthesized and placed from
the RTL against the shorter clock, while release 1.4's top is release 1.1's layout with the
ECO, spares and metal fix on it. Flat in the shift mode its worst setup path is no longer the
ring node's 470 ps read-data crossing into ``ring_clk`` (28.0 ps in release 1.4), which the ECO
of release 1.2 had rebuilt, but a ``core_clk`` path of the same node (81.5 ps). The top's spare
stage kept 253 groups of the grid's 738 points, against 255 in release 1.3: in the new placement
97 points had no room and 36 no logic cell within reach (the point report of
``scripts/spare_sites.py``). The reach report gives 99.5% of the top's logic cells within
10.5 um of a complete group.

DRC draws
---------

The sign-off's DRC checks a draw of each die's 10 um windows: 36 of the lane's 55 and 168 of the
top's 836. ``make drc-draws`` ran the DRC group again with seeds 1 to 4 on the grade's release
layouts (the working build, whose GDS equal the release run's) and on release 1.4's metal top,
each in its own folder (``build/drc_draws``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 16 18

   * - Configuration
     - Seed
     - Windows
     - Violations
     - Result
   * - ``tir_lane_9g``
     - 1
     - 36 of 55
     - 0
     - pass
   * - ``tir_lane_9g``
     - 2
     - 36 of 55
     - 0
     - pass
   * - ``tir_lane_9g``
     - 3
     - 36 of 55
     - 0
     - pass
   * - ``tir_lane_9g``
     - 4
     - 36 of 55
     - 0
     - pass
   * - ``tir_top_9g``
     - 1
     - 168 of 836
     - 0
     - pass
   * - ``tir_top_9g``
     - 2
     - 168 of 836
     - 0
     - pass
   * - ``tir_top_9g``
     - 3
     - 168 of 836
     - 0
     - pass
   * - ``tir_top_9g``
     - 4
     - 168 of 836
     - 0
     - pass
   * - ``tir_top_metal``
     - 1
     - 168 of 836
     - 0
     - pass
   * - ``tir_top_metal``
     - 2
     - 168 of 836
     - 0
     - pass
   * - ``tir_top_metal``
     - 3
     - 168 of 836
     - 0
     - pass
   * - ``tir_top_metal``
     - 4
     - 168 of 836
     - 0
     - pass

Every draw passed with no violation. The default draw of each release run (seed 0) passed as
well, so five draws of each level have been read; the command's notes give no count of the
windows that the draws share.

CI
--

``.ci/run`` (``make ci`` with an empty ``HOME``) passed on a clean clone of commit 16e8f7b in
12 min 30 s, while the first release run ran beside it, and on a clean clone of commit 220d71b
(the release's records on top of 4db76de) in 12 min 9 s alone. It now also runs the lock and design groups of
both grade configurations and checks the grade's constraints against their generator.

Not checked
-----------

- The bench is locked at an ``acq_clk`` period of 1,176 ps, so the grade's core-to-acquisition
  ratio (0.8) is not simulated, and the acquisition side's simulated activity, and so its share
  of the power, is that of 850 MHz. The lane's own bench and the four-state reset check run at
  the base grade's periods.
- No failure rate is given for the synchronizers of either grade (row Y1).
- Crosstalk delay, glitch power and the memories' own timing and power, as in release 1.4.

