Release 1.2: output clip indication as a functional ECO
=======================================================

Release 1.2 adds the output clip flags, ``STATUS.7`` and ``CLIP_COUNT`` to the top of release
1.1 (design files of commit 995d8c8, signed off in ``make_signoff_7``) as an ECO on its routed
database. The lane, the frozen RTL, constraints, bench and flow scripts are unchanged. The RTL,
model and bench changes are patches in ``eco/`` that make applies to a copy under
``build/tir_top_eco/src``, and the ECO is the layout stage ``flow/top/eco.tcl`` on release
1.1's final top. This record holds the runs that decided something, failed ones too, in the
order they ran.

Release 1.1 rebuilds unchanged
------------------------------

``clean12_base`` ran ``make lane top top-frozen-check`` on a clean clone of commit 3f3692c with
an empty build folder. The lane's GDS came out as sha256 35632f77 and the top's as 62df71b6, the
sums that release 1.1 signed off, and ``top-frozen-check`` (the recorded sum in
``eco/release_1_1_top.sha256``) passed::

    sha256sum -c eco/release_1_1_top.sha256
    build/tir_top/final/tir_top.gds: OK

What the patch changes
----------------------

``scripts/eco_changes.py`` elaborates the RTL of both releases at word level and compares the
logic that drives each register, memory and lane input. An unchanged module elaborates to the
same cells, so only the modules that the patch touches can differ. It found the 43 new
registers (eight per-sample flags in the sum, the flag's pipeline register, the clear, the
sticky bit and the 32-bit count) and 19 changed registers of the top's ring node: the read
data (``core_data``) behind the widened read multiplexer, and the ring side's transaction,
response and master registers, whose logic reads the address decode that now takes 0x034 to
the core side.

``scripts/eco_cones.py`` then takes the new logic from the patched synthesis, register by
register, back to register, memory and lane outputs and input ports. A net of the new logic
that the layout already computes is taken from the layout: candidates are found by simulating
both netlists on random source values, and each candidate is then proved equal, or
complementary, by an SMT solver over the shared sources. Endpoints whose new logic is the net
that already drives them keep it. The patch is::

    791 nets proved equal to nets of the layout, 145 that simulation matched refuted
    428 endpoints keep the net that drives them in the layout
    603 changed endpoints, 857 new gates in their cones (98 of them inverters of layout nets),
        791 nets taken from the layout, 43 registers added, 0 removed

The ECO stage
-------------

``flow/top/eco.tcl`` reads release 1.1's final database and:

- takes out the fill and opens an incremental global route;
- disconnects the 132 changed endpoints, adds the 900 cells of the patch and reconnects;
- sweeps the 635 gates that nothing reads any more, back to registers and ports;
- places each new cell at the mean of the cells it connects with, the count and sticky bit by
  the read multiplexer's registers, and legalizes with every cell of release 1.1 locked;
- gives each new register the clock and scan-enable nets of its nearest ungated register of
  the same clock, and stitches it into that register's scan chain right after it;
- repairs slew, setup and hold on the new cells and nets only: every other cell and net is
  don't-touch and locked, and the stage stops if a frozen cell has moved;
- routes incrementally, detail-routes, fills, extracts and writes the same reports and views as
  the base flow's final stage.

Runs
----

``eco_a``: the first patch compared the synthesized netlists structurally and copied whole
cones (560 endpoints, 3,379 cells added, 2,613 removed), and repair ran on the whole top. It
resized 6,014 cells of release 1.1 and removed the wires of 3,482 nets, so it no longer was an
ECO. Stopped during detailed routing.

``eco_b``: the same patch with every frozen cell and net don't-touch. Setup repair took the
flag's new adder copy from -757.5 ps to -157.2 ps at global route, and the routed stage ended at
-74.8 ps (``u_sum.y_clip``), with no routing violation. The copy of the final add, placed where
room was left in the sum band, could not meet the cycle.

