Caspian-TIR releases
====================

Each release is named by the commit whose design files (RTL, constraints, layout scripts,
sign-off configuration and bench) a clean clone built and signed off. Later commits of a
release change only documents and run records.

Release 1.7
-----------

Release 1.7 is commit 54bbbb7, which the run ``make_signoff_15`` built from a clean clone with an
empty build folder and signed off. It mends a crossing fault of the ring node that every earlier
release carried, in the top node and in every lane node of both grades:

- A core reset that met a core-side write moved the acknowledge toggle and raised the hold at
  one core edge. They cross into ``ring_clk`` through separate synchronizers, so the ring side
  could see the acknowledge a cycle first, end the write as not done and then take the hold
  without marking the node. The host's repeat of the write after the replay was then carried
  out on the reset state instead of being answered in reset. The held core side now moves the
  acknowledge only after it sees the ring side's echo of the hold, so the ring side always sees
  the hold first.

The mend and its bench check are the patches in ``eco/ring_order``, applied to a copy after
those of releases 1.2, 1.4 and 1.6. The bench patch adds a synchronizer model with which
``make crossing-order`` runs ``reset_core`` with every node's hold or acknowledge crossing one
flop longer; the hold-late order fails on the RTL before the mend. No port, register or clock
changed. Both levels of both grades are laid out again from the mended RTL by the grade stages.
The top's layout now times the lanes through a scan view of the lane that keeps the checks of
its chains' first flops, since the functional view ties them off and the top's hold repair
never saw its wires into the lanes' chains. The lane's abstract is release 1.0's and both
grades' top abstracts are release 1.5's, byte for byte. Row Z6 of the design review, an older
fault of the hold handshake across a ring reset, is listed and not mended.

Sign-off
~~~~~~~~

``make signoff THREADS=8 RUN=make_signoff_15 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 54bbbb7 with an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane_8g5``
     - SIGNOFF PASS, 29 checks passed (macros, antenna, rebuilt, levels and faults had nothing
       to judge). Setup +27.3 ps, hold +11.8 ps (FF), static IR drop 0.38%, 12.97 mW, 22,126
       cells placed with the spares, frozen against the grade's routed lane. Coverage and
       mutants by the top-level bench 100% of lines, 99.5% of branches, 28 of 30 and 16 of 20.
   * - ``tir_top_8g5``
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and faults had nothing to judge). Setup
       +32.6 ps, hold +11.1 ps (FF), static IR drop 1.26%, 170.0 mW at TT in the throughput
       window, 38,563 cells placed with the spares (257 groups), frozen against the grade's
       routed top. Coverage 99.5% of lines and 99.1% of branches, mutants 29 of 30 and 19 of 20.
   * - ``tir_lane_9g``
     - SIGNOFF PASS, 29 checks passed. Setup +29.3 ps, hold +12.3 ps (FF), static IR drop
       0.49%, 13.86 mW, 22,329 cells placed with the spares. Coverage and mutants by the
       top-level bench 100% of lines, 99.5% of branches, 29 of 30 and 16 of 20.
   * - ``tir_top_9g``
     - SIGNOFF PASS, 31 checks passed. Setup +43.5 ps, hold +11.7 ps (FF, both modes), static
       IR drop 1.32%, 180.7 mW at TT in the throughput window, 37,299 cells placed with the
       spares (250 groups). Coverage 99.5% of lines and 99.1% of branches, mutants 29 of 30 and
       19 of 20.

In the same run the final netlists of all four levels were proved equal to the RTL and the bad
netlists rejected with a difference, release 1.2's clip flag case among them on both tops. The
hand-off views of both grades were checked against each other and the bad views rejected,
every own check passed on both grades' spare levels and failed on each of its bad inputs, both
clip proofs passed and failed on their bad copies, the seed sweeps passed at each grade's core
period, and the crossing order runs passed in both late orders and failed in the hold-late
order without the mend, in each grade. ``runs/release_1_7.rst`` holds the mend, its test and the
runs.

Release 1.6
-----------

Release 1.6 is commit 9a9831a, which the run ``make_signoff_14`` built from a clean clone with an
empty build folder and signed off. It mends two faults of the RTL that releases 1.4 and 1.5
carried in both grades:

- The ring node kept the fact that the core had carried out a core-side write only if no request
  for the node came in the cycle the transfer returned. A core-side write in that cycle, which is
  answered busy and changes nothing, cleared it, so the same write sent again three cycles later
  was carried to the core a second time. Such a write now keeps the fact, and any other request
  still drops it.
- The acquisition reset and each lane's reset went from their synchronizers, which assert at
  once, straight into synchronous logic: about 150 ``acq_clk`` flops of the output FIFO, the
  port flops ``acq_valid`` and ``acq_first`` among them, and the elastic buffer's write hold.
  Both now pass one register in their own clock, as the core and ring resets did.
  ``acq_valid`` and ``acq_first`` fall at the second ``acq_clk`` edge of the reset, and words
  taken from ``rx_*_k`` at the first ``lane_rclk_k`` edge of the reset and later are ignored.

The mend and its bench checks are the patches in ``eco/ring_reset``, applied to a copy after
those of releases 1.2 and 1.4. No port, register or clock changed. Both levels of both grades
are laid out again from the mended RTL through the whole flow by the grade stages, the base
grade as ``GRADE=8g5`` with the base constraints and the 9 GS/s grade as ``GRADE=9g``, each
level with its spare cells. The lane's abstract is release 1.0's, byte for byte, in both
grades, and both grades' top abstracts are release 1.5's grade top's, byte for byte. The ECO,
spare and metal stages that built the base grade of releases 1.2 to 1.4 are no longer run;
they run at commit 4db76de.

Sign-off
~~~~~~~~

``make signoff THREADS=8 RUN=make_signoff_14 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 9a9831a with an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane_8g5``
     - SIGNOFF PASS, 29 checks passed (macros, antenna, rebuilt, levels and faults had nothing
       to judge). Setup +28.5 ps, hold +10.5 ps (FF, shift mode), static IR drop 0.46%,
       13.02 mW, 21,983 cells placed with the spares, frozen against the grade's routed lane.
       Coverage and mutants by the top-level bench 100% of lines, 99.5% of branches, 27 of 30
       and 15 of 20.
   * - ``tir_top_8g5``
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and faults had nothing to judge). Setup
       +51.8 ps, hold +12.2 ps (FF), static IR drop 1.26%, 169.8 mW at TT in the throughput
       window, 35,781 cells placed with the spares, frozen against the grade's routed top.
       Coverage 99.5% of lines and 99.1% of branches, mutants 29 of 30 and 19 of 20.
   * - ``tir_lane_9g``
     - SIGNOFF PASS, 29 checks passed. Setup +33.3 ps, hold +13.1 ps (FF), static IR drop
       0.52%, 13.94 mW, 22,326 cells placed with the spares. Coverage and mutants by the
       top-level bench 100% of lines, 99.5% of branches, 28 of 30 and 15 of 20.
   * - ``tir_top_9g``
     - SIGNOFF PASS, 31 checks passed. Setup +45.3 ps, hold +13.1 ps (FF, both modes), static
       IR drop 1.32%, 181.3 mW at TT in the throughput window, 36,492 cells placed with the
       spares (256 groups). Coverage 99.5% of lines and 99.1% of branches, mutants 29 of 30 and
       19 of 20.

In the same run the final netlists of all four levels were proved equal to the RTL and the bad
netlists rejected with a difference, release 1.2's clip flag case among them on both tops. The
hand-off views of both grades were checked against each other and the bad views rejected,
every own check passed on both grades' spare levels and failed on each of its bad inputs, both
clip proofs passed and failed on their bad copies, and the seed sweeps passed at each grade's
core period. ``runs/release_1_6.rst`` holds the mend, the runs and both grades beside releases
1.4 and 1.5.

Release 1.5
-----------

Release 1.5 is commit 4db76de, which the run ``make_signoff_13`` built from a clean clone with an
empty build folder and signed off. It adds the 9 GS/s grade of the engine:

- Every fast clock is 18/17 of the base grade's: ``core_clk`` 1.125 GHz, each ``lane_rclk``
  562.5 MHz, ``acq_clk`` 900 MHz. ``ring_clk`` and every clock in shift mode stay at 100 MHz.
  Ratios between clocks, rates and latency in cycles and the port budgets in time are the base
  grade's.
- The function is release 1.4's, built through the whole flow from the RTL with the grade's
  constraints: synthesis, scan, floorplan, grid, placement, clock tree, routing, spares, fill,
  extraction and views, by the base grade's stage scripts with ``GRADE=9g``. No RTL changed.
- The grade is pin-compatible: the lane keeps release 1.0's outline, pins and abstract, byte
  for byte, and the top its outline, pins and macro places. Both die areas are the locked goals.
- The grade closed with synthesis at its own clocks and the flow's repair. The lane synthesizes
  at high effort in the grade, which keeps its placed utilization with the spares counted at
  63.64%, within the 2-point tolerance; at medium effort it was 64.09% (``grade_a``).

Sign-off
~~~~~~~~

``make signoff THREADS=8 RUN=make_signoff_13 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 4db76de with an empty build folder. It rebuilt releases 1.0 to 1.4 with their recorded GDS
(lane 35632f77, top 62df71b6, ECO top 543303ba, spare lane d7adec2a, spare top 63116e69, metal
top fcc35436), built the grade and signed off its lane and top.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane_9g``
     - SIGNOFF PASS, 29 checks passed (macros, antenna, rebuilt, levels and faults had nothing
       to judge). Setup +29.1 ps, hold +11.2 ps (FF, shift mode), static IR drop 0.53%,
       14.06 mW, 22,548 cells placed with the spares, frozen against the grade's routed lane.
       Coverage and mutants by the top-level bench 100% of lines, 99.5% of branches, 28 of 30
       and 15 of 20.
   * - ``tir_top_9g``
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and faults had nothing to judge). Setup
       +52.2 ps, hold +12.1 ps (FF, both modes), static IR drop 1.32%, 182.3 mW at TT in the
       throughput window, 36,967 cells placed with the spares, frozen against the grade's
       routed top. Coverage 99.5% of lines and 99.1% of branches, mutants 29 of 30 and 19 of 20.

In the same run both grade levels' final netlists were proved equal to the grade's RTL, and the
bad netlists (the spare cases and the earlier cases run on the grade's top) were rejected with a
difference, release 1.2's clip flag case among them. The hand-off views were checked against each other and the bad views
rejected, every own check passed on the grade's spare levels and failed on each of its bad
inputs, both clip proofs passed and failed on their bad copies, and the seed sweeps passed at
the grade's core period. ``runs/release_1_5.rst`` holds the grade's runs, its budget by path
class before and after and the grade beside release 1.4.

Open and not checked:

- The listed miss of release 1.2 (``equiv_case_clip_flag_inverted``), see ``signoff/pending``.
- The bench is release 1.4's, unchanged: it keeps ``acq_clk`` at 1,176 ps, so the grade's
  core-to-acquisition ratio is not simulated and the acquisition side's share of the power is
  that of 850 MHz. The lane's own bench and the four-state reset check run at the base grade's
  periods.
- No failure rate is given for the synchronizers (row Y1). The grade's worst ``core_clk`` first
  stage has 704.4 ps to resolve at SS, the elastic buffer's ``lap_again`` 435.0 ps before its
  slowest user (492.5 ps in the base grade).
- The DRC of each level runs on the command's sample of its windows; seeds 1 to 4 drew others
  (``runs/release_1_5.rst``).
- Crosstalk delay, glitch power and the memories' own timing and power, as in release 1.4.

Release 1.4
-----------

Release 1.4 is commit ac3af9e, which the run ``make_signoff_11`` built from a clean clone
with an empty build folder and signed off. It changes one rule of the output clip indication and
makes the change in metal alone:

- A clipped word sets ``STATUS.7`` and counts in ``CLIP_COUNT`` only while ``CONTROL.run`` is
  set, by the working copy that the packer reads at the same edge. Words summed before the host
  sets run, on whatever the coefficient registers held, no longer count, and a ring reset stops
  the count once its replay has cleared run. The interface gives the cycle relation and the rows
  where a ``CONTROL`` write or a reset meets a flagged word.
- The fix claims one spare cell of release 1.3's top, ``spare_g073_ao22``, used as an OR of the
  flag's inverse and the run register's inverse beside both. No cell is added, removed, resized
  or moved, and fill stays. Seven nets are rerouted on M2 to M5, one of them loses pieces of M6
  and V5, and V6 and above are unchanged, so the masks V1 to V5 and M2 to M6 change, and M1
  where V1 vias on cell pins are added or removed.
- The top's spare map marks the claimed cell. The lane is release 1.3's spare lane.

The RTL, model and bench changes are the patches in ``eco/metal/``, which make applies after
release 1.2's to a copy of the sources, with a proof of the gated count
(``eco/metal/proof``). The stage (``flow/top/metal.tcl`` with ``metal_route.tcl``,
``metal_import.tcl`` and ``metal_final.tcl``) edits release 1.3's final spare top, routes the
changed nets in a session where every other net is held as fixed wiring, and joins their
wiring back. Its sign-off configuration (``signoff/tir_top_metal.toml``) includes the locked
limits and holds a ``[frozen]`` table against release 1.3's final spare top (ports, placement,
base layers, clock tree, pins, pin order, outline and the layers V6 to M9), with goals set from
the plan: no cell added, removed, resized or moved, and at most 13 nets rerouted.

