Release 1.4: clip indication gated by CONTROL.run, in metal alone
==================================================================

Release 1.4 changes one rule of the output clip indication: a flagged word sets ``STATUS.7`` and
counts in ``CLIP_COUNT`` only while ``CONTROL.run`` is set (interface, Output clipping). The
change is made in metal alone on release 1.3's routed spare top, through two of its spare cells,
with every cell and fill cell in its place. The plan is the specification's Metal-only fix of
release 1.4, and its two reviews gave rows X1 to X11 of the design review. The RTL, model and bench
changes are the patches in ``eco/metal/``, which make applies after release 1.2's. This record
holds the runs that decided something, failed ones too, in the order they ran.

The fix
-------

In release 1.4's RTL ``u_ring.clip_seen`` takes ``y_clip & cfg_run``. The stage
(``flow/top/metal.tcl``) finds the clip register, the NOR2 that drives its ``D``, the flag's
inverse behind that NOR2's buffers (``eco_net_26256_``, from the AND5 ``eco41643``), the run
setting's register and the nearest unused AO22 to the AND5's output by query:

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Spare
     - Distance
     - Connections
   * - ``spare_g073_ao22``
     - 6.02 um from the AND5's output, 6.1 um from the run register
     - ``A1`` the flag's inverse ``eco_net_26256_``, ``B1`` the run bit's inverse ``_07113_``,
       ``A2`` and ``B2`` moved to ``spare_g073_hi``, ``Y`` on ``metal_clip_flag`` into the
       buffer ``load_slew12694``

Trials of the stage
-------------------

The first plan put an AO22 as an AND at the clip register's ``D`` (``spare_g037_ao22``) and an
``INVx2`` beside the run register (``spare_g073_inv2``) to drive run across about 100 um.

``metal_a`` edited the netlist, removed the wires of the six changed nets and routed them on the
spare top itself (incremental global route, detailed route). It routed clean in 4 minutes, and
the clip register's input met with 307.7 ps of setup slack at SS and 139.3 ps of hold at FF.
But the router had moved 50 other nets to make room, a ``core_clk`` leaf among them
(``clknet_leaf_127_core_clk_trunk6652``), and those had pieces on every layer up to M7, so no
layer could be held.

``metal_b`` routed the changed nets in a session of their own, in which every other routed net
(37,509) was made special wiring, shape for shape, from the edited layout's DEF, with the global
route of the edit session as guides. The violations fell from 18 to 1 and stayed there for 60
rounds: a short on M2 between the new ``D`` net and the held net ``eco_net_20930_`` at
(99.643, 117.936) um. The held wire ran across the claimed AO22 over its output pin, so the pin
had no access left.

``metal_c`` also routed again each net whose wire crossed a claimed cell on M1 or M2: six over
the AO22 (one of them the tie net ``spare_g037_hi``) and one over the inverter. Thirteen nets
then routed clean, and the stage joined their wiring into the edited layout
(``scripts/metal_splice.py``) with every other net's wiring as it was. The whole sign-off run
``so_metal_a`` on this layout passed every layout, timing and logic check, frozen included
(13 nets rerouted, V6 to M9 unchanged, no cell moved), and failed only the bench, coverage,
mutant and gate-simulation groups, which still ran release 1.2's bench against the new rule
(for example ``CLIP_COUNT 151, expected 244`` in ``reset_ring``). The metal netlist failed the
gate simulation in the same way as the RTL. Its run leg measured 424.6 ps from the clock (the
register's ``QN`` 148.8 ps, the inverter 116.3 ps into 28.9 fF with a 250 ps slew, the AO22
159.4 ps), against the plan's 180 ps, and the run register's other paths lost 14.6 ps.