``eco_c`` and ``eco_d``: logic reuse by simulation alone (55 changed endpoints, 610 cells added,
415 removed). The stage met timing (core_clk +27.7 ps, ring_clk hold repaired once the
endpoints' own nets were made repairable), and the sign-off's slack group passed. Its frozen
check found 7 cells of release 1.1 moved by up to 0.38 um, and the equivalence check of the
routed netlist with the patched RTL failed on a difference at lane 0's ``ring_in_data[42]``
(the checker's lines are in the tools notes, Log excerpts).

Bit 42 is the response status of the ring node. Random simulation had matched nets that
decode one address of the ring (0x034 against 0x033), which differ in one value in 2^17. Every
reuse is now proved by the solver, which refuted 145 of the simulation's matches.

``eco_e``: proved reuse (132 endpoints, 854 cells added, 627 removed). The equivalence check
passed. The stage's own check of frozen cells found 10 moved after ``repair_design`` and 25
after ``repair_timing``, which make room for their buffers whatever the don't-touch; frozen
cells are now locked through repair as well. The flag of the word was then the critical path,
-40.1 ps at the stage's slow corner: the reused final adders, an 8-input OR and the flag
register on an earlier clock leaf than the adders' registers. The patch was changed to register
each sample's flag beside its own final add and to send only their OR to the register block,
one cycle later as before. Latency, ports and every register's behaviour at the ports are
unchanged by that.

``eco_f``: the patch and stage above. The stage's slacks at the slow corner were +26.9 ps on
core_clk (``u_estimator.est_count[31]``, a path of release 1.1) and +28.1 ps on the 470 ps
maximum delay of the ring node's read data into ring_clk. The equivalence check passed. The
first whole sign-off run of the configuration ``signoff/tir_top_eco.toml`` failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 34 ports meet logic with no buffer or pad between: ring_in_data[0], ...

The patch had connected new gates to the input ports' own nets. A port source is now taken
behind the port's input buffer, as every other load reads it.

``eco_g``: the release layout, the same patch with the port sources behind their buffers. The
stage's slacks at the slow corner were +26.2 ps on core_clk and +28.1 ps on the ring node's
crossing, and the equivalence check passed. Its first whole sign-off run passed all 30 checks
and wrote the ECO top's row of ``runs/signoff.csv``.

Sign-off of release 1.2
-----------------------

``clean12_base`` rebuilt release 1.1 in a clean clone (above). ``make_signoff_8`` then ran
``make signoff`` with the release bars in that clone at commit fd29360. Both levels signed off,
and every own check, case, proof and sweep passed, but one equivalence case of the ECO top
ended without a difference::

    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: the equivalence stopped without finding a difference

The checker ended that case with no answer (exit code 2, its lines in the tools notes, Log
excerpts). The netlist with phase 0's clip flag inverted was rejected, but the checker found no relation
between the registers, where run again alone in the development folder it found the
difference. Run once more with the resets named, it ran out of its 900 s budget. The case stays,
its miss is listed in ``signoff/pending``, and a second case inverts the low status bit of the
ring node's output, whose logic the ECO rebuilt and which the checker shows at once.
``make_signoff_9`` ran ``make signoff`` again on commit 8fd2d4a in the same clone::

    SIGNOFF PASS tir_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tir_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

In the same run the three equivalence cases of the ECO top each found their difference::

    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: the equivalence finds a difference
    ring_status_inverted: the equivalence finds a difference

and the proof of the clip count, the hand-off cross-checks with their 11 bad views, every own
check on the ECO top with its nine bad inputs (``runs/own_checks.rst``) and the seed sweeps of
the patched bench passed, so the run ended with exit code 0. The miss of ``make_signoff_8``
stays listed, since the checker's search on that netlist is not repeatable.

The ECO top's GDS is sha256 543303ba in both runs and in the development folder.

Before and after
----------------

Release 1.1 is ``make_signoff_7``, release 1.2 is ``make_signoff_9``. Each release's power is
taken over its own bench's throughput window (35,348 to 44,757 ns and 36,712 to 46,121 ns), of
the same length and traffic.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells added, removed, resized, moved by the ECO
     - (none)
     - 1,368, 635, 0, 0
   * - nets rerouted by the ECO
     - (none)
     - 4,098
   * - frozen check: ports, pins, pin order, outline, placement, clock tree
     - (none)
     - 0 changes beyond the 635 swept cells and 43 new clock sinks listed
   * - cells placed in the top
     - 32,211
     - 32,944
   * - setup at the top's sign-off (SS)
     - +44.1 ps
     - +33.2 ps
   * - hold at the top's sign-off (FF; functional, shift)
     - +12.2 ps, +3.0 ps
     - +9.7 ps, +9.7 ps
   * - flat timing, functional (setup SS, hold FF)
     - +23.0 ps, +13.5 ps
     - +23.0 ps, +12.8 ps
   * - flat timing, shift (setup SS, hold FF)
     - +68.7 ps, +1.0 ps
     - +28.1 ps, +0.9 ps
   * - core_clk insertion and skew, flat (SS)
     - 377.9 ps, 64.0 ps
     - 379.2 ps, 64.7 ps
   * - power of the block in the throughput window (TT)
     - 170.7 mW (top's own cells 19.2)
     - 170.8 mW (top's own cells 19.4)
   * - static IR drop, top
     - 1.26%
     - 1.26%
   * - top scan chains 48 to 53
     - 1,052 or 1,053 flops
     - 1,052 to 1,078 flops

The setup margin at the top fell by 10.9 ps: the worst path is now the ring node's read data
into ``ring_clk``, which the ECO rebuilt with the read multiplexer. The hold margin in the shift
mode rose from 3.0 to 9.7 ps, since the worst shift-mode hold path of release 1.1 lay in the ring
node's logic that the ECO replaced and repaired to a 5 ps margin. Every goal of the ECO's
sign-off configuration (``signoff/tir_top_eco.toml``: at most 1,500 cells added, none moved, at
most 4,500 nets rerouted) was met, and both margins stayed positive.

Not checked
-----------

- The ECO's placement legalized 234 of its cells more than 12 rows (up to 53 um) from where
  they were first put, where no room was left near their sources; timing at sign-off includes
  that.
- Crosstalk delay, as in release 1.1.
