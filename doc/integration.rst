Caspian-TIR integration notes
=============================

Caspian-TIR is delivered as one hard block, ``tir_top``, which contains the eight hardened
lane partitions (``tir_lane``), eight coefficient banks and the two output FIFO macros. It
takes the eight converter lanes of one oscilloscope input and gives 8.5 GS/s of corrected
12-bit samples as 128-bit words to the acquisition memory. The chip places one block per
input. Figures come from the signed-off build of release 1.7 (the run ``make_signoff_15`` in
the table of runs), for the base grade unless they are marked otherwise; the 9 GS/s grade has
its own section. Release 1.7 mends the order in which a ring node sees the acknowledge and the
hold of a core reset, so that a core-side write met by a core reset always marks the node.
Both levels of both grades were laid out again from that RTL, each with its spare cells, and
keep the outline, pins, supply pins, macro places and abstracts of release 1.5.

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
     - timing model of the functional mode at the slow (SS, 0.63 V, 100 C), typical and fast
       corners, each written in a session with that corner alone loaded, from the constraints
       without their driving cells; at the top each lane is timed by its own view of the same
       corner. Path exceptions with ``-through`` or ``-to`` are left out of the model, which
       makes it tighter, not looser
   * - netlist
     - final Verilog netlist with scan, the lanes as instances of ``tir_lane``
   * - SPEF
     - extracted parasitics, one file per level; one set of extraction rules serves every
       corner
   * - SDC
     - constraints for the functional mode and the shift mode
   * - spare map
     - every spare cell of the level (group, instance, cell, location, orientation and the
       group's place), ``tir_lane.spares.tsv`` and ``tir_top.spares.tsv``; the top's map also
       marks each cell as unused, claimed or tie
   * - manifest
     - generated list of the files above with their sizes and sha256, the commit, the run that
       made them and each level's LVS verdict from that run

The Liberty views model the functional mode only. The shift mode (every clock at 100 MHz,
``scan_en`` high) is given by its SDC, and the chip times it flat with the netlist and SPEF
or trusts the block's own sign-off, which timed both modes at SS and FF. ``make handoff``
checks each level's LEF against its routed DEF (names, directions, layers and shapes of the
pins, and the outline) and each Liberty view against the LEF, and fails on any difference.
The sign-off command's LVS traced the GDS against the routed database of the same run.

The memory timing views of the kit are typical only, so they carry a 10% derate, and every
figure that rests on them is an estimate. The memories have no layout in the kit. The chip must
replace the abstract cells ``fakeram_256x64`` and ``fakeregfile_128x64`` with real memories of
the same size and pins before tape-out.

Outline and pins
----------------

The block measures 439.776 x 181.440 um (79,793 um2) in releases 1.1 and 1.2, against 470.016 x
194.400 um in release 1.0. Its width follows from the lanes and the 4.644 um channels between
them, its height from the lanes, the sum band above them (90 rows, its top edge on the
2.16 um macro grid, 24.84 um) and the north band of banks and FIFO. The lanes stand in order
along the south edge, with lane 0 at the west end, on a pitch of 55.296 um, so lane ``k``'s
PHY group lies 55.296 um further east than lane ``k-1``'s.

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

The clocks enter and reach their registers as follows. Insertion is the latest arrival at a
register of the clock, counted flat through the top and the lanes from the pin, and skew the
spread of those arrivals. The chip balances its own clock tree against these.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Pin
     - Insertion and skew at SS
     - Insertion and skew at FF
   * - ``core_clk``
     - west edge, M4
     - 414.3 ps, 54.5 ps
     - 269.2 ps, 44.0 ps
   * - ``lane_rclk_k``
     - south edge under lane ``k``, M5
     - 93.6 ps, 2.3 ps
     - 55.1 ps, 2.4 ps
   * - ``acq_clk``
     - north edge, M5
     - 119.2 ps, 68.0 ps
     - 69.6 ps, 42.3 ps
   * - ``ring_clk``
     - west edge, M4
     - not balanced against the others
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
least one cycle of its own clock, with that clock running. They may be released in any order,
and each can be used alone in operation. The effect of each is given in *Caspian-TIR
interface*, section Resets at the ports.