The review (rows X1 to X6) then showed that the flag's inverse is made beside the run register
and only carried west afterwards, so one AO22 there does the whole fix (row X3). ``metal_d`` is
that fix: 7 nets rerouted (the five of the fix and ``_09883_`` and ``net943``, which crossed the
AO22 on M2), and ``net943`` (scan enable) lost its M6 pieces. Group 37 stays whole, and the old
``D`` net keeps its wiring. The whole sign-off run ``so_metal_b`` on it, with ``--record``, passed
29 checks, release 1.4's bench, coverage (99.5% lines, 99.1% branches), mutants (29 of 30 and 19
of 20) and gate simulation among them, and wrote the configuration's row of
``runs/signoff.csv``. It failed the DRC::

    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (197.39, 119.48) in tir_top; stock blocks have none

The second review found the cause (row X7): the changed nets were routed from M1, and the tie
net ``spare_g073_hi``, rerouted whole, reached the ``A2`` pin of the unused ``spare_g073_oai21``
with an M1 wire across the pin's bar over its V0. The router's rules have no V0, so its own
check was clean. ``metal_e`` routes the changed nets from M2 up, as the rest of the layout is,
and is the release's stage. The sign-off's DRC, frozen, routing and LVS groups passed on it
(``so_metal_c``). Its DRC ran, as in every top sign-off here, on the 168 windows of the die's 836
that the command's default draw takes. That draw found the error above in ``so_metal_b``; that
it is the same draw each time is read from the command's note and was not checked window by
window.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Trial
     - Rerouted nets
     - Layers with changed wiring
   * - ``metal_a``
     - 56 (6 of the fix, 50 neighbours, one a clock leaf)
     - M1 to M7
   * - ``metal_b``
     - did not route (one short at the AO22's pin)
     -
   * - ``metal_c``
     - 13 (6 of the fix, 7 that crossed the claimed cells)
     - M1 to M5 new wiring; M6 and V5 lose two nets' pieces
   * - ``metal_d``
     - 7 (5 of the fix, 2 that crossed the claimed cell)
     - M1 to M5 new wiring; M6 and V5 lose ``net943``'s pieces; one DRC error on M1
   * - ``metal_e``
     - 7, the same nets
     - M2 to M5 new wiring, V1 to V4; M6 and V5 lose ``net943``'s pieces (4.4 um, four cuts)

The new paths of ``metal_e`` (the stage's ``fix_paths`` reports):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - flag leg, through the AO22's ``A1`` into the clip register
     - 284.7 ps
     - 347.3 ps
     - 604.7 ps
     - 165.3 ps
   * - run leg, through ``B1``
     - 396.8 ps
     - 346.8 ps
     - 642.6 ps
     - 159.3 ps
   * - worst path from the run register
     - 101.1 ps
     - 111.0 ps
     - 502.1 ps
     - 46.4 ps

Before the fix the clip register's input had 352.3 ps of setup at SS and 137.3 ps of hold at FF,
and the run register's worst setup path 112.2 ps at SS and its worst hold 42.8 ps at FF.

The picture of the fix's neighbourhood (``doc/images/tir_top_metal_fix.png``, ``make
metal-image``) draws the five nets of the fix in yellow, the two rerouted crossing nets
(``_09883_`` and the scan enable ``net943``) in magenta and the claimed ``spare_g073_ao22`` in
green, over the cells' outlines. The colours were read off the picture against each net's
extent in the final DEF.

The stage reroutes a crossing net whole, so ``net943`` lost its M6 pieces and the masks V5 and
M6 changed, although only the net's M2 wire over the claimed cell had to move. Ripping up a
crossing net only where it crosses the claimed cell would hold V5 and above. That is a known
weakness of the metal-only stage, not tried here.

Sign-off of release 1.4
-----------------------

``make signoff THREADS=8 RUN=make_signoff_11 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit ac3af9e with an empty build folder. It rebuilt the lane, release 1.1's top, release 1.2's
ECO top and release 1.3's spare levels, and each GDS came out as its release signed it off
(lane 35632f77 with its abstract 903ffbbc, top 62df71b6, ECO top 543303ba, spare lane d7adec2a,
spare top 63116e69). Its metal stage gave the layout of ``metal_e`` byte for byte (GDS
fcc35436). The metal top's netlist was proved equal to the synthesis of release 1.4's RTL, and
every bad netlist was rejected with a difference::

    fix_bypassed: the equivalence finds a difference
    flag_tied_off: the equivalence finds a difference
    spare_nand_drives_dsk_seen: the equivalence finds a difference
    spare_nor_drives_acq_valid: the equivalence finds a difference
    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: the equivalence finds a difference
    ring_status_inverted: the equivalence finds a difference

The clip flag case, whose miss stays listed from release 1.2, found its difference this time.
Both sign-off runs passed under the release bars::

    SIGNOFF PASS tir_lane_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tir_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

The metal top's frozen check against release 1.3's final spare top found 0 changes in ports,
placement, base layers, clock tree, pins, pin order, outline and the layers V6, M7, V7, M8, V8
and M9, and its goals held: no cell added, removed, resized or moved, and 7 nets rerouted
against the plan's 13. Release 1.4's bench gave 99.5% of lines, 99.1% of branches and 29 of 30
and 19 of 20 mutants, whose survivors 9 and 95 are those of release 1.3.

Before and after, release 1.3's spare top (``make_signoff_10``) against the metal top
(``make_signoff_11``):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells placed (spares included)
     - 37,279
     - 37,279
   * - spares claimed
     - 0
     - 1 (``spare_g073_ao22``)
   * - setup, worst (SS)
     - +33.072 ps
     - +33.071 ps
   * - hold, worst (FF, shift mode)
     - +9.631 ps
     - +9.576 ps
   * - hold, functional mode at SS and FF
     - +31.5 ps, +10.0 ps
     - +31.5 ps, +10.0 ps
   * - core_clk insertion and skew at the top
     - 371.5 ps, 33.8 ps
     - 371.5 ps, 33.8 ps
   * - static IR drop
     - 1.26%
     - 1.26%
   * - flat timing, functional (setup SS, hold FF) and shift
     - +23.0, +12.8; +28.0, +0.9 ps
     - +23.0, +12.8; +28.0, +0.8 ps
   * - flat core_clk insertion and skew, Gray pointers (worst delay, skew)
     - 379.3, 64.7 ps; 143.4, 22.3 ps
     - 379.3, 64.7 ps; 143.4, 22.3 ps
   * - power, throughput window, TT
     - 170.84 mW
     - 170.84 mW
   * - wire length, all layers and M6
     - 518,197 um, 146,904.3 um
     - 518,216 um, 146,900.0 um
   * - cells added, removed, resized, moved against the start
     - 4,335, 0, 0, 0 (against release 1.2)
     - 0, 0, 0, 0 (against release 1.3)
   * - nets rerouted against the start
     - 1,082
     - 7

The worst hold path (shift mode at FF, from ``scan_in[50]`` to the scan input of
``u_sum.half_west[0][7]``) passes through none of the changed nets, and it lost 0.055 ps. Its
data path and its capture clock are unchanged. The constraints start an input's delay at the
mean clock arrival of the registers at the ports (the specification's port budgets), and that
arrival came out 0.1 ps earlier in the sign-off's report (222.8 to 222.7 ps), with the clock
tree frozen. The flat shift-mode hold of the own checks (``u_lane_0``'s first scan flop behind
``scan_in[3]``) lost about 0.1 ps the same way (input delay 223.7 to 223.6 ps) and reads 0.8 ps
against release 1.3's 0.9 ps. Why the mean arrival moved, with no clock net rerouted, was not
traced further; the extraction of the clock wires beside the rerouted scan-enable net is the
likely place. The other worst slacks of the table moved by less than 0.01 ps.

CI
--

CI (``.ci/run``, which runs ``make ci`` with an empty ``HOME``) runs the bench, coverage and
mutant groups on release 1.4's function through ``signoff/tir_top_metal.toml``, with its lock and
design groups. It passed on a clean clone of commit 68cdc58 in 18 min 3 s, while
``make_signoff_11`` ran beside it, and on a clean clone of commit ed8218e in 14 min 20 s alone.