Sign-off
~~~~~~~~

``make signoff THREADS=8 RUN=make_signoff_11 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit ac3af9e with an empty build folder. It rebuilt the lane, release 1.1's top,
release 1.2's ECO top and release 1.3's spare levels with their recorded GDS (lane 35632f77,
top 62df71b6, ECO top 543303ba, spare lane d7adec2a, spare top 63116e69), ran the metal-only
stage and signed off the spare lane and the metal top. The sign-offs of the earlier releases
were not run again, since their GDS equal the ones signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane_spares``
     - SIGNOFF PASS, 29 checks passed (macros, antenna, rebuilt, levels and faults had nothing
       to judge), with release 1.3's figures: setup +27.7 ps, hold +12.5 ps, static IR drop
       0.42%, 13.15 mW, 22,256 cells placed, and its frozen check against release 1.0's lane.
   * - ``tir_top_metal``
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and faults had nothing to judge). Setup
       +33.1 ps, hold +9.6 ps (FF, shift mode), static IR drop 1.26%, 170.8 mW at TT in the
       throughput window, 37,279 cells placed, as in release 1.3. Frozen against release 1.3's
       final spare top: ports, placement, base layers, clock tree, pins, pin order, outline and
       V6 to M9 unchanged, no cell added, removed, resized or moved, 7 nets rerouted. Coverage
       99.5% of lines and 99.1% of branches, mutants 29 of 30 and 19 of 20 on release 1.4's
       bench.

In the same run the metal top's netlist was proved equal to the synthesis of release 1.4's RTL,
and both bad fixes, the spare cases and the earlier cases, run on the metal top, were rejected
with a difference, the clip flag case of release 1.2 among them this time. The hand-off views were checked against each other and the bad
views rejected, every own check passed on the spare lane and the metal top and failed on each
of its bad inputs, both clip proofs passed and failed on their bad copies, and the seed sweeps
passed on release 1.4's bench. ``runs/release_1_4.rst`` holds the metal runs and the
before-and-after table.

Open and not checked:

- The listed miss of release 1.2 (``equiv_case_clip_flag_inverted``), see ``signoff/pending``.
- ``CLIP_COUNT`` at 2^32-1 with ``CONTROL.run`` toggling is proved, not simulated, since the
  bench cannot preload the count.
- The thinnest margin, flat hold in the shift mode at FF, reads 0.8 ps against release 1.3's
  0.9 ps: an input's delay starts at the registers' mean clock arrival, which came out about
  0.1 ps earlier with the clock tree frozen (``runs/release_1_4.rst``). The top's own worst
  hold lost 0.055 ps the same way.
- Antennas of the fix's new wires (the kit has no antenna rules), crosstalk delay, glitch power
  and the memories' own timing and power, as in release 1.3.