- At power-up every reset must be applied, and ``rst_ring_n`` and ``rst_core_n`` must be low
  together for at least one ``ring_clk`` cycle. The ring channels start in a known state only
  when the two overlap (row T1 of the design review). The coefficient registers have no
  reset, so ``CONTROL.run`` is set only after the first update (row T2, and the programming
  sequence below).
- A reset of a two-clock structure ends only while the clocks of both its sides run. A core
  reset therefore ends in the ring nodes only with ``ring_clk`` running, in the output FIFO
  only with ``acq_clk`` running, and in a lane's elastic buffer only with that lane's
  ``lane_rclk`` running. A lane whose recovered clock is stopped stays not ready, and the
  engine does not align until it runs again.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M7 straps of its grid
(0.544 um wide on a 10.8 um pitch), and the chip connects to them from M8. The block uses its
3% of static IR drop from those pins down (2% in the top and 1% in the lanes), so the chip
must bring the supply to the M7 straps within its own share.

Power is taken over the throughput window of the bench's ``workload`` run (36,712 to
46,121 ns of the bench, 10,000 core cycles of steady output at 8 samples a
cycle), on the final netlists without cell delays, so glitch power is left out. At that power
the signed-off build reads a static drop of 1.26% in the top and 0.38% in a lane. The sign-off
power of the whole block in that window is 170.0 mW at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - mW
   * - eight lanes, 12.97 mW each (each lane's own run)
     - 103.7
   * - memories, their typical views (clock pins gated, idle banks draw leakage)
     - 10.2
   * - memories, assumed by the specification (3 mW a bank, 6 mW a FIFO macro)
     - 36.0
   * - the top's own cells (clock 3.3, registers 8.9, logic 7.9)
     - 20.0
   * - total
     - 170.0

The memory figures count twice on purpose: the sign-off adds the specification's assumed
power to what the memories' typical views give, so the memories' share is an upper estimate.
Over the whole run, with its quiet power-up and coefficient load, the block averages less
(release 1.0 read 154.2 mW that way, with the lanes at 8.79 mW).

Routing
-------

The block's signals use M1 to M7 (the lanes M1 to M6), and its grid uses M1, M2 and M5 to M7.
The chip may route over the block on M8 and above only.

Scan
----

The block has 56 scan chains, each in one clock domain, with ports ``scan_in[55:0]`` and
``scan_out[55:0]`` and one ``scan_en`` for all of them. The lengths are those of the
signed-off build.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Chains
     - Clock
     - Flops
   * - ``6k`` to ``6k+3``
     - ``core_clk``
     - lane ``k``, 869 or 870 each
   * - ``6k+4``
     - ``lane_rclk_k``
     - lane ``k``'s receive side, 247
   * - ``6k+5``
     - ``ring_clk``
     - lane ``k``'s ring node, 139
   * - 48 to 53
     - ``core_clk``
     - the top's core logic, 1,053, 1,061, 1,060, 1,078, 1,052 and 1,052
   * - 54
     - ``acq_clk``
     - the acquisition side, 300
   * - 55
     - ``ring_clk``
     - the top's ring node, 603

Shift runs at 100 MHz with ``scan_en`` high, and the ports have 4.5 ns budgets in shift mode.
The clock gates pass the clock while ``scan_en`` is high. A chain with an odd number of flops
inverts the data, because the scan flop has only an inverted output. In functional mode
``scan_en`` and every ``scan_in`` must be held low.

Spare cells
-----------

Each lane holds 46 groups of spare cells and the top 257 (250 in the 9 GS/s grade), for a fix
made in metal alone. A top
group has two ``INVx1``, an ``INVx2``, a ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``NAND3x1``,
``NOR3x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``AO22x1`` and an
``SDFHx1`` scan flop, all RVT, and a ``TIEHIx1`` and ``TIELOx1`` that hold their inputs. A lane
group has the same without the 3-input gates. Cells are named ``spare_g<group>_<kind>`` and are
found by the query ``spare_*``; the spare maps give every one with its place. Outputs are open,
and an unused flop has its clock, data, scan input and scan enable tied low, so it is in no
chain and never toggles. The chip's own checks need no entry for them: the netlists hold them,
LVS matches them, and the block's equivalence runs prove the netlists with them.

To claim a spare, lift its don't-touch, move its inputs from the group's tie nets to the nets of
the fix, connect its output, and route only the changed nets; no cell moves. A claimed flop
takes its clock from the leaf of the nearest register of that clock that no clock gate drives,
its synchronous reset through a spare gate in front of ``D``, and joins the scan chain of that
register right after it. The specification's Spare cells gives the reach of a group (a complete
group within 10.5 um, for a detour of at most 25 ps at SS; in this release's base grade 98.8%
of the lane's logic cells and 99.5% of the top's have one), the rules for hold and scan, and the size of fix a group serves (a few
gates and one register).

