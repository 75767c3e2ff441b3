Release 1.6: ring node and reset mend, both grades laid out again
===================================================================

Release 1.6 mends two faults of the RTL that releases 1.4 and 1.5 carried in both grades, and
lays out both levels of both grades again from the mended RTL. This record holds the runs that
decided something, failed ones too, in the order they ran.

The faults
----------

The ring node's ``done_valid`` took ``core_done & !in_target`` in the cycle that a core-side
write's transfer returned. A core-side write sent in that cycle, the third after the write, is
answered busy and changes nothing, yet it cleared the fact that the core had carried the write
out. The same write sent three cycles later was then carried to the core again. With ``UPDATE``
= 0xFF written at ring cycles e, e+3 and e+6 to the top node, the third write was answered busy
and carried again, and the second go, which found the update unit busy, set ``STATUS.4``. A host
that repeated a core-side write every 3 ring cycles never got ok. A core-side write in that cycle
now keeps the fact, and any other request drops it.

The acquisition reset synchronizer asserts its output at once, and that output was the
synchronous clear of about 150 ``acq_clk`` flops of the output FIFO, the port flops
``acq_valid`` and ``acq_first`` among them. A reset falling just before an ``acq_clk`` edge
reached their D inputs inside that edge's setup and hold window. Each lane's synchronizer drove
the elastic buffer's write hold in the same way. Both now pass one register in their own clock,
as the core and ring resets already did. ``acq_valid`` and ``acq_first`` fall at the second
``acq_clk`` edge of the reset, and words taken from ``rx_*_k`` at the first ``lane_rclk_k`` edge
of the reset and later are ignored, the word taken at the edge before being written.

The mend is ``eco/ring_reset/rtl.patch``, applied to a copy after the patches of releases 1.2 and
1.4 (``flow/grade.mk``). The bench patch beside it adds three checks to the runs ``ring``,
``reset_acq`` and ``reset_lane``. On the sources before the mend they fail::

    ERROR repeat in the third cycle: UPDATE writes at e, e+3 and e+6 answered busy, busy and busy, expected busy, busy and ok
    ERROR repeat in the third cycle: STATUS 0xd1 after the update, a second go was rejected
    ERROR repeat every 3 ring cycles: hop 0 STATUS writes answered busy, busy, busy, busy, busy, busy, expected busy, busy, ok twice
    ERROR acquisition reset at an edge with words flowing: acq_valid 0 after the first acq_clk edge of the reset, expected a word until the second
    ERROR fourth missing word at the edge before a lane reset: lane 4 STATUS 0x00 in reset, expected 0x08

and with the mend all twelve runs pass. A word written at the edge before a lane reset never
reaches the outputs, since the deskew line still holds it when the lane's output stops, so the
lane check works through the buffer's margin instead. It sends four missing words to a lane
that has just started at a seen fill of 4, and the fourth must empty the buffer only when it is
taken at the edge before the reset. The check therefore rests on the start at a seen fill of 4
that the bench's clocks give; a start at 5, which the specification allows, would fail it.

The review of the mend gave rows Z1 to Z5 of the design review. Z2, an older crossing fault of
the ring node under a core reset, is listed and not mended.

The layouts
-----------

The base grade's layouts of releases 1.0 to 1.4 were a chain of ECOs on release 1.1's routed
top. The mended function is laid out again instead, for both grades, by the stages that built
the 9 GS/s grade in release 1.5: the lane from the RTL, its spare stage and views, the top from
the RTL on the spare lane's views, and the top's spare stage. The base grade builds as
``GRADE=8g5`` with the base constraints, the 9 GS/s grade as ``GRADE=9g``. ``mend_8g5`` and
``mend_9g`` ran side by side with 8 threads each.

The flow's own final reports of those runs, at SS with its extraction (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, core_clk
     - Hold, FF
     - Cells, fill aside
     - Cell area (um2)
   * - base grade lane
     - +22.1
     - +10.6
     - 21,293
     - 3,373.6
   * - base grade top
     - +45.7
     - +12.0
     - 31,464
     - 55,403.3
   * - 9 GS/s lane
     - +27.0
     - +13.0
     - 21,636
     - 3,383.3
   * - 9 GS/s top
     - +37.0
     - +13.7
     - 32,158
     - 55,464.7

