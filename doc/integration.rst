Caspian-TIR integration notes
=============================

Caspian-TIR is delivered as one hard block, ``tir_top``, which contains the eight hardened
lane partitions (``tir_lane``), eight coefficient banks and the two output FIFO macros. It
takes the eight converter lanes of one oscilloscope input and gives 8.5 GS/s of corrected
12-bit samples as 128-bit words to the acquisition memory. The chip places one block per
input. Sizes and figures marked planned come from *Caspian-TIR specification* and are replaced
by the figures of the signed-off build.

Views
-----

The Makefile builds every view of both levels from a clean checkout. The top's views are what
the chip needs, and the lane's are delivered for reference and for flat timing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - full layout of the block, lanes included, with the memories as the kit's abstract cells
   * - LEF
     - abstract with the outline, pins and obstructions, and the supply pins on M7
   * - Liberty
     - timing model at the slow (SS, 0.63 V, 100 C), typical and fast corners, each written
       with that corner alone loaded
   * - netlist
     - final Verilog netlist with scan, the lanes as instances of ``tir_lane``
   * - SPEF
     - extracted parasitics for each corner, one file per level
   * - SDC
     - constraints for the functional mode and the shift mode

The memory timing views of the kit are typical only, so they carry a 10% derate, and every
figure that rests on them is an estimate. The memories have no layout in the kit. The chip must
replace the abstract cells ``fakeram_256x64`` and ``fakeregfile_128x64`` with real memories of
the same size and pins before tape-out.

Outline and pins
----------------

The block is planned at about 515 x 186 um. The lanes stand in order along the south edge,
with lane 0 at the west end.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Layer
     - Pins
   * - south
     - M5
     - each lane's PHY group (``lane_rclk_k``, ``rst_lane_n_k``, ``rx_data_k``, ``rx_valid_k``,
       ``rx_marker_k``, 28 pins) directly under lane ``k``
   * - north
     - M5, 0.432 um pitch
     - acquisition port (``acq_*``, 133 pins) in the centre
   * - west
     - M4, 0.24 um pitch
     - ring, ``core_clk``, ``rst_core_n`` and scan (215 pins), above the lane band

Each PHY group should come from its own converter path under the lane that uses it. The
lane's recovered clock and data arrive together, so their routes on the chip should be
matched.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - Clock
     - Frequency
     - Source
     - Inside the block
   * - ``core_clk``
     - 1.0625 GHz
     - chip clock generator
     - insertion at most 595 ps, skew at most 100 ps over the top and the lanes
   * - ``lane_rclk_0`` to ``lane_rclk_7``
     - 531.25 MHz
     - each lane's PHY clock recovery
     - insertion at most 350 ps, skew at most 80 ps
   * - ``acq_clk``
     - 850 MHz
     - acquisition memory controller
     - insertion at most 350 ps, skew at most 80 ps
   * - ``ring_clk``
     - 100 MHz
     - register ring
     -

The four clocks are asynchronous to each other inside the block. Each ``lane_rclk_k`` must be
frequency-locked to half of ``core_clk``, with any phase, and may drift by one recovered-clock
cycle in either direction from the moment its lane starts. No clock is divided inside the
block, and each clock arrives at the boundary from its own source. In shift mode every clock
runs at 10 ns.

The input budgets at the pins are 0.75 ns after ``lane_rclk_k`` for ``rx_*``, 0.59 ns in and out
for ``acq_*`` against ``acq_clk``, and 4.5 ns for ``ring_*`` against ``ring_clk``, all counted
from the mean clock arrival at the block's registers.

Resets ``rst_core_n``, ``rst_ring_n``, ``rst_acq_n`` and ``rst_lane_n_0`` to ``rst_lane_n_7``
are asynchronous and active low, and are synchronized inside. Each must be held low for at
least one cycle of its own clock, with that clock and ``core_clk`` running, so that both sides
of each two-clock structure see it. They may be applied and released in any order, and each
can be used alone in operation. The effect of each is given in *Caspian-TIR interface*,
section Resets at the ports.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M7 straps of its grid
(0.544 um wide on a 10.8 um pitch, planned), and the chip connects to them from M8. The block
uses its 3% of static IR drop from those pins down (2% in the top and 1% in the lanes), so the
chip must bring the supply to the M7 straps within its own share. Power is not measured yet.
The planned figures include 3 mW for each of the eight banks and 6 mW for each of the two FIFO
macros.

Routing
-------