No spare is claimed in release 1.7. The base grade's top holds 257 groups and the 9 GS/s
grade's 250, placed on the free room of each layout by the same grid and rules, and each lane
46 groups.

Programming
-----------

The host reaches every register over the ring, with the word format and the answer rules of
*Caspian-TIR interface*, section Ring. It addresses the top with hop 0 and lane ``k`` with hop
``k+1``, and every response comes back 10 ``ring_clk`` cycles after its request. The rules that
shape host software are these.

- A busy answer means that the request is not done yet, and the host sends the same request
  again.
- Setting writes to one node may be streamed 3 ring cycles apart. A request taken after a
  busy one has overtaken it, so a host that streams sends again from the first busy answer.
- A read or write of a core-side register is answered busy and carried to the core, and the
  same request sent again afterwards is answered ok, with the value for a read. An ok answer
  to a write means that the core has carried it out. The host sends core-side requests to a
  node one at a time, repeating each within 255 ring cycles and with no other request to
  that node in between, until it is answered ok or in reset.
- An in-reset answer means that the node's core side is or was in reset. After one, the host
  starts its sequence again (a bank word from ``BANK_ADDR``, an update from its settings),
  since the reset cleared what the request relied on. A no-target answer means a hop above
  8.

To bring the engine up:

1. Apply the resets as described above and release them. Read ``ID`` at hop 0 until it is
   answered ok with 0x54495231. Before that the answers run from none (ring reset) through in
   reset and busy (the top's replay, 50 ring cycles).
2. Write ``OFFSET`` and ``MF_LEN`` of every lane. ``MF_LEN`` must match the converters'
   multiframe, or the lanes will report marker misses.
3. Load the calibrated sets into the banks through the bank window. Each 64-bit word takes a
   write of ``BANK_ADDR``, ``BANK_DATA_LO``, ``BANK_DATA_HI`` and ``BANK_CMD`` = 3, each one
   at a time as above. A set uses words 0 to 5 and 8 to 13, so 16 sets for eight lanes are
   1,536 words, about 1.2 ms when each request is repeated as soon as its busy answer
   returns. A bank command always ends before the node can take the next request, so the
   host need not poll ``BANK_CMD``. It checks once at the end that ``STATUS.5`` is 0.
4. Write ``LANE_SETS`` and ``PHI_0`` to ``PHI_3``, and, for tracking, ``REF_PHASE_0`` to
   ``REF_PHASE_7``, ``EST_WINDOW`` and ``TRACK_SHIFT``. Leave ``CONTROL.run`` clear.
5. Write ``UPDATE`` = 0xFF, read ``UPDATE`` until an ok answer shows bit 0 clear, and check that
   ``STATUS.4`` is 0.
6. Write ``CONTROL`` with run set (bit 0), and track (bit 1) if wanted.
7. Read ``STATUS`` until aligned (bit 0). Alignment starts by itself once every lane is ready.
   ``ALIGN_FAILS`` may count one failed attempt, which is normal.

The coefficient registers have no reset, so ``run`` is set only after the first update. Output
then flows. Another set is selected by writing ``LANE_SETS`` or ``PHI`` and then ``UPDATE``.
All lanes swap at the same marker, so no output sample mixes two sets.

After a core reset the engine replays its settings, reloads the coefficients from the banks
(if ``run`` is set) and realigns by itself. The bank window registers are cleared. A command
answered ok has run, but the reset may have stopped it (an update), so a host that must know
watches ``STATUS.6``, which is low from the reset until the replay ends.
After a ring reset every setting returns to its default and output stops, while the lanes keep
their coefficients. From release 1.4 clipped words stop counting too, once the replay has
written ``CONTROL.run`` clear. The host repeats steps 2, 4 and 6, and step 5 if it wants another set. The
banks keep their contents through both resets.

The host also watches the output for clipping. From release 1.4 a clipped word counts only
while ``CONTROL.run`` is set, so the words summed before step 6, on whatever the coefficient
registers held, neither count nor set ``STATUS.7``. The host reads ``CLIP_COUNT`` as its base
when it sets ``CONTROL.run``. A set ``STATUS.7`` then means that at least one output sample was
saturated while ``CONTROL.run`` was set, since the last clear, and the growth of ``CLIP_COUNT``
is an upper bound on the clipped words in between. While ``CONTROL.run`` is clear an overdriven
input changes neither. The count stops at 2^32-1 (about 4 s if every word clips) until the next
core reset. Release 1.2 and 1.3 counted every valid word, so their hosts cleared ``STATUS.7``
after the first update.

The host watches ``GROUP_DROPS`` for acquisition overruns, and each lane's ``STATUS`` for buffer
overflow, underflow and marker misses. A drop or a miss is recovered by the engine itself, and
writing 1 clears a sticky bit. A 40-bit estimator result is read as ``EST_COUNT``, the two
words and ``EST_COUNT`` again, and read again if the count moved.

The 9 GS/s grade
----------------

The 9 GS/s grade is a faster grade of the same block, ``tir_top`` of the configuration
``tir_top_9g``, for a product whose converters run at 1.125 GS/s. It has the base grade's
outline, pins, supply pins, macro places and views, so the chip takes either grade in the same
place. Its lane abstract is release 1.0's, byte for byte. Its figures come from the run
``make_signoff_15``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Clock
     - Frequency
     - Inside the block, flat at SS
   * - ``core_clk``
     - 1.125 GHz
     - insertion 385.7 ps, skew 49.9 ps
   * - ``lane_rclk_0`` to ``lane_rclk_7``
     - 562.5 MHz
     - insertion 93.7 ps, skew 2.1 ps; frequency-locked at half ``core_clk``, any phase,
       drifting by up to one cycle as in the base grade
   * - ``acq_clk``
     - 900 MHz
     - insertion 115.6 ps, skew 65.7 ps
   * - ``ring_clk``
     - 100 MHz
     -

``acq_clk`` rises with the core because the engine gives 0.75 output words a core cycle, 843.75 M
words/s at 1.125 GHz. At 900 MHz the acquisition memory must still take at least 93.75% of the
``acq_clk`` cycles on average, as in the base grade, and the FIFO covers a full stall of about
152 ns. At 850 MHz it would have to take 99.3% of them. The bench of the grade keeps ``acq_clk``
at 1,176 ps, so the acquisition side's simulated activity, and its share of the power below, is
that of 850 MHz.

The port budgets are the base grade's in absolute time (0.75 ns on ``rx_*``, 0.59 ns on
``acq_*``, 4.5 ns on ``ring_*``), and so are the insertion and skew limits. The grade's SDC
(``grades/9g/constraints``) differs from the base grade's only in the periods; the shift-mode SDC
is the same file.

