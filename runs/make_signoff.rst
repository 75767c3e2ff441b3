Sign-off from a clean checkout
==============================

``make signoff THREADS=8`` ran on a fresh clone of commit fc6841a, whose build folder held only
what the same clone had built earlier that session at commit 2a7451c. Commit a258168 changed
``tools/tools.mk``, which every stage's content stamp reads, so every stage of both levels ran
again: synthesis, each layout stage, the GDS streams, the views and the hand-off copies. It took
55 minutes 16 seconds on this machine, and the target passed (exit 0). In ``runs.csv`` it is
``make_signoff_1``.

What it ran, in order:

1. ``make lane top handoff``: both levels from the RTL to GDS and their views.
2. ``make lane-equiv top-equiv top-equiv-cases``: equivalence of the lane's stitched placement
   and of the top's final netlist with the RTL, and the top's bad-netlist test.
3. ``signoff run signoff/tir_lane.toml``, then ``signoff run signoff/tir_top.toml``.
4. ``make -k -j2 checks``: the own checks on both final databases.

Results
-------

The layouts came out the same as those of the earlier runs: the lane's GDS has the same sha256
(57449c45), and the top's sign-off figures equal those of ``top_signoff_3`` to the last digit.
The top's GDS has sha256 87fb0b9e.

Equivalence passed on the lane's stitched placement and on the top's final netlist, and the
top's bad netlist gave a difference, as required (verdict lines in the tools notes, section
Log excerpts).

Sign-off, last lines of each run::

    figures: bench_samples_per_cycle=8 bench_cycles=20869 synth_cells=18905 die_area_um2=5525.1
    core_area_um2=5184.8 cell_area_um2=3317.6 wire_length_um=1.0644e+05 power_mw=10.537
    period_ns=0.94118 setup_slack_ns=0.035837 hold_slack_ns=0.011144 timed_endpoints=15718 ...
    SIGNOFF PASS tir_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

    figures: bench_samples_per_cycle=8 bench_cycles=20869 synth_cells=21390 die_area_um2=91371
    core_area_um2=90024 cell_area_um2=5729 wire_length_um=5.1799e+05 power_mw=171.89
    period_ns=0.94118 setup_slack_ns=0.074665 hold_slack_ns=0.010896 timed_endpoints=32944 ...
    SIGNOFF PASS tir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``rtl`` check, now passing::

    PASS  rtl          7 of 7 items passed, 474 s
            note: compared only with scan_en = 0
            note: not a full proof: 101 of 23823 compare points rest on 20000 random cycles
            (u_coef_update.product_high[0][10], u_coef_update.product_high[0][11], ... and 98 more)

IR drop from the sign-off reports: 0.44% in the lane and 0.88% at the top, each lane counted at
the 10.54 mW of its own run. The top's ``drc`` ran the deck on 188 of the die's 940 windows, as
the command chose them, and passed there.

The own checks printed the same lines as in ``own_checks.rst``, every one PASS.

Release bars and more DRC windows
---------------------------------

On the same build, from a clean clone of commit f6cf3ff (configuration and pending list as in
fc6841a), ``signoff run NAME.toml --release`` ran whole on each level, one after the other::

    SIGNOFF PASS tir_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``drc`` check runs the deck on windows that it draws: 36 of the lane's 55 windows of 10 um
and 188 of the top's 940. With the default seed both levels pass, in ``make_signoff_1`` and in
the release runs. ``--only drc --seed 2`` drew other windows on each level and passed on both;
the runs with seeds 3 and 4 on the top are listed in the table of runs. Windows that no seed
drew were not checked.

Timing views of the top
-----------------------

``make signoff`` of commit fc6841a wrote no Liberty view of the top. ``make top-views`` (commit
e7432e9) writes one for SS, TT and FF, each in a session of its own, and ``make handoff``
now collects them. They were written from the same final database. Clock-to-output of
``acq_data[0]`` at the smallest load and slew reads 243.2 ps at SS, 168.7 ps at TT and 126.6 ps at
FF, so no view holds another corner's delays.

Second run, after the bench additions
-------------------------------------

Three checks joined the bench at commit eb5f6e5, each for mutants that had survived the lane's
draw: a core reset released for exactly one cycle (every lane 0 request answered in reset
through the second assertion), a second core reset inside the first one's handshake (no ok
answer before the replay ends), and a lane 0 ``OFFSET`` write taken on the same ring edge as
the top's ``CONTROL.run`` (the first group written starts 8 to 11 samples ahead of the new
offset). ``make signoff`` ran again on a clean clone of eb5f6e5 (``make_signoff_2``). The
layout stages were up to date and did not run; equivalence, both sign-off runs and the own
checks ran whole, in 28 minutes, and the target passed. The own checks printed the same
figures as before.

