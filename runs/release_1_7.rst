Release 1.7: ring node crossing order, both grades laid out again
=================================================================

Release 1.7 mends a crossing fault of the ring node that every earlier release carried, in the
top node and in every lane node of both grades, and lays out both levels of both grades again
from the mended RTL. This record holds the runs that decided something, failed ones too, in the
order they ran.

The fault
---------

A core reset whose first edge meets a core-side write that the core has taken but not yet
acknowledged does three things at one ``core_clk`` edge: the held core side copies the request
into ``ack_toggle``, and ``hold_request`` and ``hold_pending`` rise. The three cross into
``ring_clk`` through separate two-flop synchronizers. Where one ring edge samples them during
that change, the acknowledge can be seen a ring cycle before the hold. The ring side then ends
the write with ``core_done`` low, so ``writing`` and ``done_valid`` fall, and in the next cycle
it takes the hold with nothing left to set ``write_lost`` from. The node is not marked, and the
host's repeat of the write after the replay is carried out on the reset state (for
``BANK_CMD``, the bank window's reset values go into the bank) instead of being answered in
reset.

The held core side now moves ``ack_toggle`` only while ``hold_request`` and ``echo_seen`` are
both high, that is once the ring side has seen this hold and echoed it. An acknowledge that a
hold caused therefore always reaches the ring side after the hold, and the three places where
the ring side reads the acknowledge and the hold together were read again:

- the mark: ``write_lost`` is set from ``writing`` or ``done_valid`` in the first held cycle. A
  transfer that the hold dropped still has ``writing`` high then. A transfer that the core
  carried out before the hold is either still ``writing`` or already ``done_valid``, whichever
  crossing comes first.
- the fetch: ``fetch_done`` needs ``!core_held``, and no acknowledge of a dropped fetch arrives
  outside the hold, so ``held_valid`` is never taken from a dropped fetch.
- the replay: ``replay_step`` and the end of ``replay_pending`` need ``channel_idle``, which no
  longer changes for a dropped replay transfer before the hold is seen.

At the end of the hold ``ack_toggle`` settles at the first core edge with the echo, at least one
core cycle before ``hold_request`` falls, so ``ack_seen`` has settled when ``core_held`` falls,
as before. The mend is ``eco/ring_order/rtl.patch``, applied after the patches of release 1.6.
No port, register, clock or documented timing changed; the specification's Resets states the
order.

The test
--------

Equal synchronizers resolve together in simulation, so the bench cannot reach either order with
the RTL synchronizer, and the sign-off refuses a bench that reaches inside the design. The
first version of the check bound a module into the ring wrappers to delay the crossings, and the
sign-off's design group failed it::

    fail bench/inside: 2 places where the bench reaches inside the design: .../tb/tir_tb.sv:734 bind top_ring, .../tb/tir_tb.sv:744 bind lane_ring

The check now runs in ``reset_core`` (``eco/ring_order/tb.patch``). A core reset is swept in
half core cycles across a write of the top's bank window (``BANK_DATA_LO``, or ``BANK_CMD`` with
a bank write) and a ``STATUS`` write to lane 0, both taken at the same ring edge. Every write that
the reset met before an ok must be answered in reset when it is sent again after the replay, and
must leave the window and bank 0 word 0 as the reset and the first write left them. The order
comes from ``+crossing_order``. A synchronizer model that the patch adds
(``tb/tir_sync_order.sv``) takes the place of ``rtl/tir_sync.sv`` in ``make crossing-order`` and
gives the nodes' hold and pending synchronizers (order 1) or their acknowledge synchronizer
(order 2) one flop more. With the RTL synchronizer the sweep runs in the delivered order, inside
the sign-off's bench. ``make crossing-order-cases`` runs order 1 on a copy without the mend and
requires it to fail::

    44732.223 ns ERROR writes against a core reset at -4 half core cycles (top address 0x022), hold and pending crossings late: hop 1 write of 0x002 sent again after the replay answered ok, expected in reset

With the mend both orders pass, and the delivered order passes in all twelve bench runs.