Both lanes' abstracts equal release 1.0's (the build's byte-for-byte check), and both tops'
abstracts equal the one that release 1.5's grade handed off (sum 753b5c6d in
``runs/handoff_manifest_9g.txt`` of that release). The lanes' placed utilization with the spares
counted is 63.59% (base) and 63.71% (9 GS/s), within the tolerance; the 9 GS/s lane keeps its
high synthesis effort. Each top's global route ends with three congested edges, which detailed
routing clears with no violation. The mend adds one flop to each lane
and one to the top, which joined the ``lane_rclk`` and ``acq_clk`` scan chains.

Each lane's Liberty views are written in a session with one corner loaded
(``flow/lane/timing_view.tcl``, one run for each of SS, TT and FF), so the fast view holds the
fast corner's delays when the top reads it for hold. That was already so in release 1.5, and
nothing changed.

Sign-off runs before the release
--------------------------------

``so_lane_8g5_a`` passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` had no row
for the new configuration. ``so_lane_8g5_b``, ``so_top_8g5_b`` and ``so_lane_9g_b``, each run with
``--record`` after the one before, gave SIGNOFF PASS and wrote their rows. ``so_top_9g_b`` passed
29 checks and failed ``goals``::

    fail cells_added: 4352 (at most 4335)

The spare stage's grid and rules keep a point where the layout leaves room for a group and a
logic cell lies within 10.5 um. On the new 9 GS/s top they kept 256 of the 738 points (352 in
macros, 97 without room, 33 with no logic near), against 255 on the base grade's top and in
release 1.3, whose count the goal had taken over. The goal of that configuration now bounds the
stage to the grade's own 256 groups of 17 cells and 512 tie nets; nothing else moved.

Beside those runs the equivalence of all four final netlists with the RTL and the bad netlists,
the hand-off and its bad views, and the own checks and their bad inputs ran on both grades in
the working build, and all passed. The clip case of release 1.2 found its difference on both
grades' tops.

Sign-off of release 1.6
-----------------------

``make signoff THREADS=8 RUN=make_signoff_14 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 9a9831a with an empty build folder, from 20:09 to 22:14 UTC (125 minutes). It built both grades,
whose spare levels' GDS are 0380aaf7 and 8bbfd0d6 (base grade lane and top) and e8c41dce and
d4420eba (9 GS/s grade), equal to the working build's on which the runs above ran,
and signed off all four levels::

    figures: bench_samples_per_cycle=8 bench_cycles=51411 synth_cells=19374 die_area_um2=5525.1 core_area_um2=5353.8 cell_area_um2=3450 wire_length_um=1.1028e+05 power_mw=13.015 period_ns=0.94118 setup_slack_ns=0.028499 hold_slack_ns=0.010478 timed_endpoints=15934 exceptions=24 excepted_endpoints=470 max_delays_ns=1.47
    SIGNOFF PASS tir_lane_8g5: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: bench_samples_per_cycle=8 bench_cycles=51411 synth_cells=22556 die_area_um2=79793 core_area_um2=78533 cell_area_um2=5528.2 wire_length_um=4.8194e+05 power_mw=169.85 period_ns=0.94118 setup_slack_ns=0.051795 hold_slack_ns=0.012218 timed_endpoints=33418 exceptions=24 excepted_endpoints=508 max_delays_ns=1.47
    SIGNOFF PASS tir_top_8g5: 31 passed; not applicable: antenna, rebuilt, faults
    figures: bench_samples_per_cycle=8 bench_cycles=53990 synth_cells=19557 die_area_um2=5525.1 core_area_um2=5353.8 cell_area_um2=3459.8 wire_length_um=1.0883e+05 power_mw=13.937 period_ns=0.88889 setup_slack_ns=0.033321 hold_slack_ns=0.013066 timed_endpoints=15934 exceptions=24 excepted_endpoints=470 max_delays_ns=1.47
    SIGNOFF PASS tir_lane_9g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: bench_samples_per_cycle=8 bench_cycles=53990 synth_cells=23102 die_area_um2=79793 core_area_um2=78533 cell_area_um2=5591.7 wire_length_um=4.8812e+05 power_mw=181.29 period_ns=0.88889 setup_slack_ns=0.04525 hold_slack_ns=0.013144 timed_endpoints=33418 exceptions=24 excepted_endpoints=508 max_delays_ns=1.47
    SIGNOFF PASS tir_top_9g: 31 passed; not applicable: antenna, rebuilt, faults

At the release bars the lane configurations count the top-level bench alone. The base grade's
lane draw then leaves lane 9, 14 and 19 of the 30 and 98, 104, 105, 107 and 108 of the 20
(27 and 15 caught, against bars of 26 and 14); the 9 GS/s lane leaves 14 and 19, and the same
five. With the lane bench counted, as in the working build's runs, only lane 9 of the base
grade and lane 104 survive; lane 9 (the request synchronizer cut to one stage) is new in this
draw and has no better test yet. Both tops leave top 9 and top 95, argued in the design review.

Every other step passed: the equivalence of all four levels with the RTL and the bad netlists,
the hand-off cross-checks and their bad views, the own checks and their bad inputs, the clip
proofs and their bad copies, and the seed sweeps at both grades' core periods. The own checks'
lines are in ``runs/own_checks.rst`` and the hand-off manifests in
``runs/handoff_manifest_8g5.txt`` and ``runs/handoff_manifest_9g.txt``.

The further DRC draws with other seeds that release 1.5 ran were not run on these layouts, so
DRC rests on the sign-off's own draw of windows for each level.

Release 1.6 beside releases 1.4 and 1.5
---------------------------------------

Release 1.4's figures are from ``make_signoff_11``, release 1.5's from ``make_signoff_13`` and
release 1.6's from ``make_signoff_14``. Slack, insertion, skew and delay are in ps.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base grade, 1.4
     - Base grade, 1.6
     - 9 GS/s, 1.5
     - 9 GS/s, 1.6
   * - setup, lane (sign-off, SS)
     - +27.7
     - +28.5
     - +29.1
     - +33.3
   * - hold, lane (sign-off)
     - +12.5
     - +10.5 (FF, shift)
     - +11.2
     - +13.1 (FF)
   * - setup, top (sign-off, SS)
     - +33.1
     - +51.8
     - +52.2
     - +45.3
   * - hold, top (sign-off)
     - +9.6 (FF, shift)
     - +12.2 (FF)
     - +12.1
     - +13.1 (FF)
   * - flat functional, setup SS and hold FF
     - +23.0, +12.8
     - +22.3, +11.9
     - +24.5, +12.0
     - +27.0, +13.0
   * - flat shift, setup SS and hold FF
     - +28.0, +0.8
     - +100.3, +2.5
     - +81.5, +4.2
     - +106.6, +8.8
   * - core_clk insertion and skew, SS
     - 379.3, 64.7
     - 411.3, 54.8
     - 391.2, 59.8
     - 397.6, 65.2
   * - acq_clk insertion and skew, SS
     - 110.2, 57.8
     - 111.9, 61.5
     - 121.8, 66.6
     - 117.2, 67.5
   * - Gray delay and skew, worst
     - 143.4, 22.3
     - 141.4, 18.1
     - 146.1, 15.2
     - 145.7, 23.3
   * - lane utilization, placed and with the spares (%)
     - 62.32, 63.75
     - 62.16, 63.59
     - 62.21, 63.64
     - 62.28, 63.71
   * - cells placed, lane and top, spares included
     - 22,256 and 37,279
     - 21,983 and 35,781
     - 22,548 and 36,967
     - 22,326 and 36,492
   * - SLVT share, lane, top, die (%)
     - 18.4, 6.2, 16.3
     - 18.0, 9.7, 16.6
     - 20.5, 7.7, 18.3
     - 20.0, 9.1, 18.2
   * - power, lane and block (mW, TT)
     - 13.15, 170.8
     - 13.02, 169.8
     - 14.06, 182.3
     - 13.94, 181.3
   * - static IR drop, lane and top (%)
     - 0.42, 1.26
     - 0.46, 1.26
     - 0.53, 1.32
     - 0.52, 1.32

The base grade's top is now built from the RTL by the grade stages, as the 9 GS/s grade's was
in release 1.5, rather than by ECOs on release 1.1's top. Against release 1.4 it has 18.7 ps
more setup slack at the top, 1,498 fewer placed cells and 3.5 points more SLVT at the top. The
flat shift-mode setup slack rose from 28.0 to 100.3 ps; the worst shift paths of the two
releases were not compared path by path. Hold in the base grade's shift mode stays thin
(2.5 ps flat).