.. list-table::
   :header-rows: 1

   * - Check
     - ``make_signoff_1``
     - ``make_signoff_2``
   * - lane mutants, all draw
     - 26 of 30 (survivors 9, 24, 26, 28)
     - 28 of 30 (survivors 24, 26)
   * - lane mutants, control draw
     - 18 of 20 (survivors 103, 107; 99 proved equivalent)
     - 19 of 20 (survivor 107; 99 proved equivalent)
   * - top mutants
     - 29 of 30 and 19 of 20 (survivors 10, 91)
     - the same
   * - coverage, lane and top
     - 100% and 99.4%; 99.4% and 99.0%
     - the same
   * - verdicts
     - SIGNOFF PASS on both levels
     - SIGNOFF PASS on both levels, with bench and gatesim passing the new checks

The mutants left were examined without finding a check that the documents justify: 24 needs a
deskew release later than the top ever gives (its branch is never reached, as coverage shows),
26 changes only which words are dropped after an underflow and when the restart comes, both
left open by the documents, 107 raises the lane's ready flag early inside a replay that no port
shows, 10 gives lane 0 a one-cycle valid pulse after a core reset that the top does not act on,
and 91 differs only for multiframe lengths that the documents rule out.

A probe of the same bench found one case where the design breaks the interface: a core reset
released for 2 or more cycles and asserted again draws busy answers from lane 0 about 35 and
45 ns into the second reset, where in-reset answers are promised. It was seen on 3 seeds. The
bench keeps it as an option of ``reset_core`` (``+core_release=5``), which fails; the run list
of the sign-off bench uses the default release of 3 pin cycles, which passes. The design review
lists it as T8.

Third run, at the last commit
-----------------------------

``make signoff`` ran once more on a clean clone of commit 8fcc649 (``make_signoff_3``), after
the bench option for the short core release, the top's timing views and a change to the tools'
make include, which made every stage of both levels run again. It passed in 35 minutes 31
seconds: SIGNOFF PASS on both levels with the figures above, both equivalences and the top's
bad-netlist test as before, and every own check with the same figures. The lane's GDS again
has sha256 57449c45. The top's GDS came out as 805ce599, because the top's stream writes time
stamps into the file, which the lane's does not; its sign-off figures are unchanged.

The top's rtl check
-------------------

The previous top runs left ``rtl`` open: 90 of 7,160 registers, the eight stored carries
``u_sum.partial_carry`` and 82 of the 96 output registers ``u_sum.y``, were reported as having
next states that differ from the RTL, and 14 more ``u_sum.y`` were undecided. What was run to
find the cause, on the same commit:

- The same check on ``top_sum`` alone, synthesized by the same script and written to a DEF
  without placement: PASS, 5 of 5 items, every register proved. With all the top's RTL files
  read and ``top_sum`` as the top: PASS too.
- The check's own RTL reading (read_slang, as its script has it) of ``top_sum`` inside the top,
  written out and compared by Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` with
  its reading of ``top_sum`` alone: 804 of 804 equivalence points proved.
- The netlist: the cone in front of ``u_sum.partial_carry[0]`` holds 83 gates and reads
  ``u_sum.ps_in[k][0][5:0]`` of the eight lanes and nothing else, as the RTL says; that of
  ``u_sum.y[0]`` reads ``partial_a[0]``, ``partial_b[0]`` and ``partial_carry[0]``. Synthesis
  kept all of these registers under their names and polarity (its register record).
- The equivalence checker on the top's synthesized netlist and on its final netlist against the
  RTL: EQUIVALENT both times.
- The check on the synthesized top with ``u_sum.partial_carry*`` under ``[[retimed]]``: PASS,
  with no ``u_sum`` register left unproved. The same with ``u_sum.*``: PASS.

The check's solver wrote no counterexample for these registers. Why the check cannot pair
the eight carries on the whole top was not found. The configuration now lists only those eight
under ``[[retimed]]``, with the findings above as its reason, and ``make signoff`` runs the
equivalence of the top's final netlist with its bad-netlist test beside it.

The short core release of T8 was fixed after RTL freeze, with the other misses above; the
runs that followed are recorded in *Changes after RTL freeze*.