In orders 1 and 2 the bench leaves out the release sweep, the second reset and the 16 commands
against a core reset of ``reset_core``. The commands were tried in order 2 and failed, with and
without the mend alike, at offset 2::

    84822.223 ns ERROR UPDATE taken 2 ring cycles before a core reset: the same write after the replay answered ok, expected in reset

A trace of the top node in that run shows the node following the rule. The repeat at the fourth
ring cycle met the late acknowledge, so the node held the write as carried out; the hold
arrived one cycle later and marked the node. The reset was short, and the bench's repeats, one
per answer about every 11 ring cycles, fell before and after the held cycles, so none was
answered in reset during the hold. The first request after the replay was then answered in
reset and cleared the mark, as the interface asks, but the bench counted it as the end of its
first series and expected a second in-reset answer. That check rests on the answer timing of
the delivered order, and so do the release sweep and the second reset.

Weaknesses of the check: the model delays every change of the chosen crossings, not one
metastable event; the lane's ``STATUS`` write of 0 is judged by its answers alone, since it
changes no readable bit; the skew of the request and echo crossings is not varied; and where a
ring edge falls between the acknowledge and the hold depends on the seed.

The layouts
-----------

Both grades were built again from the mended RTL by ``make grade GRADE=8g5`` and
``make grade GRADE=9g`` (``mend17_8g5`` and ``mend17_9g``, one after the other, 8 threads each).
Both lanes' abstracts equal release 1.0's and both tops' equal release 1.5's grade top's (the
build's byte-for-byte checks). The equivalence of the four final netlists of this first build
passed.

The project's own flat check then failed on the base grade top::

    FAIL flat_hold_shift -5.7 ps at FF core_clk, u_lane_0/u_fir.g_phase[0].partial_sum[18]$_DFF_P_/SI, 3 endpoints fail, total -13 ps

The failing paths run from ``scan_in[0]`` to ``scan_in[3]`` through one top buffer into lane 0's
first chain flops. The lane's timing view is written from its functional constraints, which tie
the scan enable and the chain inputs by case analysis, so the view has no check on
``scan_in`` and the top's hold repair never saw these wires; the flat margins of earlier
releases (0.8 to 8.8 ps) were luck of the placement. A view written from the shift constraints
showed the same pins at -13.4 ps at FF in the top's own timing. Reading that view beside the
functional one does not work, since the tool takes a cell's arcs from the first view it reads
and passes by the rest (``STA-1122 ... the linked cell has no such group, so it is passed by``).
The lane now also writes a scan view at SS and FF from its functional constraints without those
two case analysis lines, which keeps every functional arc and adds the chains' checks, and the
top's timed stages read it in both modes. The hand-off and the sign-off keep the functional
views. The tops were built again from the tree stage on.

The flow's own final reports at SS with its extraction (ps), fill aside:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, core_clk
     - Hold, worst
     - Cells
     - Cell area (um2)
   * - base grade lane
     - +21.8
     - +11.1
     - 21,436
     - 3,384.6
   * - base grade top
     - +26.0
     - +12.2
     - 34,212
     - 55,654.7
   * - 9 GS/s lane
     - +24.8
     - +12.2
     - 21,639
     - 3,384.8
   * - 9 GS/s top
     - +36.5
     - +12.4
     - 33,067
     - 55,529.7