- The metal-only stage reroutes a net that crosses a claimed cell whole, so the scan enable
  ``net943`` lost its M6 pieces and V5 and M6 changed. Ripping up such a net only where it crosses
  the cell would hold V5 and above; that is a known weakness of the stage.

Release 1.3
-----------

Release 1.3 is commit 8ba9128, which the run ``make_signoff_10`` built from a clean clone
with an empty build folder and signed off. It adds spare cells to both levels for metal-only
fixes and changes no function:

- Each lane holds 46 groups of 13 spare gates (two ``INVx1``, ``INVx2``, ``BUFx2``, ``NAND2x1``,
  ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``AO22x1`` and an
  ``SDFHx1`` scan flop) with a tie-high and a tie-low cell, and the top 255 groups that add
  ``NAND3x1`` and ``NOR3x1``. Their inputs are tied, their outputs open, and each unused flop has
  no clock edge and is in no chain.
- The groups stand on a checkerboard grid derived from a 25 ps detour budget, moved onto free
  sites. 96.8% of the lane's logic cells and 99.6% of the top's have a complete group within
  10.5 um. The lane's count is held by its utilization tolerance (63.75% placed, with the
  spares counted).
- Cells are named ``spare_g<group>_<kind>``, and each level's spare map goes with its hand-off
  views. The specification's Spare cells says how a later ECO claims a spare.

The RTL, constraints, bench, proof and the flow scripts of releases 1.0 to 1.2 are unchanged,
and ``make`` still builds the lane of release 1.0, the top of release 1.1 and the ECO top of
release 1.2 with the GDS that those releases signed off, which ``make signoff`` checks. The
spare stages (``flow/lane/spares.tcl``, ``flow/top/spares.tcl``) run on those final databases
with every earlier cell locked and unsized. Their sign-off configurations
(``signoff/tir_lane_spares.toml``, ``signoff/tir_top_spares.toml``) include the locked limits and
hold a ``[frozen]`` table against the earlier final database, whose only exception is the
spares and their tie cells, and goals set from the plan: no cell moved, resized or removed, at
most 690 and 4,335 cells added and at most 920 and 5,100 nets rerouted.

Sign-off
~~~~~~~~

``make signoff THREADS=8 RUN=make_signoff_10 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 8ba9128 with an empty build folder, so both sign-off runs were held to the release bars.
It rebuilt the lane, release 1.1's top and release 1.2's ECO top with their recorded GDS
(lane 35632f77, top 62df71b6, ECO top 543303ba), ran both spare stages and signed off the spare
levels. The sign-offs of release 1.0's lane, release 1.1's top and release 1.2's ECO top were
not run again, since their GDS equal the ones signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane_spares``
     - SIGNOFF PASS, 29 checks passed (macros, antenna, rebuilt, levels and faults had nothing
       to judge). Setup +27.7 ps, hold +12.5 ps, static IR drop 0.42%, 13.15 mW at TT in the
       throughput window, 22,256 cells placed. Frozen against release 1.0's final lane: no
       port, netlist, logic, placement, clock-tree, pin, pin-order or outline change but the
       spares, 690 cells added, none moved, resized or removed, 117 nets rerouted. Its
       abstract equals release 1.0's (sha256 903ffbbc).
   * - ``tir_top_spares``
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and faults had nothing to judge).
       Setup +33.1 ps, hold +9.6 ps (FF, shift mode), static IR drop 1.26%, 170.8 mW at TT in
       the throughput window with the lanes and the assumed memory power, 37,279 cells placed
       in 439.776 x 181.440 um. Frozen against release 1.2's final top in the same way: 4,335
       cells added, none moved, resized or removed, 1,082 nets rerouted. It reads the spare
       lane's views and GDS.