Power in the grade's throughput window (36,845 to 45,734 ns of its bench, 10,000 cycles of
889 ps) is 180.7 mW at TT, of which the eight lanes take 13.86 mW each and the memories are
assumed at 3.2 mW a bank and 6.4 mW a FIFO macro on top of their typical views. The static IR
drop is 1.32% in the top and 0.49% in a lane. Hold is +11.7 ps at the top (FF) and +12.6 ps
flat in the shift mode. The top's ``core_clk`` scan chains hold 1,059 or 1,060 flops and a
lane's 869 or 870.

Known limits
------------

- The polyphase branches have 3 taps, the most that the plan accepted. Image rejection is set
  by that choice.
- Marker skew between lanes of up to 16 samples at the pins is supported, and each lane may
  drift by one recovered-clock cycle. More drift overflows or underflows that lane's buffer,
  which restarts it and realigns the engine with a gap in the output.
- The acquisition memory must take at least 93.75% of the ``acq_clk`` cycles on average. The
  FIFO covers a full stall of about 160 ns. Beyond that whole groups are dropped and counted,
  and the port carries no sample index to show the gap.
- ``EST_WINDOW`` above 16 can wrap the estimator's accumulators on a full-scale input.
- A ring reset stops the output until the host writes the settings again.
- A one-cycle core reset, a one-cycle ring reset at the ``ring_clk`` edge where the first
  reset's hold request ends, and a second core reset just after the ring reset can make a ring
  node leave its hold early and write one working copy twice (row Z6 of the design review, not
  mended). It was found with resets of one cycle; no reset length that avoids it was checked.
