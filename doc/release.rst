Caspian-TIR release 1.0
=======================

Release 1.0 is the tag ``release-1.0``. Its design files (RTL, constraints, layout scripts,
sign-off configuration and bench) are those of commit fdc26e6, which the run
``make_signoff_5`` built from a clean clone and signed off. The commits between that one and
the tag change only documents and run records.

Contents
--------

- ``tir_top``, the engine as one hard block, with its eight ``tir_lane`` partitions, eight
  coefficient banks and the two output FIFO macros, in ASAP7 at 1.0625 GHz.
- The RTL, frozen at ``TAPS`` = 3, with the fixes after freeze of rows T4, T5, T7 and T8 of
  *Caspian-TIR design review*.
- The top-level bench and its reference model, a lane-level bench, and the seed sweeps of
  ``reset_lane`` and ``reset_core``.
- Constraints of the functional and the shift mode for both levels, the synthesis and layout
  scripts, the ECO stage, the own checks and their bad-input cases.
- The specification, the interface, the design review and the integration notes.

Sign-off
--------

``make signoff THREADS=8 RUN=make_signoff_5 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit fdc26e6, so both sign-off runs were held to the release bars.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Verdict
   * - ``tir_lane``
     - SIGNOFF PASS, 28 checks passed. Setup +27.7 ps, hold +12.5 ps, static IR drop 0.33%,
       8.79 mW at TT, 21,566 cells placed in 50.652 x 109.080 um.
   * - ``tir_top``
     - SIGNOFF PASS, 30 checks passed. Setup +99.4 ps, hold +2.5 ps (shift mode at FF; +10.2
       ps in the functional mode), static IR drop 0.88%, 154.2 mW at TT with the lanes and
       the assumed memory power, 39,599 cells placed in 470.016 x 194.400 um.

In the same run both netlists were proved equal to the RTL, the top's bad netlist was
rejected, the hand-off views were checked against each other, every own check passed (flat
timing, clock insertion and skew, Gray pointers, latency, channels, SLVT share, four-state
reset, scan shift) and the seed sweeps of ``reset_lane`` (24 seeds) and ``reset_core`` (8)
passed. *Caspian-TIR integration notes* give the figures that the chip needs.

Hand-off files
--------------

``make handoff`` collects, for each level, the GDS, the LEF, Liberty at SS, TT and FF, the final
netlist, one SPEF (the kit has one set of extraction rules, so it serves every corner) and the
SDC of both modes, under ``build/handoff/``. It checks each level's LEF against its routed DEF
and its Liberty views against its LEF, and writes a manifest of every file with its size and
sha256, the commit and the run. The manifest of the release build is kept as
``runs/handoff_manifest.txt``. The views themselves are built, not committed.

The sign-off command's LVS traced each GDS against the routed database of the same run, and
the manifest confirms by checksum that the hand-off GDS is the file it traced. The netlist is
written from that same database, and its equivalence with the RTL is proved (``make
lane-equiv``, ``make top-equiv``), but no check reads the hand-off netlist and the GDS
together.

``make_signoff_4`` ran on a fresh clone with an empty build folder and followed the README's
``make signoff`` alone; ``make_signoff_5`` gave the same layouts and the figures of the README.
Nothing beyond the README was needed on this machine, where ``FLOW_HOME`` is set; the README
now names ``FLOW_HOME``, the build folder and ``THREADS``.

Listed misses and known weaknesses
----------------------------------

- No item is open in ``signoff/pending``.
- Three mutants of the sign-off's draw survive: top 10 and lane 104, which no port or register
  that the interface specifies can see, and top 95, which is equivalent. The design review
  gives each argument. At a release the lane's mutants count the top-level bench alone (28 of
  30 and 15 of 20); the lane bench catches the others.
- A core reset that comes after a command was answered ok clears what the command did, and a
  host sees it only in in-reset answers or ``STATUS.6`` (row U2).
- That a bank write ran exactly once cannot be seen through the ring.
- Hold margins at FF are small: 5.0 ps flat in the functional mode, 5.4 ps flat in shift, and
  2.5 ps in the top's shift mode in its own sign-off.
- The top's six ``core_clk`` scan chains hold 1,042 or 1,043 flops, against about 1,000 in the
  plan.
- The memories' timing views are typical only, and their power is assumed, so every figure
  that rests on them is an estimate.
- The T7 failure recorded at freeze was not seen again on the frozen buffer, so its fix rests
  on reasoning and on the runs of the changed buffer.