In the same run both spare levels' netlists were proved equal to their RTL, and the bad
netlists of the spare levels (two spare gates that take over a register's data net) and the
top's earlier cases, run on the spare top, were rejected: each with a difference but the clip
flag case, which ended with no answer again and stays a listed miss. The hand-off views of both
spare levels were checked against each other and their 11 bad views rejected, every own check
passed on the spare levels and failed on each of its 10 bad inputs, the proof of the clip count
passed and failed on its two bad copies, and the seed sweeps of ``reset_lane`` (24 seeds) and
``reset_core`` (8) passed on the patched bench. ``runs/release_1_3.rst`` holds the spare runs
and the before-and-after table of both levels.

Not checked
~~~~~~~~~~~

- No fix has been made through the spares, so their claiming rules rest on the review's cases.
- 3.2% of the lane's logic cells and 0.4% of the top's have no complete group within the 25 ps
  detour budget.
- Crosstalk delay, glitch power and the memories' own timing and power, as in release 1.2.

Release 1.2
-----------

Release 1.2 is commit 8fd2d4a, which the run ``make_signoff_9`` built from a clean clone and
signed off. It adds an output clip
indication to the top, as a functional ECO on the routed top of release 1.1:

- Beside each sample's final add a flag is registered when the sample saturated. Their OR, the
  word's flag, crosses the die in one bit to a pipeline register beside the ring node's read
  multiplexer.
- A flagged word sets ``STATUS.7`` (sticky, cleared by writing 1) and increments
  ``CLIP_COUNT`` at 0x034 (32 bits, saturating), two core cycles after it leaves the final
  add. Output data, latency and throughput are those of release 1.1.

The frozen RTL, constraints, bench and flow scripts are unchanged, and ``make top`` still builds
release 1.1's top with the GDS that release 1.1 signed off, which ``make signoff`` checks. The
RTL, model and bench changes are patches in ``eco/``, applied by make to a copy. The ECO stage
(``flow/top/eco.tcl``) adds the patch's cells to release 1.1's routed top with every cell of
that top locked, and routes incrementally. Its own sign-off configuration
(``signoff/tir_top_eco.toml``) holds the same limits, a ``[frozen]`` table against release
1.1's final database and goals on the ECO's size.

Sign-off
~~~~~~~~

``make signoff THREADS=8 RUN=make_signoff_9 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit 8fd2d4a, so both sign-off runs were held to the release bars. Its
layouts came from ``clean12_base``, which had rebuilt both levels of release 1.1 from a clean
clone with an empty build folder and reproduced their GDS (lane 35632f77, top 62df71b6), and
from ``make_signoff_8``, the same clone at commit fd29360, which applied the ECO (top GDS
543303ba). That run passed every step but the ECO's equivalence cases (below); the two commits
after it add an equivalence case, list the miss of another and add the layout picture.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane``
     - SIGNOFF PASS, 28 checks passed (frozen, macros, antenna, rebuilt, levels and faults had
       nothing to judge). The lane of release 1.0, with the same GDS and figures: setup
       +27.7 ps, hold +12.5 ps, static IR drop 0.42%, 13.15 mW at TT in the throughput window.
   * - ``tir_top_eco``
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and faults had nothing to judge).
       Setup +33.2 ps, hold +9.7 ps (FF, both modes), static IR drop 1.26%, 170.8 mW at TT
       in the throughput window with the lanes and the assumed memory power, 32,944 cells
       placed in 439.776 x 181.440 um. Frozen against release 1.1's final top: no port, pin,
       outline or clock-tree change but the 43 new registers, no cell moved or resized, 635
       cells swept, 1,368 added and 4,098 nets rerouted, within the ECO's goals of 1,500 cells
       and 4,500 nets.

In the same run the lane's and the ECO top's netlists were proved equal to their RTL, the ECO
top's three bad netlists were rejected with a difference each, the hand-off views
of the lane and the ECO top were checked against each other and their 11 bad views rejected,
every own check passed on the ECO top and failed on each of its nine bad inputs, the proof of
the clip count passed and failed on its two bad copies, and the seed sweeps of ``reset_lane``
(24 seeds) and ``reset_core`` (8) passed on the patched bench. ``runs/release_1_2.rst`` holds
the ECO's runs and its before-and-after table.

Not checked
~~~~~~~~~~~

- Crosstalk delay, as in release 1.1: the margins at sign-off are the only allowance for it.
- Glitch power: the activity comes from a simulation without cell delays.
- The memories' timing and power come from typical-only views and assumed figures, so every
  figure that rests on them is an estimate.