- ``ID``, like every register, is answered in reset while the core side is in reset.
- Figures that rest on the memories' typical-only timing views are estimates: the timing of
  every path into and out of a bank or FIFO macro (derated by 10%), the hold margin of their
  pins, and the power of the memories, which adds the specification's assumption (3 mW a
  bank, 6 mW a FIFO macro) to their typical views.
- Hold margins are small at the fast corner in the shift mode: 2.5 ps when timed flat across
  the top and the lanes (a lane's scan input into its filter's partial sums). The top's own
  sign-off reads 12.2 ps (FF), and the functional mode has 11.9 ps flat. All are met.
- Crosstalk delay is not analyzed. The sign-off times setup and hold from extracted parasitics
  without the delay that switching neighbours add, and the router does not buffer nets against
  it, so the margins above are the only allowance.
- The top's six ``core_clk`` scan chains hold 1,059 or 1,060 flops each, a little above the
  guide of about 1,000; the ``acq_clk`` chain holds 301 and the ``ring_clk`` chain 603.
- ``CLIP_COUNT`` stops at 2^32-1 after about 4 s of words that all clip, and only a core reset
  clears it.
- A core reset that comes after an ``UPDATE`` or a bank command was answered ok clears what the
  command did, as it clears all core state. A host sees the reset only in in-reset answers or
  in ``STATUS.6`` (row U2 of the design review).
- Core-side requests go to a node one at a time and take two requests each, so loading all
  banks takes about 1.2 ms. A host that repeats later than 255 ring cycles never gets an ok.
- That a bank write ran exactly once cannot be seen through the ring, since writing a word
  twice leaves the same contents. The bench checks it only for ``UPDATE``.
- The spares serve small fixes: a few gates and one register at a place. 1.2% of the lane's
  logic cells and 0.5% of the top's have no complete group within 10.5 um in the base grade. That reach was set
  from the placement estimate of wire capacitance. At the routed top's extracted 0.205 fF per
  um a detour to the edge of it costs about 31 ps, not 25 ps, so every fix is timed from its
  extracted layout. No spare flop has an asynchronous reset.
- Two mutants of the sign-off's draw survive with an argument that no specified port or
  register can see them (top 9, numbered 10 in earlier draws, and lane 104), and one is
  equivalent (top 95), as listed in the design review.
