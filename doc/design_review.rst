Caspian-TIR design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the statement of work and the plan. They worked concrete cases through it step by step,
recomputed its budgets, and reported only faults that they could show with a failing case.
Rows R1 to R11 come from that review. The plan was then changed in the ways that the review
asked for, and the changed plan was reviewed again in the same way, which gave rows S1 to S5.
Rows T1 to T8 are hazards found in the behaviour that the RTL settled, when the
documents were brought up to the design as built. Every fix below is part of *Caspian-TIR
specification*, *Caspian-TIR interface* or *Caspian-TIR integration notes*.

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
     - ``coef`` (a word rewritten with fewer ones and read back)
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
     - Each side's reset reaches the other through a request and echo handshake, both
       pointers stay at zero until each side has seen the other, and the buffer restarts at a
       seen fill of 4 to 6 after both end and after any overflow or underflow.
       ``lane_ready`` gates alignment.
     - ``reset_lane`` (lane reset, then drift without slip, and a forced overflow and
       underflow with recovery), ``reset_core`` (core reset, then drift of every lane)
   * - R7
     - After a ring reset alone following an odd number of writes, the core sees a new toggle
       and writes 0 to address 0. A core reset alone replays the last write, and a read after
       it returns the ring copy, not the value in use.
     - high
     - A ring reset never moves the toggles, and a core reset re-bases both ends without a
       transfer. Settings have one master copy in the ring node, which is replayed into the
       core after either reset, with busy answers until the replay ends.
     - ``reset_ring`` (ring reset after an odd number of top-node transfers, the last an
       update), ``reset_core`` (in-reset answers, then an access from the first ring cycle
       after the release), ``ring`` (readback equals the setting in use after a core reset)
   * - R8
     - A core or acquisition reset in the middle of a 3-word group leaves the acquisition side
       without framing, and it decodes every later sample from the wrong bits.
     - medium
     - ``acq_first`` marks word 0 of every group. Such a reset withdraws ``acq_valid`` and
       loses the partial group.
     - ``reset_core``, ``reset_acq`` (after word 0 and after word 1 of a group) and
       ``backpressure`` (re-framing on ``acq_first``, every later sample checked)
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
     - One output word every two cycles with two multipliers, 12 cycles a lane at
       ``TAPS = 3``.
     - ``coef`` (every shadow coefficient and the swap checked)
   * - R11
     - About 2,600 ``core_clk`` flops a lane (3,400 at ``TAPS = 3``) in two chains exceed the
       chain limit of about 1,000, and more chains after hardening would change the lane's
       pins.
     - medium
     - Four ``core_clk`` chains, one ``lane_rclk`` chain and one ``ring_clk`` chain in the
       lane, 861 flops in each ``core_clk`` chain at the first placement.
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
     - The coefficient registers have no reset. When the top's replay ends with
       ``CONTROL.run`` set, an update of all lanes starts by itself with the current
       settings, and alignment waits while the reload is pending.
     - ``reload`` (new sets and phi written without an update, then a core reset, and output
       resumes only with the reloaded coefficients)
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
     - Window of 24 cycles. The release comes 3 cycles after the last lane's marker enters its
       line, so the first lane's ``L`` is at most 27 and its read delay at most 29, inside the
       32-sample line.
     - ``reset_lane`` (realignment after one lane drifted, pin skews up to 16), ``drift``,
       ``deskew``. Two lanes drifted in opposite directions before a realignment are not run
       yet.
   * - T1
     - At power-up the core reset is released before the ring reset is applied. The ring
       side's echo of the core hold and its request toggle have no known value, and the
       master copies were never reset, so a node can replay unknown settings into the core
       and raise ``cfg_ready``. The engine may then reload, align and write output with
       unknown settings until the ring reset returns them to their defaults.
     - medium
     - ``rst_ring_n`` and ``rst_core_n`` must be low together at power-up. The toggles are
       cleared only while the core side is held, because a ring reset alone must not move
       them (R7), and the echo is cleared only by the ring reset.
     - four-state reset simulation (all resets low together, no control output unknown), the
       power-up of every bench run
   * - T2
     - The coefficient registers have no reset, and the reload runs only when the top's
       replay ends with ``CONTROL.run`` already set. A host that sets ``run`` at power-up
       before the first update gets aligned output computed with unknown coefficients.
     - medium
     - The programming sequence runs the first update with ``run`` clear and sets ``run``
       after it. Later core resets reload by themselves.
     - the power-up of every bench run (update, then run), ``reload``
   * - T3
     - A host streams ``BANK_ADDR``, ``BANK_DATA_LO``, ``BANK_DATA_HI`` and ``BANK_CMD`` to the
       top node one ring cycle apart. ``BANK_ADDR`` takes the channel, the two data writes are
       answered busy, and the go is taken three cycles later and writes the old data register
       to the new word.
     - medium
     - None in the ring, which has no backpressure. Requests that use one node's channel go
       3 ring cycles apart or wait for their answers, and a host sends again from the first
       busy answer.
     - ``coef`` (bank words streamed 3 ring cycles apart, and sent again from a busy answer)
   * - T4
     - A read of a status register answered busy starts a fetch whose value the node holds
       until the next request for it. A host that leaves that busy answer unretried and reads
       the same register much later is answered ok at once with the old value, and can miss
       an overflow that came in between.
     - low
     - None in the node, where holding the value is what lets a retry succeed. The host sends
       any other request to the node first when it comes back after a pause.
     - not run yet
   * - T5
     - A write answered ok in the last ring cycles before a core reset reaches the node can
       be lost in the core, so an ``UPDATE`` or a bank command answered ok never runs.
     - low
     - None. Settings come back with the replay and coefficients with the reload. The host
       repeats a command that it sent just before a core reset.
     - ``reset_core`` (settings read back after the reset). The lost command itself is not
       provoked.
   * - T6
     - An arm that falls between the markers of one multiframe makes the leading lanes wait
       a whole multiframe, so an attempt fails and ``ALIGN_FAILS`` counts it although the
       skew is legal.
     - low
     - None needed. The next attempt comes after every lane's marker of that multiframe and
       succeeds, so one counted failure in an alignment is normal and documented.
     - ``deskew`` (aligned at skew 16 with one counted failure, skew 28 failing and counted)
   * - T7
     - A recovered clock that runs at twice its rate for 16 cycles writes two entries for every
       read, so the write pointer runs further ahead than the read side's view of it, and one
       overwritten pair can leave the elastic buffer as valid before the overflow flag.
     - low
     - None in the design. The overflow limit sits one entry above the fill that a drift of
       one recovered-clock cycle reaches, which holds for any frequency-locked recovered clock;
       a clock at twice its rate is outside the PHY's specification. The flag, the restart and
       the realignment still follow.
     - ``reset_lane`` with ``+seed=4`` (one output group differs from the model); the default
       seed of the bench does not provoke it
   * - T8
     - A core reset whose pin rises for 4 or 5 core cycles and then falls again, so that the
       lanes see the first reset end for 2 or more cycles. Lane 0 answers busy to requests
       taken about 35 and 45 ns into the second reset, where the interface promises in reset
       from 2 to 3 ``ring_clk`` cycles after the reset reaches the node. The cause has not been
       traced in the RTL.
     - low
     - None at RTL freeze. A busy answer changes nothing, like an in-reset answer, and the host
       sends the request again. The promise of the interface is not met in this case.
     - ``reset_core`` with ``+core_release=5`` fails (busy answers 34.1 and 44.1 ns into the
       second reset at the default seed; also seen on 3 seeds with 4 or 5). The default
       release of 3 pin cycles, which the lanes see as one, passes, as does a second reset 7
       cycles after the first (no ok answer before the replay ends)
