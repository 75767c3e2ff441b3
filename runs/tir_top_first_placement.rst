First placement of tir_top
==========================

This was the first run of the top from synthesis to detailed placement (``make top``), on the
RTL as it stood and on lane views written from the lane's first detailed placement. The lane
abstract measured 50.652 x 109.08 um, so the top came out at 470.016 x 172.800 um with
channels of 8.964 um between the lanes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - synthesis
     - 21,820 cells, 7,412 registers, lanes as black boxes
   * - scan swap and chains
     - 7,406 flops; chains 48 to 53 of 1,086 or 1,087 flops, 54 of 299, 55 of 590
   * - top standard-cell area after placement
     - 4,818 um2, 40.1% of the rows with the memories, 22% of the free rows
   * - cells, taps and macros over the core
     - 69.3%
   * - ``core_clk`` WNS, TNS (failing endpoints)
     - -173.0 ps, -8,622 ps (138)
   * - ``acq_clk``, ``ring_clk``, ``lane_rclk_*`` WNS
     - +283.8 ps, +272.4 ps, +464.9 ps or more
   * - global route trial on the placement
     - no edge over its capacity; 9,525 edges over the capacity less 25%, all above the lanes

Failing paths
-------------

The worst endpoints are the scan outputs of the lanes' ``core_clk`` chains, which functional
mode times with an output delay of 590 ps::

    scan_out[43] (output)                 321.2  494.2 -173.0 (VIOLATED)
    scan_out[37] (output)                 321.2  462.4 -141.3 (VIOLATED)
    scan_out[42] (output)                 321.2  451.3 -130.1 (VIOLATED)

These ports are on the west edge. From lane 7 the lane's own clock to output takes 128 ps and
the 440 um of buffered wire another 366 ps, so no buffering meets 321 ps. Eighteen such ports,
of lanes 3 to 7, fail. The top's own chains end near the west edge and meet. Because these ends
are out of reach, timing repair stops early, and 92 endpoints of the final sum register
(``u_sum.y``) stay at up to -92.9 ps, with a few estimator and update unit products behind
them.

A trial with the scan outputs left out of functional timing repaired every other endpoint:
``core_clk`` WNS +60.0 ps, TNS 0. The functional constraint on the scan outputs needs a
decision, because the sign-off early run also fails it (``sdc``, output_delay/func: no port
limit gives output_ns for ``scan_out``).

Not checked
-----------

Clock tree, routing, hold and the fast corner are not run yet. Timing uses ideal clocks and
placement estimates, and the memory views are typical only, so all figures are estimates.
