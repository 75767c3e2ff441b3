Caspian-TIR design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the statement of work and the plan. They worked concrete cases through it step by step,
recomputed its budgets, and reported only faults that they could show with a failing case.
Rows R1 to R11 come from that review. The plan was then changed in the ways that the review
asked for, and the changed plan was reviewed again in the same way, which gave rows S1 to S5.
Every fix below is part of *Caspian-TIR specification*.

Bench runs are named by their ``+test`` argument. Flow runs are the sign-off command's checks
and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``acq_ready`` only enabled the output register. A memory controller that raises ready
       after it sees valid never sees valid, the FIFO fills in about 170 core cycles, and every
       group is dropped.
     - high
     - Two-entry output stage that loads while ``acq_ready`` is high or ``acq_valid`` is low,
       so ``acq_valid`` never waits for ``acq_ready``.
     - ``backpressure`` (ready after valid, random ready), ``workload`` (samples per cycle)
   * - R2
     - The kit's RAM model ORs a write into the old word and reads X while idle, so a
       rewritten coefficient set reads back as the OR of both sets, or as X.
     - medium
     - Own models of both macros with the LEF's pin names, which overwrite and hold read data
       while idle.
     - ``coef`` (a set rewritten with fewer ones and read back)
   * - R3
     - A read of lane 2 becomes a response with hop 0 at lane 2, and lanes 3 to 7 each take it
       as their own request, so the host gets lane 7's value. Hops of 9 or more get no answer.
     - high
     - Only requests are decoded and decremented. Responses pass unchanged with a status in
       the hop field, and the return register answers untaken requests with no-target.
     - ``ring`` (every node at hops 0 to 8, and hops 9 to 15)
   * - R4
     - Lanes 16 cycles apart at the pins can be 19 apart at the delay-line inputs (buffer start
       phase and synchronizer 2, clock skew 1), so a window of 16 rejects them on every
       attempt.
     - high
     - Wider alignment window and a 32-sample delay line. The window was widened again under
       S5.
     - ``deskew`` (pin skews 0 and 16 at several lane phases align, 28 fails and re-arms)
   * - R5
     - The ring's 10-bit word address reaches 4 KB, but the banks hold 16 KB, so the
       calibrated sets can be neither loaded nor read back.
     - medium
     - Bank window in the top node (address, two data registers, go and busy).
     - ``coef`` (write and read back in every bank)
   * - R6
     - The elastic buffer was reset from one side only. After a lane reset the reader keeps
       stepping while the writer restarts, the data age lands anywhere from 0.5 to 7.5 cycles,
       and one cycle of drift slips in half the cases. After a core reset the counted fill can
       be 8 to 15 and never recovers.
     - high
     - Each side's reset is synchronized into the other, both sides hold while either is
       asserted, and the buffer restarts at 4 entries after both end and after any overflow or
       underflow. ``lane_ready`` gates alignment.
     - ``reset_lane`` and ``reset_core`` (each followed by one cycle of drift without slip, and
       a forced overflow with recovery)
   * - R7
     - After a ring reset alone following an odd number of writes, the core sees a new toggle
       and writes 0 to address 0. A core reset alone replays the last write, and a read after
       it returns the ring copy, not the value in use.
     - high
     - Both ends of each handshake see both resets and re-base without a transfer. Settings
       have one master copy in the ring node, which is replayed into the core after either
       reset, with busy answers until the replay ends.
     - ``ring``, ``reset_ring`` and ``reset_core`` (no spurious write, readback equals the
       setting in use, an access in the first cycle after each reset)
   * - R8
     - A core or acquisition reset in the middle of a 3-word group leaves the acquisition side
       without framing, and it decodes every later sample from the wrong bits.
     - medium
     - ``acq_first`` marks word 0 of every group. Such a reset withdraws ``acq_valid`` and
       loses the partial group.
     - ``reset_core``, ``reset_acq`` and ``backpressure`` (re-framing on ``acq_first``, every
       later sample checked)
   * - R9
     - The top's grid and supply pins were on M8, which the top may not use, so the chip would
       lose M8 over the block.
     - medium
     - The top's grid ends at M7, whose straps are its supply pins, and the lane's grid ends
       at M6.
     - routing check of both levels, the floorplan check of layers
   * - R10
     - The update unit needs a base and a derivative word for every output word from one
       single-port bank, so one output word a cycle cannot be met.
     - medium
     - One output word every two cycles with two multipliers, ``4*TAPS`` cycles a lane.
     - ``coef`` (every shadow coefficient and the swap checked)
   * - R11
     - About 2,600 ``core_clk`` flops a lane (3,400 at ``TAPS = 3``) in two chains exceed the
       chain limit of about 1,000, and more chains after hardening would change the lane's
       pins.
     - medium
     - Four ``core_clk`` chains, one ``lane_rclk`` chain and one ``ring_clk`` chain in the lane.
     - scan shift simulation through every chain, the scan check of chain count and length
   * - S1
     - Tracking took phi straight from the phase accumulator. On a calibrated input with no
       skew error the correlation with a lane's first difference is not zero, and it is a sum
       over the window rather than a Q1.15 phase, so the first window end writes a large false
       phi and the images return.
     - high
     - Tracking integrator. Each window end adds the difference between the scaled phase
       correlation and the calibrated reference (``REF_PHASE``), shifted by ``TRACK_SHIFT``,
       to a saturating phi that starts from ``PHI``.
     - ``estimator`` (accumulators against the model, phi integrated from the difference)
   * - S2
     - The update unit cleared busy after the arm. A second update written between the arm and
       the marker rewrote shadow words of armed lanes, so at the marker they took words of
       both sets.
     - high
     - The update stays busy until every selected lane has swapped, a command while busy is
       rejected (tracking starts are skipped), and no shadow is written while its lane is
       armed.
     - ``coef`` (a second update while the first is busy is rejected, and no lane swaps a
       mixed set)
   * - S3
     - The plan's core reset cleared the whole core domain, the lanes' coefficient registers
       included, while the banks kept the sets. After the replay the lanes realigned and the
       top wrote output computed with cleared coefficients until the host reloaded them.
     - high
     - When the top's replay ends with ``CONTROL.run`` set, an update of all lanes starts by
       itself, and alignment waits while the reload is pending.
     - ``reload`` (output resumes only with the restored coefficients and offsets)
   * - S4
     - The top's IR budget of 2% was to be met with the top's cells and macros only, but the
       eight lanes draw their current through the top's grid to their M6 supply pins, so the
       top's drop was understated.
     - medium
     - The top's power analysis takes each hardened lane at its own routed power, injected at
       its supply pins. The lane's sign-off run must come before the top's.
     - IR check of the top with the lanes' own power
   * - S5
     - Two lanes that drifted one recovered-clock cycle in opposite directions keep 4 cycles
       of that drift in their buffers. After a lane reset the spread at the delay-line inputs
       is 16 + 3 + 4 = 23 cycles, so a window of 20 rejects every attempt and the engine never
       realigns.
     - high
     - Window of 24 cycles. The count at release is then at most 30 and the read delay at most
       31, which still fits the 32-sample line.
     - ``reset_lane`` (drift, then a lane reset and realignment), ``drift``, ``deskew``