- No check reads the hand-off netlist and the GDS together. The sign-off's LVS traced each GDS
  against the routed database of the same run, and the netlist is written from that database
  and proved equal to the RTL.
- The saturation of ``CLIP_COUNT`` at 2^32-1 is proved on the patched RTL of ``top_ring`` and
  not simulated, since it takes 2^32 clipped words.

Listed misses and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff/pending`` lists one miss of the project's own tests. The equivalence case that
  inverts phase 0's clip flag in the ECO top ended with no answer (exit 2) in
  ``make_signoff_8``, so the check rejected the netlist but did not show the difference. It
  found the difference in ``make_signoff_9`` and when the case ran alone. The checker's search is not repeatable on this
  netlist, whose flag reaches a compared pin only through five registers and the ring node.
- Two mutants of the sign-off's draw survive the patched bench, top 9 and top 95, the same two
  as in release 1.1 and outside the patch's lines; the design review gives their arguments.
- ``CLIP_COUNT`` saturates after about 4 s of words that all clip, and only a core reset clears
  it (row V1). The change asked for a saturating count.
- The top's six ``core_clk`` scan chains hold 1,052 to 1,078 flops, against about 1,000 in the
  plan: the ECO's 43 registers joined the chains of their nearest registers.
- Hold in the shift mode at FF is thin when timed flat across the top and the lanes (0.9 ps, a
  lane's first scan flop behind its ``scan_in`` port). The top's own sign-off reads 9.7 ps.
- The 470 ps crossing of the ring node's read data into ``ring_clk`` keeps 28.1 ps flat in the
  shift mode, against 68.7 ps for the worst shift path of release 1.1: the ECO rebuilt the read
  multiplexer and the capture of its data.
- The earlier weaknesses stand: row U2, a bank write that ran exactly once cannot be seen
  through the ring, and the T7 failure recorded at freeze was not seen again.

Release 1.1
-----------

Release 1.1 is commit 995d8c8, signed off by the run ``make_signoff_7``. It recovers the top's
area and power without changing the function or giving away a target:

- The router's crosstalk buffering of nets into and over the lanes is turned off (about 9,000
  buffers in release 1.0, which no limit asked for).
- The sum adds neighbouring lanes in pairs and halves, and each lane's sum input registers are
  fenced above the lane, so the sum band needs 90 rows instead of 140, and the channels between
  the lanes are 4.644 um instead of 8.964 um. The top is 439.776 x 181.440 um (79,793 um2),
  12.7% below release 1.0.
- Each coefficient bank's clock and the output FIFO's write clock are gated, because a
  memory's clock pin draws its power whether it is accessed or not.
- Power and the IR drop at that power are taken over the workload's throughput window, not
  over the whole run with its quiet boot.

The function is unchanged: the testbench of release 1.0 is locked and passes, both netlists
are proved equal to the RTL, and the latency is still 8 cycles.

Sign-off
~~~~~~~~

``make signoff THREADS=8 RUN=make_signoff_7 SIGNOFF_ARGS=--release`` ran on a clean clone of commit
995d8c8, so both sign-off runs were held to the release bars. It took the layouts of
``make_signoff_6``, which had rebuilt every stage from a clean clone of 66d7576 with an empty
build folder and signed both levels off with the same figures; the two commits differ only in
the tools' notes and in a fix to the own checks' bad-input cases.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane``
     - SIGNOFF PASS, 28 checks passed (frozen, macros, antenna, rebuilt, levels and faults had
       nothing to judge). Setup +27.7 ps, hold +12.5 ps, static IR drop 0.42%, 13.15 mW at TT
       in the throughput window, 21,566 cells placed in 50.652 x 109.080 um. The lane is that
       of release 1.0, with the same GDS.
   * - ``tir_top``
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and faults had nothing to
       judge). Setup +44.1 ps, hold +3.0 ps (shift mode at FF; +12.2 ps in the functional
       mode), static IR drop 1.26%, 170.7 mW at TT in the throughput window with the lanes
       and the assumed memory power, 32,211 cells placed in 439.776 x 181.440 um.

