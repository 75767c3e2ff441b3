Routed lane and its sign-off
============================

The lane now runs from detailed placement through the clock tree, global and detailed routing,
fill and extraction to a GDS (``make lane``), and ``make lane-handoff`` collects its views. The
whole sign-off ran five times on it. The fifth run gives SIGNOFF PASS, on the layout that the
third run had already passed in every layout, timing and logic check. The runs in between failed
only in the top's testbench, through which the lane is tested, until that was mended.

Flow figures of the passing layout
----------------------------------

Setup is at SS and hold at FF, from the flow's own estimates and, for the final stage, its own
extraction. The flow times the chains in functional mode, with the scan enable free.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` setup WNS
     - hold WNS
     - Cells
     - Utilization
     - SLVT share
   * - detailed placement (ideal clocks)
     - -30.9 ps
     - +8.5 ps (SS only)
     - 20,110
     - 63.0%
     - 14.8%
   * - clock tree and repair
     - +24.1 ps
     - +15.0 ps
     - 20,845
     - 64.4%
     - 20.9%
   * - global route and repair
     - +27.1 ps
     - +13.8 ps
     - 20,912
     - 64.5%
     - 20.4%
   * - final, extracted
     - +30.3 ps
     - +11.1 ps (``lane_rclk``)
     - 20,912 and 66,292 fill
     - 64.5%
     - 20.4%

Global routing ends with no overflow, at 20.6% of the M2 to M6 tracks. Detailed routing ends
with no violation, and the kit has no antenna rules.

The trees have these arrivals at SS (FF in brackets), 5% derates included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Spread
     - Where
   * - ``core_clk``
     - 122 to 157 ps (75 to 97 ps)
     - 32 ps (20 ps)
     - 74 cells, 5 levels, from the north pin
   * - ``lane_rclk``
     - 51 to 66 ps (32 to 41 ps)
     - 13 ps (9 ps)
     - 7 cells, all in the south 4% of the lane
   * - ``ring_clk``
     - 54 to 67 ps (33 to 41 ps)
     - 12 ps (8 ps)
     - 6 cells under the ring pins

Sign-off gives a mean ``core_clk`` arrival of 136 ps at SS and 83 ps at FF, which is the
lane's part of the flat insertion. Larger clock buffers alone, and clusters of 48 sinks, moved
the insertion by less than 5 ps, so the stock clustering stayed.

Sign-off figures of the passing run::

    SIGNOFF PASS tir_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    setup_slack_func_SS_ns 0.035837    hold_slack_func_FF_ns 0.013404
    setup_slack_shift_SS_ns 0.122268   hold_slack_shift_FF_ns 0.011144
    clock_latency_ns 0.136287          clock_skew_ns 0.009641      clock_slew_ps 32.988
    utilisation_pct 64.54              power_mw 10.537             ir_drop_pct 0.442
    router_violations 0                drc_violations 0            drc_stock_markers 16542

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS, TT, FF
     - Hold WNS at SS, TT, FF
   * - func
     - +35.8, +175.1, +208.7 ps
     - +28.6, +21.0, +13.4 ps
   * - shift
     - +122.3, +243.7, +309.2 ps
     - +28.6, +19.8, +11.1 ps

No endpoint fails, so TNS is 0 in every mode and corner.

Failures and fixes
------------------

The first run failed two groups that the flow can mend::

    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 284 crossings with no [[crossing]] entry
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 30 ports meet logic with no buffer or pad between: ring_in_data[0], ...

The crossings are the elastic buffer's Gray pointer and reset handshake, its words into
``core_clk``, and the ring node's toggles, transaction word and read data. Each group now has an
entry with its scheme and reason, and all 286 crossings match one. The ports had no buffers
because the flow never placed any. Detailed placement now puts one on every port but the clocks
(``buffer_ports``, with the scan enable and chain inputs freed for it), and the floorplan counts
these buffers when it sizes the core for 62%.

The same run also failed ``rtl``, because synthesis was rerun on newer ring RTL while the run
read the older layout. The rebuilt lane passes it. Its bench build did not finish in 45 minutes
on the RTL of that moment, so it was stopped. Later runs built the bench in minutes.

A newer ring node put a synchronizer's two stages into different chains, and the stitch stopped
with "synchronizer stage ... has no single second stage in its chain". The stitch now moves
each first stage into the strip of its second stage before it orders the chains.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1
     - Run 2
     - Run 3
     - Run 5
   * - crossings
     - 284 unlisted
     - pass
     - pass
     - pass
   * - electrical
     - 30 ports unbuffered
     - pass
     - pass
     - pass
   * - rtl
     - 26 registers differ
     - pass
     - pass
     - pass
   * - slack (worst setup, hold)
     - pass
     - +28.4 ps, +12.9 ps
     - +35.8 ps, +11.1 ps
     - +35.8 ps, +11.1 ps
   * - bench
     - not finished
     - lane-reset test fails, lane reset unseen
     - lane reset unseen
     - pass
   * - coverage, mutants
     - not finished
     - stopped by the failing test
     - pass
     - pass (100% of lines, 86.7% of mutants)
   * - gatesim
     - not finished
     - 24 of 24 runs fail
     - 24 of 24 runs fail
     - pass
   * - record
     - not reached
     - no row
     - written with ``--record``
     - pass

Testbench failures
------------------

Apart from the missing record row of run 2, runs 2 to 4 failed in the testbench alone, and
those items were listed as pending until the testbench was mended:

- ``bench``, item ``reset``: sign-off's reset probe found ``rst_lane_n`` of ``dut.u_lane_0``,
  the copy that the lane is judged by, low for 0% of every run.
- ``gatesim``: every netlist run failed from random start 2 alone, with one error at 0.6 to
  1.7 ns, "acq: group starts without acq_first", while the acquisition reset was still asserted.

Run 4 found nothing failing under either row, the rows were removed, and run 5 passed with an
empty pending list. The layout was the same in runs 3 to 5. From run 4 on the GDS is streamed
without time stamps, so that the same database always gives the same file.

Not checked here
----------------

Flat timing with the top, the Gray pointer report and the scan shift simulation are the
project's own scripts and were not run in this record. Crossings in shift mode are not searched
by sign-off. The ECO stage was run once on a scratch copy of the routed lane (293 hold buffers
to raise the FF hold margin to 15 ps, then routed with no violation). The lane needs no ECO now,
so it is not part of ``make lane``.