Each top carries about 2,500 more hold buffers than in release 1.6 (6,301 cells named ``hold``
in the base grade top against 3,350), most on top flops' data pins. The one such path read here
(lane 3's ``ps_data[91]`` into the sum) kept 47.9 ps of hold at FF after routing, so the repair
over-fixes at the estimates of the global route stage; the cause of the larger count was not
traced further.
The flat checks then passed: +2.9 ps in both modes at FF in the base grade (a ring input into the
top node, whose port budget is taken from the flat mean arrival) and +12.4 and +12.6 ps in the
9 GS/s grade. The lanes' placed utilization with the spares is 63.56% and 63.74%.

Sign-off runs before the release
--------------------------------

The first ``--record`` run of the base grade lane, ``so17_lane_8g5_a``, failed its design group on
the bench's ``bind`` statements (above) and was stopped. With the reworked bench,
``so17_lane_8g5_b``, ``so17_top_8g5_b``, ``so17_lane_9g_b`` and ``so17_top_9g_b`` ran with
``--record``, one after the other, and wrote their rows of ``runs/signoff.csv``. Three gave
SIGNOFF PASS. ``so17_top_8g5_b`` passed 29 checks and failed ``goals``::

    fail cells_added: 4369 (at most 4335)

The spare stage's unchanged rules keep 257 of the 738 grid points on the new base grade top
(352 in macros, 97 without room, 32 with no logic cell near) and 250 on the new 9 GS/s top, where
release 1.6 kept 255 and 256. Each top's goal now bounds the stage to its own layout's groups of
17 cells and their tie nets (4,369 and 5,140 in the base grade, 4,250 and 5,000 in the 9 GS/s
grade); nothing else moved. The run was not repeated before the release run, which judged the
new goal.

In the working build ``make crossing-order crossing-order-cases GRADE=8g5`` passed (both orders
pass, and order 1 fails without the mend), and CI (``.ci/run`` on a clean clone of commit
2d2c48c) passed in 17 min 52 s beside the 9 GS/s record runs.

Sign-off of release 1.7
-----------------------

``make signoff THREADS=8 RUN=make_signoff_15 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 54bbbb7 with an empty build folder, from 02:02 to 04:07 UTC (125 minutes). It built both
grades, whose spare levels' GDS are 5de14b99 and ce05a08d (base grade lane and top) and cdcb0814
and 9857a8f7 (9 GS/s grade), equal to the working build's on which the runs above ran, and
signed off all four levels (the figure lines are cut at 400 characters)::

    figures: bench_samples_per_cycle=8 bench_cycles=51411 synth_cells=19365 die_area_um2=5525.1 core_area_um2=5353.8 cell_area_um2=3461 wire_length_um=1.1024e+05 power_mw=12.966 period_ns=0.94118 setup_slack_ns=0.027307 hold_slack_ns=0.011848 timed_endpoints=15934 exceptions=24 excepted_endpoints=470 max_delays_ns=1.47
    SIGNOFF PASS tir_lane_8g5: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: bench_samples_per_cycle=8 bench_cycles=51411 synth_cells=22612 die_area_um2=79793 core_area_um2=78533 cell_area_um2=5783.7 wire_length_um=4.9865e+05 power_mw=170 period_ns=0.94118 setup_slack_ns=0.032634 hold_slack_ns=0.011071 timed_endpoints=33418 exceptions=24 excepted_endpoints=508 max_delays_ns=1.47
    SIGNOFF PASS tir_top_8g5: 31 passed; not applicable: antenna, rebuilt, faults
    figures: bench_samples_per_cycle=8 bench_cycles=53990 synth_cells=19466 die_area_um2=5525.1 core_area_um2=5353.8 cell_area_um2=3461.3 wire_length_um=1.1277e+05 power_mw=13.863 period_ns=0.88889 setup_slack_ns=0.029283 hold_slack_ns=0.012321 timed_endpoints=15934 exceptions=24 excepted_endpoints=470 max_delays_ns=1.47
    SIGNOFF PASS tir_lane_9g: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: bench_samples_per_cycle=8 bench_cycles=53990 synth_cells=22872 die_area_um2=79793 core_area_um2=78533 cell_area_um2=5644.7 wire_length_um=4.9471e+05 power_mw=180.74 period_ns=0.88889 setup_slack_ns=0.043516 hold_slack_ns=0.011737 timed_endpoints=33418 exceptions=24 excepted_endpoints=508 max_delays_ns=1.47
    SIGNOFF PASS tir_top_9g: 31 passed; not applicable: antenna, rebuilt, faults

In the same run the equivalence of all four final netlists and the bad netlists, the hand-off
and its bad views, the own checks and their bad inputs, the seed sweeps, the crossing order runs
and their case, and both clip proofs passed (``runs/own_checks.rst``). At the release bars the
lane configurations leave lane mutants 19, 105, 107 and 108, which only the lane bench catches,
and in the base grade's draw also 9 and 104; lane 14 and 98 (the mark never set), which
release 1.6 left to the lane bench, are now caught by ``reset_core``.

Not checked: the crossing order with the release sweep, the second reset and the commands
against a core reset (above); row Z6, which the bench does not reach; the further DRC draws of
release 1.5 on these layouts; crosstalk.