In the same run both netlists were proved equal to the RTL, the top's bad netlist was
rejected, the hand-off views were checked against each other and their 11 bad views rejected,
every own check passed (flat timing, clock insertion and skew, Gray pointers, latency,
channels, SLVT share, four-state reset, scan shift) and failed on each of its nine bad inputs,
and the seed sweeps of ``reset_lane`` (24 seeds) and ``reset_core`` (8) passed.
*Caspian-TIR integration notes* give the figures that the chip needs, and
``runs/release_1_1.rst`` the runs behind this release.

Not checked
~~~~~~~~~~~

- Crosstalk delay. The sign-off times setup and hold from extracted parasitics without the
  delay that switching neighbours add, and release 1.1 no longer has the router buffer nets
  against it. The margins at sign-off are therefore the only allowance for it.
- Glitch power: the activity comes from a simulation without cell delays.
- The memories' timing and power come from typical-only views and assumed figures, so every
  figure that rests on them is an estimate.
- No check reads the hand-off netlist and the GDS together. The sign-off's LVS traced each
  GDS against the routed database of the same run, and the netlist is written from that
  database and proved equal to the RTL.

Listed misses and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No item is open in ``signoff/pending``.
- Three mutants of the sign-off's draw survive the top's bench: top 9 (numbered 10 in earlier
  draws) and lane 104, which no port or register that the interface specifies can see, and
  top 95, which is equivalent. The design review gives each argument. At a release the lane's
  mutants count the top-level bench alone (28 of 30 and 15 of 20); the lane bench catches the
  others. The bench was locked for release 1.1, so no test was added.
- A core reset that comes after a command was answered ok clears what the command did, and a
  host sees it only in in-reset answers or ``STATUS.6`` (row U2).
- That a bank write ran exactly once cannot be seen through the ring.
- Hold margins in the shift mode at FF are thin: 1.0 ps timed flat across the top and the
  lanes, at a lane's first scan flop behind its ``scan_in`` port, and 3.0 ps in the top's own
  sign-off. The functional mode has 13.5 ps flat and 12.2 ps in the sign-off.
- The top's static IR drop rose from 0.89% to 1.26% of its 2% share. The worst point is the
  upper FIFO macro, which on the narrower die lies between two of the 10.8 um-pitch M7
  straps, where release 1.0 had one over it.
- The top's six ``core_clk`` scan chains hold 1,052 or 1,053 flops, against about 1,000 in the
  plan.
- The T7 failure recorded at freeze was not seen again on the frozen buffer, so its fix rests
  on reasoning (row U16) and on the runs of the changed buffer.

Hand-off files
--------------

``make handoff`` collects, for each level, the GDS, the LEF, Liberty at SS, TT and FF, the final
netlist, one SPEF (the kit has one set of extraction rules, so it serves every corner) and the
SDC of both modes, under ``build/handoff/``. It checks each level's LEF against its routed DEF
and its Liberty views against its LEF, and writes a manifest of every file with its size and
sha256, the commit and the run. The manifest of the release build is kept as
``runs/handoff_manifest.txt``. The views themselves are built, not committed.

Release 1.0
-----------

Release 1.0 is commit fdc26e6, whose design files the run ``make_signoff_5`` built from a clean
clone and signed off under the release bars. Its documents were completed up to commit 834fa67.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane``
     - SIGNOFF PASS, 28 checks passed. Setup +27.7 ps, hold +12.5 ps, static IR drop 0.33%,
       8.79 mW at TT over the whole workload run, 21,566 cells placed in 50.652 x 109.080 um.
   * - ``tir_top``
     - SIGNOFF PASS, 30 checks passed. Setup +99.4 ps, hold +2.5 ps (shift mode at FF; +10.2
       ps in the functional mode), static IR drop 0.88%, 154.2 mW at TT over the whole
       workload run with the lanes and the assumed memory power, 39,599 cells placed in
       470.016 x 194.400 um.

Its weaknesses then were those listed for release 1.1 above, and the top's 39,599 placed cells,
about 9,000 of them crosstalk buffers. ``runs/baseline_1_0.rst`` measures its power in the
throughput window.