The block's signals use M1 to M7 (the lanes M1 to M6), and its grid uses M1, M2 and M5 to M7.
The chip may route over the block on M8 and above only.

Scan
----

The block has 56 scan chains, each in one clock domain, with ports ``scan_in[55:0]`` and
``scan_out[55:0]`` and one ``scan_en`` for all of them.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Chains
     - Clock
     - Flops
   * - ``6k`` to ``6k+3``
     - ``core_clk``
     - lane ``k``, about 650 each (planned)
   * - ``6k+4``
     - ``lane_rclk_k``
     - lane ``k``'s receive side
   * - ``6k+5``
     - ``ring_clk``
     - lane ``k``'s ring node
   * - 48 to 53
     - ``core_clk``
     - the top's core logic
   * - 54
     - ``acq_clk``
     - the acquisition side
   * - 55
     - ``ring_clk``
     - the top's ring node

Shift runs at 100 MHz with ``scan_en`` high, and the ports have 4.5 ns budgets in shift mode.
The clock gates pass the clock while ``scan_en`` is high. A chain with an odd number of flops
inverts the data, because the scan flop has only an inverted output. In functional mode
``scan_en`` and every ``scan_in`` must be held low. No chain is longer than about 1,000 flops
(planned).

Programming
-----------

The host reaches every register over the ring, with the word format and the answer rules of
*Caspian-TIR interface*, section Ring. It addresses the top with hop 0 and lane ``k`` with hop
``k+1``. Every response comes back 10 ``ring_clk`` cycles after its request. A busy answer
(the node's channel is occupied, a fetch has just started, or the node is replaying its
settings) is retried. An in-reset answer means that the node's core side is in reset, and a
no-target answer means a hop above 8.

To bring the engine up:

1. Release the resets, and read ``ID`` at hop 0 until it is answered ok with 0x54495231.
2. Write ``OFFSET`` and ``MF_LEN`` of every lane. ``MF_LEN`` must match the converters'
   multiframe, or the lanes will report marker misses.
3. Load the calibrated sets into the banks through the bank window, four writes and a busy
   poll for each 64-bit word. A host that waits for each answer needs about 1 us a word, so
   16 sets for all eight lanes (1,024 words at two taps) take about 1 ms (planned).
4. Write ``LANE_SETS`` and ``PHI_0`` to ``PHI_3``, and, for tracking, ``REF_PHASE_0`` to
   ``REF_PHASE_7``, ``EST_WINDOW`` and ``TRACK_SHIFT``.
5. Write ``CONTROL`` with run set (bit 0), and track (bit 1) if wanted.
6. Write ``UPDATE`` = 0xFF, read it until bit 0 is 0, and check that ``STATUS.4`` is 0.
7. Read ``STATUS`` until aligned (bit 0). Alignment starts by itself once every lane is ready.
   ``ALIGN_FAILS`` may count one failed attempt, which is normal.

Output then flows. Another set is selected by writing ``LANE_SETS`` or ``PHI`` and then
``UPDATE``. All lanes swap at the same marker, so no output sample mixes two sets.

After a core reset the engine replays its settings, reloads the coefficients from the banks
(if run is set) and realigns by itself. After a ring reset every setting returns to its
default and output stops, so the host repeats steps 2, 4, 5 and 6. The banks keep their
contents through both resets.

The host watches ``GROUP_DROPS`` for acquisition overruns, and each lane's ``STATUS`` for buffer
overflow, underflow and marker misses. A drop or a miss is recovered by the engine itself.

Known limits
------------

- The polyphase branches have 2 taps. Image rejection is set by that choice, and 3 taps is the
  accepted alternative at a larger lane.
- Marker skew between lanes of up to 16 samples at the pins is supported, and each lane may
  drift by one recovered-clock cycle. More drift overflows or underflows that lane's buffer,
  which restarts it and realigns the engine with a gap in the output.
- The acquisition memory must take at least 93.75% of the ``acq_clk`` cycles on average. The
  FIFO covers a full stall of about 160 ns. Beyond that whole groups are dropped and counted,
  and the port carries no sample index to show the gap.
- ``EST_WINDOW`` above 16 can wrap the estimator's accumulators on a full-scale input.
- A ring reset stops the output until the host writes the settings again.
- Figures that rest on the memories' typical-only timing views are estimates.
- The ``core_clk`` insertion is planned at 550 ps against a limit of 595 ps, and is the tightest
  clock figure.
