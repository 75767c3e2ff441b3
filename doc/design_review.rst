Caspian-TIR design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the statement of work and the plan. They worked concrete cases through it step by step,
recomputed its budgets, and reported only faults that they could show with a failing case.
Rows R1 to R11 come from that review. The plan was then changed in the ways that the review
asked for, and the changed plan was reviewed again in the same way, which gave rows S1 to S5.
Rows T1 to T8 are hazards found in the behaviour that the RTL settled, when the
documents were brought up to the design as built. T4, T5, T7 and T8 were fixed in the RTL
after freeze. The changed ring rules and the buffer's overrun check were then reviewed again
in the same way, from the statement of work and the documents alone, which gave rows U1 to
U15. Row U16 answers a later question on the lap check, worked cycle by cycle through the RTL
and timed on the signed-off lane. The changes of release 1.1 (the sum added in pairs and
halves, clock gates on the memories, the narrower top and its repair settings) were reviewed
the same way, from the statement of work and the documents alone, which gave rows U17 to U20.
The output clip indication of release 1.2 (per-sample clip flags at the final add, ``STATUS.7``
and ``CLIP_COUNT``) was reviewed from the statement of work, the plan, the specification's new
rows and the RTL patch, by a reviewer who had no part in the change, which gave rows V1 to V7.
The reviewer also ran block-level tests of the patched sum and ring node of its own, outside the
project. The spare cell plan of release 1.3 (the specification's Spare cells) was reviewed from
the statement of work, the specification, the interface and the RTL, by a reviewer who had no
part in it and read no flow script or run, which gave rows W1 to W15. The reviewer worked fixes
in the top ring node's read multiplexer, ``STATUS.7`` and ``CLIP_COUNT``, the sum, the packer,
the output FIFO's flags, the lane's ring node and its elastic buffer through the plan gate by
gate. Release 1.4's metal-only fix (the specification's Metal-only fix of release 1.4, with the
interface's rows on ``CONTROL.run``) was reviewed from the statement of work, the specification,
the interface, the patched RTL and the first trial layout, by a reviewer who had no part in the
plan, which gave rows X1 to X6. The reviewer worked run writes against flagged words around the
working copy's change, resets, alignment, saturation, packer groups, the timing of the new paths
and the held layers, and timed and compared the trial layout itself. The revised fix that X3
led to was reviewed again in the same way by another reviewer, which gave rows X7 to X11. The plan
of release 1.5's 9 GS/s grade (the specification's The 9 GS/s grade, with its budget by path class)
was reviewed from the statement of work, the plan, the specification, the constraints and the
RTL by a reviewer who had no part in it and ran no flow, which gave rows Y1 to Y18. The reviewer
worked the synchronizers, the crossing bound, the elastic buffer under drift, the paths between
the levels, hold, the SLVT share, utilization, spares, IR drop, latency, scan and the bench's
clocks through the plan. The ring node and reset mend of release 1.6 (the RTL patch in
``eco/ring_reset``, with the interface's Resets at the ports and the specification's Resets) was
reviewed from the statement of work, the plan, the documents and the patched RTL by a reviewer
who had no part in it, which gave rows Z1 to Z5. The reviewer worked request sequences around
the returning write, the 255-cycle age, core and ring resets at every offset, short resets,
resets inside a flush handshake, power-up and scan through the RTL, with simulations of its own
outside the project. The ring node mend of release 1.7 (the RTL patch in ``eco/ring_order``)
was reviewed from the same documents and the patched RTL by a reviewer who had no part in it,
which gave rows Z6 to Z9. The reviewer simulated the node alone and in the bench with skewed
synchronizer copies of its own and ran bounded and unbounded formal checks of the channel at
free clock edges; the unbounded proofs at the real clock ratio did not finish. Every fix below is part of *Caspian-TIR specification*, *Caspian-TIR
interface* or *Caspian-TIR integration notes*.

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
     - None in the ring, which has no backpressure. Since the write rules of T5, core-side
       reads and writes go to a node one at a time, each repeated until it is answered ok or
       in reset, and only settings are streamed.
     - ``coef`` (every bank word written one request at a time and read back)
   * - T4
     - A read of a status register answered busy starts a fetch whose value the node holds
       until the next request for it. A host that leaves that busy answer unretried and reads
       the same register much later is answered ok at once with the old value, and can miss
       an overflow that came in between.
     - low
     - Fixed after RTL freeze. A held value is dropped 255 ring cycles after the read that
       started its fetch, and by a core or ring reset, so a later read fetches again.
     - ``ring`` (a shadow coefficient fetched and then changed by an update: read again 239
       ring cycles after the fetch it returns the held value, 261 cycles after it is answered
       busy and then returns the new value)
   * - T5
     - A write answered ok in the last ring cycles before a core reset reaches the node can
       be lost in the core, so an ``UPDATE`` or a bank command answered ok never runs.
     - low
     - Fixed after RTL freeze. A core-side write is answered busy and carried to the core, and
       the same write sent again is answered ok only once the core has carried it out. A core
       reset that meets such a write marks the node, and the first core-side write after the
       replay is answered in reset and changes nothing, so the host starts its sequence again
       (row U1).
     - ``reset_core`` (an ``UPDATE`` of all lanes and a bank command in each of the last 8 ring
       cycles before a core reset, 16 resets: every ok answer matches an update or bank write
       that ran, every in-reset answer one that did not, and no update runs twice; 8 seeds in
       ``make bench-sweeps``). That a bank write ran exactly once cannot be seen through the
       ring, since it is idempotent.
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
     - Fixed after RTL freeze. Each entry carries the lap bit of the write pointer, checked
       against the reading pointer as the entry is read and one cycle later, and the entry
       leaves the buffer two cycles after its read, with its valid low if either check
       failed. A failure counts as an overflow, and the specification gives what the lane
       and the top then do.
     - ``reset_lane`` (one lane's recovered clock at twice its rate for 8, 16 and 64 cycles in
       mid-traffic, and 10 missing words: the flag set, the groups lost only from the failed
       entry's samples on, output back at a multiframe start after one realignment; 24 seeds in
       ``make bench-sweeps``). The failure recorded at freeze with ``+seed=4`` was not seen again
       when the bench at freeze was rerun on the frozen buffer, so the fix rests on the
       reasoning above and on these runs.
   * - T8
     - A core reset whose pin rises for 4 or 5 core cycles and then falls again, so that the
       lanes see the first reset end for 2 or more cycles. Lane 0 answers busy to requests
       taken about 35 and 45 ns into the second reset, where the interface promises in reset
       from 2 to 3 ``ring_clk`` cycles after the reset reaches the node.
     - low
     - Fixed after RTL freeze. The node's hold request cannot rise again until the echo of
       the last one has gone, so the ring side saw no hold in between. The core side's
       pending reset is now synchronized into ``ring_clk`` on its own, and the node answers
       in reset while it is high.
     - ``reset_core`` (pin released for 1 to 8, 12, 20 and 40 core cycles between two resets:
       every answer of every node inside the second reset is in reset, and the first ok comes
       within the interface's bound; 8 seeds in ``make bench-sweeps``)
   * - U1
     - A host writes the bank window and a core reset comes after the node has carried
       ``BANK_CMD`` to the core but before the repeat is answered ok. The reset clears the
       window registers and drops the held result, and the repeat after the replay would carry
       the go again and write zeros to bank 0 word 0.
     - high
     - A core reset that meets a core-side write not yet answered ok marks the node. The first
       request after the replay clears the mark, and a core-side write is then answered in reset
       and changes nothing, so the host starts the sequence again from ``BANK_ADDR``.
     - ``reset_core`` (commands against a reset: after an in-reset answer, bank 0 word 0 keeps
       its value)
   * - U2
     - ``UPDATE`` is answered ok, and a core reset that the host's requests do not meet then
       stops the update with the lanes partly written. With ``CONTROL.run`` clear no reload
       follows, and ``UPDATE`` and ``STATUS.4`` read as after a good update.
     - medium
     - None in the design. The ok answer is true, and a later core reset clears core state as
       always. The interface states that a host sees such a reset only in in-reset answers or in
       ``STATUS.6``, and the integration notes list it.
     - not run
   * - U3
     - With held results dropped 31 ring cycles after their transfer, a host that repeats later
       than that starts a new transfer on every repeat and never gets an ok, and an ``UPDATE``
       runs again each time.
     - high
     - Results are held for 255 ring cycles, and the interface makes a repeat within that time a
       rule for the host.
     - ``ring`` (held value at 239 ring cycles, a new fetch at 261)
   * - U4
     - A stream of core-side reads to one node starts a new fetch with each read taken 3 cycles
       after the last, so no read is ever answered ok.
     - medium
     - Core-side reads, like core-side writes, go to a node one at a time, and streams carry
       settings only.
     - every bench run (reads of core-side registers go one at a time)
   * - U5
     - Row T3 and the ``coef`` run still streamed the bank window, which under the new write
       rules either repeats the go or never gets an ok.
     - medium
     - T3 and the bench changed: the window is written one request at a time.
     - ``coef``
   * - U6
     - The interface said that a request 3 cycles after another is taken, and also that any
       write is refused while a write returns, in the same cycle.
     - medium
     - Stated as the node does it: in the third cycle only a core-side write is refused, and a
       setting write is taken.
     - not run as a case of its own
   * - U7
     - The held value was said to come from the last read answered busy, but a busy read that
       finds the channel occupied starts no fetch.
     - low
     - The value is the one that the read that started the fetch asked for.
     - not run as a case of its own
   * - U8
     - The documents dropped a held value only at a request answered in reset, so a value
       fetched before a short core reset could be returned after it.
     - low
     - The node drops every held result at a core or ring reset, as the interface now says.
     - not run as a case of its own
   * - U9
     - A ring reset during a core-side transfer loses the answer, while the transfer still acts
       in the core, and the host's repeat after the replay acts again with default settings.
     - low
     - Stated in the interface: the host writes the settings again before it repeats a command.
     - not run
   * - U10
     - A repeat of ``UPDATE`` carried just after a core reset with ``CONTROL.run`` set can meet
       the reload and is rejected, setting ``STATUS.4``.
     - low
     - Stated in the interface: the host writes ``UPDATE`` again once the reload has ended.
     - not run
   * - U11
     - The specification said that a lane reset sets the write pointer to zero at once, a jump
       of several Gray bits that the read side could see as an overflow.
     - medium
     - The text now says what the buffer does: the write side freezes its pointer and clears it
       only once the read side holds, and a lane reset sets no sticky bit.
     - ``reset_lane`` (lane resets in mid-traffic); that no sticky bit is set is not checked
   * - U12
     - The start fill was given as 4 to 6 at the first read, which does not follow from the
       handshake order.
     - low
     - The read side starts at the first seen fill of 4 (5 if the synchronizer steps over 4), a
       true fill of 5 or 6.
     - not run as a case of its own
   * - U13
     - The second lap check was said to use the read pointer, which has moved on by then.
     - low
     - It uses bit 3 of the pointer that read the entry, as the RTL does.
     - ``reset_lane`` (fast recovered clock for 8, 16 and 64 cycles)
   * - U14
     - An entry was given as 25 bits, without its lap bit.
     - low
     - 26 bits.
     - none needed
   * - U15
     - The interface gave no outcome for a buffer overflow or underflow.
     - low
     - A row under Where requests meet gives the flags, ``lane_ready``, ``ps_valid``, the
       restart, the missing groups and the possible count in ``ALIGN_FAILS``.
     - ``reset_lane``
   * - U16
     - An overrun write lands on the entry being read, in the cycle of the read or in the cycle
       of the second lap check. A register that samples the entry can take each changing bit
       old, new or unresolved, and the verdict reaches ``held_running``, ``running``,
       ``read_running``, ``read_upper``, ``overflow`` and ``core_request`` in one cycle. No mix
       of resolved values was found that lets an overwritten entry leave as valid.
     - none
     - None needed. In any cycle each entry bit is sampled by at most one register,
       ``read_entry`` at the read and ``lap_again`` in the next cycle, because their enables
       never overlap. A write that ``read_entry`` can catch has settled at ``lap_again`` at
       least 642.7 ps (SS) and 768.9 ps (FF) before its setup window. ``lap_again`` then holds
       the new lap, and the check fails whatever ``read_entry`` took, since the gate that
       compares the two is forced by the mismatched lap. A write too late for ``read_entry``
       leaves it with the whole old entry, which is good whichever way ``lap_again`` resolves.
       ``lap_again`` has 492.5 ps (SS) and 704.1 ps (FF) to resolve before its slowest user
       (``overflow``), against 762.2 and 840.7 ps in the write pointer's synchronizer. Only a
       ``lap_again`` still unresolved after that time can split the six registers. Good samples
       can then be dropped with or without the flag, but no overwritten entry leaves. The race
       needs a full buffer. No resolution constant of the kit's flops was found in public
       documentation, so no failure rate is given.
     - ``scripts/ebuf_race.tcl`` on the final lane of ``make_signoff_5`` at SS and FF with the
       functional constraints and the flow's extraction. The cases were worked by hand from the
       RTL and the routed netlist. Not simulated, because neither the RTL nor a netlist
       simulation can produce an unresolved value.
   * - U17
     - The hand-off case ``top_lef_outline`` edits the top's LEF with
       ``s/SIZE 470.016 BY 194.4 ;/SIZE 470.016 BY 190 ;/``. The release 1.1 outline is
       439.776 x 181.440 um, so the edit matches nothing, the case's LEF equals the built one and
       the cross-check passes it. ``make handoff-cases`` then stops with "a bad input was
       accepted", and ``make signoff``, which runs it after the sign-off command, fails on that
       alone. ``top_lef_pin_moved`` still fails as it should, but its fixed rectangle for
       ``acq_clk`` (y = 194.316 to 194.4 um) now lies outside the die as well.
     - medium
     - Fixed. The outline case keeps the LEF's width and replaces only the height, whatever
       the numbers are, and expects ``FAIL tir_top lef-def: outline``. The pin case moves
       ``acq_clk`` to a rectangle at (100, 100) um, inside any outline the top may have.
     - ``make handoff-cases`` on the release 1.1 views, as a step of ``make signoff``
   * - U18
     - The own check's bad-input case ``channels/lane_4_east`` moves lane 4 east by 5 um and
       expects the channel between lanes 3 and 4 to exceed 10 um. With 4.644 um channels it
       becomes 9.644 um. On the final DEF of ``xm`` the channel check gives ``PASS
       channel_width 9.6 um at u_lane_3 to u_lane_4`` and the judge answers ``case:
       channel_width should fail, but passes``. The overlap with lane 5 that the move makes
       (-0.356 um) passes too, since the check bounds widths from above only. Neither
       ``make ci``, ``make checks`` nor ``make signoff`` runs ``checks-cases``, so nothing
       shows the miss.
     - low
     - Fixed. The case takes the channel between lanes 3 and 4 from the DEF and moves lane 4
       until that channel is 11 um, at any lane pitch. ``make signoff`` now runs ``make
       checks-cases`` too.
     - ``make checks-cases`` on the release 1.1 top
   * - U19
     - The sign-off's power and IR groups on ``xm`` ran without the lane's own run in the
       build. They passed with every lane at 0 mW (note: "the power of fakeram_256x64,
       tir_lane, fakeregfile_128x64 is only what Liberty and power.macro_mw state"): 65.49 mW
       in all, 46.24 mW of it memories, and a drop of 1.258%. The eight lanes' 105 mW in the
       window (13.15 mW each) are missing from that power figure and from the current in the
       top's grid, and nothing fails. The specification relies on the order alone (the lane's
       run before the top's).
     - low
     - None in the design. ``make signoff`` runs the lane first, so the release figures are
       right. A top power or IR figure is quoted only from a run whose report notes that each
       ``tir_lane`` counts with its own run's power, and the ``xm`` figures of 65.49 mW and
       1.258% are not used as release 1.1 figures. The drop is not expected to reach 2% with
       the lanes, because their current enters at M6 pins right under the M7 straps that are
       the top's supply pins.
     - the top's power and IR groups in ``make signoff`` after the lane's run
   * - U20
     - The specification's outline table gives the height as a sum band "of 90 rows rounded
       up to the 2.16 um macro grid 24.84". 90 rows are 24.30 um, and 24.84 um is not a
       multiple of 2.16 um. The flow rounds the band's top edge (113.40 + 24.30 = 137.70 um) up
       to the grid at 138.24 um, so the band is 92 rows tall (``xm``: lanes' top edge
       113.4 um, banks' bottom edge 138.24 um). The targets table still gives the channels as
       8.964 um.
     - low
     - Fixed in the specification's outline and targets tables and in the integration notes'
       outline.
     - none needed
   * - V1
     - ``CLIP_COUNT`` can only be cleared by a core reset and stops at 2^32-1. With 1% of the
       summed words clipping it gets there after about 404 s (4.04 s if every word clips), and
       from then on a host that reads it before and after a record sees a difference of 0.
     - medium
     - None in the RTL, because the change asks for a count that saturates like
       ``GROUP_DROPS``. The interface now gives the time to saturate and says that a count at
       2^32-1 gives no difference, so the host uses ``STATUS.7`` then, or a core reset.
     - the proof of the count (``count_saturated``, and a copy without the limit that fails
       it)
   * - V2
     - The row for a flagged word with ``CLIP_COUNT`` at 2^32-1 cannot be reached from the
       ports in a simulation (4.3 x 10^9 core cycles), so a mutant of the limit would survive
       every bench run.
     - low
     - The limit is proved instead of simulated, on the patched ``top_ring`` with both clocks
       free, and the proof is seen to fail on a copy without the limit.
     - ``make eco-proof`` and ``make eco-proof-cases``
   * - V3
     - The engine has no record boundary, and two fetches of one node lie at least 3 ring
       cycles apart, so the difference of two reads of ``CLIP_COUNT`` also holds words
       outside the record, dropped groups and words summed while ``CONTROL.run`` is clear.
     - low
     - The interface says that the difference counts every valid word between the two
       fetches, and is an upper bound for the record.
     - ``coef`` and ``ring``, which check exact counts between checkpoints where no word is
       valid
   * - V4
     - Output clipping said that words count whether or not the lanes are aligned, while the
       reset rows say that nothing counts until the lanes are aligned again. ``y_valid`` needs
       all eight lanes aligned, so the second is right.
     - low
     - The sentence was corrected before the patch was laid out: a word counts when the sum
       marks it valid, whatever ``CONTROL.run`` and the FIFO do.
     - ``reset_lane``, which checks that no word counts while the lanes realign
   * - V5
     - The outcome for a flagged word that acts one cycle before a clear of ``STATUS.7`` was
       missing. The reviewer's run left the bit at 0 with the word counted.
     - low
     - Row added to Where requests meet. The cycle in which a ring write of ``STATUS`` acts
       is not tied to the ports, so the bench sweeps a clipping word across the clear instead.
     - ``ring`` (one clipping word swept from 24 samples before to 104 after a clear, the bit
       flipping exactly once, the count rising by one each time)
   * - V6
     - The core reset row said that the count and the bit clear at the first ``core_clk``
       edge of the reset. The top registers its synchronized reset once more, so they clear
       one edge later. Nothing differs at the ports.
     - low
     - Wording corrected: they clear while the core is held, from the first edge after the
       reset has passed its synchronizer.
     - ``reset_core`` (count 0 and ``STATUS.7`` 0 at the first read after the replay)
   * - V7
     - Stitched by location, the ECO's new registers beside the read multiplexer join the
       chain that passes it, which grows past the others.
     - low
     - None: each new register follows its nearest register of the same clock, so no scan
       wire crosses the die, and the chains stay within 4% of each other. The Scan table of
       the specification gives the lengths after the ECO.
     - the scan shift simulation through every chain and its flop count, on the ECO top
   * - W1
     - A likely next fix lies by the top ring node's read multiplexer, where release 1.2's ECO
       found no room. The plan measured distances to grid points, not to placed spares, so a
       group pushed 12 rows off its point there would cost 27.5 ps.
     - high
     - Groups now go to the nearest free place within 4 um of their point, and the reach is
       measured from every logic cell to every cell of its nearest placed group. The ring
       node's cells reach a full group within 10.9 um (26.0 ps), 1 ps over the budget, and
       the specification lists that figure for each likely unit.
     - the reach report of the spare stages (``make spare-reach``), probes ``u_ring.*`` and the
       others
   * - W2
     - 14.5% of the lane lay beyond the 8.5 um left for the grid, not the 1% given, because 9.2 um
       was quoted against no limit.
     - medium
     - The lane's groups leave out the 3-input NAND and NOR, which its control logic does not
       use, so 46 groups (7 x 13) fit the same utilization (63.75% placed). 96.8% of the lane's
       cells reach every kind of a group within 10.5 um; the other 3.2% are listed with their
       largest detour, 29.7 ps.
     - the lane's reach report
   * - W3
     - The budget charges the whole detour to the spare's x1 output, but the path's own driver
       takes the first leg. Behind an xp33 driver a detour would cost 42 ps.
     - medium
     - None in the grid: synthesis bars every xp cell, and neither netlist holds one, so every
       driver is x1 or stronger and the x1 slope bounds both legs. The specification now says
       so, and gives the budget with the 5% derate (26 ps).
     - a search of both final netlists for xp cells (none)
   * - W4
     - A group has one flop, and the next group lies 16 um away, so a fix with two registers
       at one place costs 44 ps. Release 1.2's change (43 registers) could not be made from these
       spares.
     - medium
     - None in the plan: the spares serve small fixes. The specification states that a group
       serves a fix of a few gates and at most one register, and that a change of release 1.2's
       size needs base layers.
     - none needed
   * - W5
     - A claimed flop clocked from a gated leaf gets no edge during the domain's reset, so its
       synchronous reset never acts.
     - medium
     - The claiming rule takes the clock from the nearest register that no clock gate drives, as
       release 1.2's ECO did.
     - the four-state reset simulation of the ECO that claims a flop
   * - W6
     - A claimed flop that is a synchronizer's first stage, joined after the last flop of a
       chain, ends that chain on a first stage.
     - low
     - The claiming rule puts such a flop after a register that is not the last of its chain.
     - the sign-off's crossing check of the ECO that claims it
   * - W7
     - Fill must come out for the spares, which a frozen placement check could count, and the
       router reroutes neighbours of new nets. Claimed cells must lose their don't-touch.
     - medium
     - The frozen check compares cells and connections and passes with fill replaced. The
       neighbours that the router moved are counted by the sign-off (``nets_rerouted``) and
       bounded by a goal. The claiming rule now lifts the don't-touch first.
     - sign-off ``frozen`` and ``goals`` on both spare levels
   * - W8
     - The lane's 63.76% was arithmetic, measured by no run, and the CI floorplan check reads the
       placement database, which the spares never change.
     - low
     - The reach report computes the placement figure from the placement database and adds the
       spares' area (63.75%).
     - the lane's reach report
   * - W9
     - The plan had no hold rule for a claimed path.
     - low
     - The specification now gives one: the group's ``BUFx2`` or an inverter pair in series,
       about 18 ps at FF each; beyond that the fix needs base layers.
     - the sign-off of the ECO that claims spares (hold at FF)
   * - W10
     - The kinds table covered 53% and 41% of the cone gates; the rest was not described.
     - low
     - The usage report lists every kind and drive and sums to all cone gates. The other kinds
       are built from the group's at the cost of an inverter or a gate, as the specification
       now says.
     - ``make spare-usage``
   * - W11
     - No spare flop has an asynchronous reset, so a fix inside a reset synchronizer has none.
     - low
     - None: such a fix needs base layers, as the specification now states.
     - none needed
   * - W12
     - The rule for an unused spare (inputs tied, output open) marks every tie cell as used.
     - low
     - Tie cells are not spares and are counted apart.
     - none needed
   * - W13
     - The own checks that accept spares by name had no bad input.
     - low
     - Each has a case: a functional flop left out of its chain under a spare's name (scan), a
       spare flop whose output reaches a control output (four-state reset), and a spare gate
       that takes over a functional net (equivalence).
     - ``make checks-cases`` and the equivalence cases of the spare levels
   * - W14
     - About 77 top points fell in the channels between lanes, which hold no top logic, at a
       cost of about 1,300 cells.
     - low
     - A point with no room within 4 um is dropped: 97 of the top's 738 points, in the
       channels and along the lanes' top edge.
     - the top's spare stage report (``points.rpt``)
   * - W15
     - The top's 28 ps largest detour went unmentioned; the 46 fF tie limit belongs to the x1
       gates, not the tie cells; two tie levels are not the least leaking ones (0.2 nW a group).
     - low
     - Wording corrected. The tie levels stay, since the difference does not matter.
     - none needed
   * - X1
     - The detour budget charges the placement estimate of 0.173 fF per um, but the routed top
       extracts at a median of 0.205 fF per um for nets of 20 um or more. A 21 um detour at
       the full reach then costs 29.6 ps (31.1 ps derated), and on the top's worst core_clk path
       (26.1 ps at the stage) it would miss.
     - medium
     - The specification's Reach and grid now gives the extracted figure: the 25 ps budget
       reaches about 8.9 um, and a fix at the plan's 10.5 um spends about 6 ps more. The grid
       stays, and every metal fix is timed from its extracted layout before it is taken, as
       release 1.4's stage does. The fix of release 1.4 detours about 12 um (17 ps).
     - the metal stage's fix path reports and the sign-off's slack check
   * - X2
     - The plan's run leg (inverter and 100 um of wire, "about 180 ps") measured 424.6 ps with a
       250 ps slew against the limit of 320 ps, the run register lost 14.6 ps, not 6 ps, and the
       stage reported one path to the clip register, not the new leg.
     - low
     - The plan now takes the fix of X3, whose run leg is 12 um. The stage reports both legs
       into the claimed gate, the clip register's input and every path from the run register
       at SS and FF, and the run record gives the measured figures.
     - the stage's ``fix_paths`` reports; the sign-off's electrical and slack checks
   * - X3
     - The plan said release 1.1 placed the clip register by the sum. Release 1.2 placed it 87 um
       west of the AND5 that makes the flag's inverse, and that AND5 stands 6 um from the run
       register and from a spare AO22 of group 73. One AO22 as an OR there gives the same
       function with about 30 um of new wire instead of 118 um and one spare instead of two.
     - low
     - Re-planned: ``spare_g073_ao22`` takes the flag's inverse and the run register's inverse,
       its other inputs tied high, and drives the flag's buffer. Group 37 stays whole, and the
       old ``D`` net keeps its wiring.
     - the metal stage, the equivalence of the metal top and its bad netlists, the sign-off
   * - X4
     - The interface said the working copy changes at exactly the fifth ``core_clk`` edge after
       the ring edge. The request crosses a synchronizer, and a core edge 100 ps after the ring
       edge at SS misses the first stage, so about one write in five at SS changes the copy at
       the sixth edge, and a word at the fifth edge does the opposite of the row.
     - low
     - The interface now gives the fifth or sixth edge, keeps the exact rule relative to the
       edge that writes the copy, and leaves the outcome of a word at the fifth edge free.
     - the bench's sweep of a clipping word across a run change, judged against the working
       copy's change
   * - X5
     - No bad netlist showed that the equivalence sees a wrong metal fix, on the cone where the
       checker once ended with no answer. The reviewer's own bad netlist took 5 min 51 s of the
       900 s budget to show its difference.
     - low
     - Two bad netlists of the metal top (the AO22 left out, and its flag input tied off) must
       each end with a difference; one that ends with no answer is listed as a miss.
     - ``make metal-equiv-cases`` in ``make signoff``
   * - X6
     - The integration notes kept release 1.2's host procedure: after the host clears
       ``CONTROL.run`` and the input overdrives, ``STATUS.7`` stays 0, against the notes' "at
       least one sample was saturated since the last clear". A ring reset stopping the count was
       not mentioned.
     - low
     - Programming, the ring reset and Known limits of the integration notes and the release
       note now give release 1.4's rule.
     - none needed
   * - X7
     - The changed nets were routed from M1. Release 1.3's top has no M1 wire, and the rerouted
       tie net of group 73 reached an unused OAI21's pin with an M1 wire over the pin's V0,
       which breaks the kit's rule V0.M1.AUX.3 (the router's rules have no V0), so the sign-off's
       DRC failed.
     - high
     - The changed nets are routed from M2 up, as the rest of the layout is.
     - the sign-off's DRC on the metal top (``make_signoff_11``)
   * - X8
     - The notes said the wiring changes on M1 to M5 only, but ``net943`` (scan enable) loses
       4.37 um of M6 and four V5 cuts. A chip team that kept release 1.3's V5 and M6 masks would
       leave four cuts on no M5 and two floating M6 pieces.
     - medium
     - The integration notes, the release note and the specification name every layer on which
       a shape changes, removals included, as the masks to make again.
     - the frozen check's layers (V6 and above held); the run record's layer table
   * - X9
     - At the time of the review the marked spare map and the bench patch were not committed,
       so ``make signoff`` from a clean checkout would fail.
     - low
     - Both are committed with the release, the map written by ``make metal-map-record``.
     - ``make signoff`` from a clean clone (``make_signoff_11``)
   * - X10
     - The stage's report from the run register showed one path, not every path, and reports of
       the first plan stayed beside the new ones in the build folder.
     - low
     - The report lists the worst path to each of the ten worst endpoints of the run register.
       A clean build holds no reports of the first plan.
     - the stage's ``fix_paths`` reports
   * - X11
     - The plan's timing text disagreed with the reports: the AO22 adds 69.8 ps (its 18.5 um
       load sets it), the flag path lost 72 ps in all, and the AND5 takes an AND4 of four flags
       and the other four flags.
     - low
     - The specification gives the measured figures of the run of record.
     - none needed
   * - Y1
     - The plan gave a ``core_clk`` synchronizer about 740 ps to resolve and an ``acq_clk`` one
       about 960 ps, leaving out the uncertainty, and gave no failure rate for either grade.
       With the paths unchanged the figures fall to about 710 and 930 ps.
     - medium
     - The specification gives the resolution times measured on the grade's routed levels:
       704.4 ps for the worst ``core_clk`` first stage (761.0 ps in release 1.4)
       and 908.8 ps for the worst ``acq_clk`` one (973.1 ps). No resolution
       constant of the kit's flops is published, so no failure rate is given for either grade;
       this stays a known weakness.
     - the class report (``make class-budget``) of ``grade_base`` and of the grade's spare
       levels, first-to-second-stage paths at SS
   * - Y2
     - The plan did not show that the cycle relations resting on the 470 ps bound still hold
       at the shorter periods.
     - low
     - The specification works them: the elastic buffer's seen pointer is at most 2,248 ps old
       against two writes of 3,556 ps, and a qualified word settles in 650 ps against 822 ps.
     - ``gray_report`` on the grade's spare levels at SS and FF
   * - Y3
     - ``read_entry`` and ``lap_again`` sample buffer entries without a synchronizer, and their
       order margin and resolution time (row U16) shrink with the period. The plan did not name
       them.
     - medium
     - The overrun check is measured on the grade's routed lane: the order margin is 567.9 ps at SS and 703.4 ps at FF (642.7 and 768.9 ps in row U16), and
       ``lap_again`` has 435.0 and 641.5 ps before its slowest user (492.5 and 704.1 ps), against
       705.6 and 786.8 ps in the write pointer's synchronizer. The argument of U16 holds with
       these margins.
     - ``make ebuf-race GRADE=9g`` (``scripts/ebuf_race.tcl``) at SS and FF
   * - Y4
     - The drift acceptance run was not named for the grade, and the lane's own bench runs at
       941 ps.
     - low
     - The sign-off's bench runs ``drift`` at the grade's 0.889 ns on the RTL and on both final
       netlists, and the seed sweeps run ``reset_lane`` and ``reset_core`` at 0.889 ns. The
       lane's own bench is locked at 941 ps and is not run at the grade's period.
     - ``drift`` in the sign-off's bench and gate-level groups; ``make bench-sweeps GRADE=9g``
   * - Y5
     - The budget had no flat column, and the top-to-lane direction would keep about 4 ps if
       the flat skew went to its limit.
     - medium
     - Flat timing of the grade's top and lanes together is measured and met, and the top's
       paths into the lanes' inputs keep 135.4 ps in the class report.
     - ``flat_setup_func`` and the class report on the grade's spare levels
   * - Y6
     - Hold margins are about 10 ps and flat shift hold was 0.8 ps in release 1.4; the clock
       trees are rebuilt and no flow step repairs a miss that only flat timing shows.
     - medium
     - Measured on the grade: hold at FF in both modes, per level and flat, is met (figures in
       the release record). A flat-only miss would be repaired by an ECO round on the routed
       level; none was needed.
     - sign-off slack groups of both levels; ``flat_hold_func``, ``flat_hold_shift``
   * - Y7
     - Useful skew has only 35 ps of flat room and costs hold margin.
     - low
     - Not used: the grade closed without it.
     - ``clock_skew_core_clk`` in the own clock report
   * - Y8
     - The SLVT share is only measured after the run, and nothing bounds it in the lane's
       repair.
     - medium
     - Measured every run. The grade's lane ends at 20.5% and its top at 7.7%
       of cells, 18.3% over the die, against 32%. The lane's repair is not bounded by the
       flow; the share is judged by ``slvt_share`` at every run.
     - ``slvt_share`` on the grade's spare levels
   * - Y9
     - With the spares counted the lane sat at 63.75% against the 64.00% bar, and synthesis at
       the shorter clock would take the room.
     - high
     - It did: ``grade_a`` placed the lane at 62.66%, 64.09% with the spares. The grade's lane
       synthesizes at high effort (``grades/9g/lane.tcl``), which maps it smaller and faster
       than medium (2,919.5 against 2,944.5 um2), and ``grade_b`` places it at 62.21%, 63.64%
       with the 46 spare groups.
     - the lane's floorplan check and the spares' reach report on ``grade_b``
   * - Y10
     - The spare reach was set for a 25 ps detour from about +28 ps of sign-off slack; at a
       thinner grade slack the budget shrinks.
     - medium
     - The grade's sign-off setup slack is +29.1 ps in the lane and +52.2 ps in the top, so the
       25 ps detour budget of the Spare cells section still fits in both. Every metal fix is
       timed from its extracted layout before it is taken, as release 1.4's was.
     - sign-off slack of both grade levels; the spares' reach report
   * - Y11
     - The IR drop at the grade's power was only scaled by arithmetic.
     - low
     - Measured: 1.32% in the top and 0.53% in a lane, with each lane at its own
       grade run's power.
     - sign-off ``ir`` and ``power`` groups of both grade levels
   * - Y12
     - A power window copied from the base grade would lie outside the grade's throughput
       window, and a copied top configuration would read the base lane's views.
     - medium
     - Each grade configuration takes its window from the grade's bench (36,845 to 45,734 ns,
       10,000 cycles of 889 ps) and the top reads the grade's spare lane.
     - sign-off ``power`` of both grade levels
   * - Y13
     - Latency and the RTL fallback: the lane's outputs are fixed at 5 cycles, so an RTL fix
       could only go into the top.
     - low
     - No RTL change was needed; the latency stays 8 cycles.
     - ``latency_cycles`` on the grade
   * - Y14
     - Scan: chains are stitched again from the new placement.
     - low
     - Every chain of the grade's netlists shifts, and flat shift hold is met.
     - ``scan_broken_chains``, ``scan_unchained_flops``, ``flat_hold_shift`` on the grade
   * - Y15
     - The bench never runs the grade's core-to-acquisition ratio, since ``acq_clk`` stays at
       1,176 ps, and the reset check runs at the base periods.
     - low
     - The bench is locked; the grade runs it unchanged. The grade's ratio (0.8) is not
       simulated, and the four-state reset check runs at the base periods. Both are listed as
       not checked in the release note.
     - none
   * - Y16
     - The lane's share of a core port at the grade is 889 - 600 - 30 = 259 ps, not 290 ps.
     - low
     - The specification gives 259 ps.
     - the lane's port classes in the class report
   * - Y17
     - Class figures that rest on the memories' typical-only views were not marked as estimates.
     - low
     - The specification marks the update unit's, the packer's and the acquisition stage's
       figures as estimates.
     - none needed
   * - Y18
     - The grade's design descriptions named another build's model.
     - low
     - Both name ``build/9g/src/tb/tir_model.sv``.
     - the sign-off's design group on both grade configurations
   * - Z1
     - At the time of the review the mend had no test: ``ring`` and ``reset_acq`` passed on the
       RTL before it, since the bench never sent a request in the third cycle of a write.
     - medium
     - The bench patch in ``eco/ring_reset`` adds the repeated write at cycles 0, 3 and 6, the
       write repeated every 3 cycles on every node, and the edges of the acquisition and lane
       resets. A different core-side write or a setting write in the third cycle was worked in
       the reviewer's own unit bench only.
     - ``ring``, ``reset_acq`` and ``reset_lane``, each seen to fail on the RTL before the mend
   * - Z2
     - A core reset whose first edge falls after the core took a core-side write but before it
       carried it out moves the acknowledge toggle and the hold together. They cross into
       ``ring_clk`` through separate synchronizers, so the acknowledge can be seen one cycle
       first. The node then ends the write as not done and, in the next cycle, takes the reset
       without marking itself, and the host's repeat after the replay is carried out on the
       reset state instead of being answered in reset. Shown on a copy with one synchronizer
       stage longer. The fault is older than the mend.
     - medium
     - Mended in release 1.7 (``eco/ring_order``). The held core side moves its acknowledge only
       once it sees the ring side's echo of the hold, so the ring side takes the hold before the
       acknowledge of any transfer that the hold dropped, and neither the mark nor the fetch nor
       the replay depends on which crossing resolves first. ``reset_core`` sweeps a core reset
       across a core-side write at the top and at lane 0 with the hold and pending crossings one
       ring cycle late, then with the acknowledge one ring cycle late, and as delivered.
     - ``reset_core``, whose hold-late order fails on the RTL before the mend
   * - Z3
     - The specification said that no flop outside the synchronizers samples an asynchronous
       change, but the register after each synchronizer does so by design.
     - low
     - The specification says that only that register samples the assertion, and it has a
       whole cycle to settle.
     - none needed
   * - Z4
     - A lane's core and ring logic see ``core_rst`` and ``ring_rst`` one edge after the top's,
       through the lane's pin register, which the new reset sentence left out.
     - low
     - The interface's Resets at the ports says so.
     - none needed
   * - Z5
     - With the first edge of a reset defined as the first clock edge after the pin falls,
       ``cfg_ready`` falls at the second ``core_clk`` edge at the top and the third in a lane,
       not the first.
     - low
     - The interface's Replay gives those edges.
     - none needed
   * - Z6
     - The echo can answer a hold request that the ring side has not seen. A one-cycle core
       reset, a one-cycle ring reset taken at the ring edge just after its hold request falls
       (which clears ``hold_echo`` while ``hold_seen`` still shows that request), and a second
       core reset whose hold request rises just after the ring reset ends: ``hold_echo`` rises
       again from the first request, the second request takes that stale echo and falls after
       one ring sample, the ring side leaves its hold and sends replay word 0, and the core
       captures a transfer that the ring side then withdraws, so a working copy is written twice
       and a transfer appears that the host did not send. It needs only reset timings that the
       ports allow, no metastability, and it is older than release 1.6. The node-level sweep of
       the reviewer failed 98 of 45,756 trials at 941 ps and 135 at 889 ps, the same trials with
       and without the release 1.7 mend.
     - medium
     - None in this release, which mends the crossing order alone. Proposed fix: after a ring
       reset, raise ``hold_echo`` only once ``hold_seen`` has been high at three ring edges, which
       costs three ring cycles on a hold that spans a ring reset (the reviewer's sweep then
       failed no trial). Listed as a known fault, and the specification's Resets says that the
       crossing order rests on it.
     - none
   * - Z7
     - A write that the core carried out at the edge before the reset, with a setting write or a
       read of the node in the cycle its acknowledge returns: if the acknowledge is seen a ring
       edge before the hold, that request drops the fact and no mark is set; if both are seen at
       the same edge, the node is marked.
     - low
     - None needed. The interface's rule that such a request drops the fact applies, and a host
       that sends one core-side request at a time never sends it.
     - reasoning only
   * - Z8
     - The documents lagged the change: row Z2 and the README's open list still called the fault
       unmended, the specification's new sentence holds only while the echo answers the current
       hold (Z6), and its power-up paragraph did not say when the acknowledge toggle is known.
     - low
     - Row Z2 and the README give the mend, the specification's Resets names Z6, and its
       power-up paragraph says that the acknowledge toggle is known once the core side sees the
       echo, after the ring reset has ended.
     - none needed
   * - Z9
     - At the time of the review no bench could see the mend: every run passed with and without
       it, so a mutant that drops ``hold_request & echo_seen`` would survive.
     - medium
     - ``make crossing-order`` runs ``reset_core`` with the synchronizer model that makes the
       hold and pending crossings, or the acknowledge, one flop longer, and
       ``make crossing-order-cases`` requires the hold-late order to fail on the sources without
       the mend. The sign-off's mutants do not run that model.
     - ``crossing-order``, seen to fail on the RTL before the mend

Surviving mutants
-----------------

A surviving mutant gets a better test, or the argument that no port or register that the
interface specifies can see it. The draw at freeze left five survivors. The draw of the RTL
after the fixes above is a different one, and its survivors were answered the same way. Lane
mutants are numbered in the lane's draw, top mutants in the top's. The lane bench is the
lane's extra bench: it counts for the lane's mutants except at a release.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mutant
     - Change
     - Outcome
   * - lane 24 (freeze)
     - a deskew count bit stuck, so a release later than the line allows aligns at once
     - Caught. The lane bench drives releases with ``L`` of 29, 1, 30 and 31 at the lane's
       pins, which the interface allows and the top never gives, and checks that 30 and 31
       leave ``ps_valid`` low.
   * - lane 26 (freeze)
     - no restart of the buffer after an underflow
     - Caught. The specification now says what an underflow drops and when the buffer starts
       again, and the lane bench checks that ``lane_ready`` stays low at least 13 core cycles
       after a 4-word underflow.
   * - lane 107 (freeze)
     - the replay's last flag stuck, so ``lane_ready`` rises at the first replayed write
     - Caught. The lane bench checks after eleven core resets that ``lane_ready`` rises no
       earlier than the last replayed working copy can be written.
   * - top 10 (both draws), 9 in the draw of release 1.1
     - lane 0's offset stage gives one valid pulse after a core reset
     - Survives. The bench must not reach inside the design, and no port or register of the
       top sees the pulse: the packer needs the valid of all lanes on four cycles in a row,
       the estimator needs the aligned state, and alignment and swap read the lane's valid
       only in states that a core reset leaves.
   * - top 91 (freeze)
     - a bit of lane 0's multiframe count inverted, which differs only for illegal lengths
     - Caught. The interface now gives the outcome of an ``MF_LEN`` outside its range, and
       ``deskew`` writes 129 and then 63 into lane 0 and counts the groups of each
       alignment.
   * - lane 1, 11 and top 25, 108 (after)
     - a core-side write held as carried out again after its ok
     - Caught. ``ring`` sends the same core-side write to every node four times, each after the
       last answer, and requires busy, ok, busy, ok.
   * - lane 14, 98 (after)
     - the mark of a core reset never set
     - Caught by the lane bench: a STATUS write met by a core reset gets in reset, busy and ok
       for its repeats after the replay.
   * - lane 105 (after)
     - the pending-reset synchronizer with one stage
     - Caught by the lane bench: no read taken before 2 ring cycles after the reset is answered
       in reset.
   * - lane 108 (after)
     - a pending core reset forgotten before it is announced
     - Caught by the lane bench: a one-cycle reset inside the last one's handshake is answered
       in reset and followed by 7 busy answers of replay.
   * - lane 19, 107 and top 27 (after)
     - the lap check never firing, the fill limit never firing, the second lap check reading
       the wrong entry
     - Caught. The lane bench drives a burst that only the lap check stops and a seen fill of
       7 with nothing overwritten, and ``reset_lane`` drives every lane to a seen fill of 6,
       which must pass without a flag.
   * - lane 104 (after)
     - ``read_upper`` toggles while the buffer is not running
     - Survives. It changes only the buffer's output entry while its valid is low. From the
       start edge on both versions match, and the deskew unit takes no sample, marker or
       alignment decision without the valid, so only ``ps_data`` and ``est_sample`` differ
       while ``ps_valid`` is low, where the interface defines no value.
   * - top 95 (after)
     - the settings term of the mark's rule stuck
     - Survives, and is equivalent. No node's settings address lies in its core-side ranges,
       so the term is always true where the rule applies.
   * - lane 9 (release 1.6)
     - the ring node's request synchronizer with one stage
     - Survives every bench in the base grade's draw, where no run depends on the core cycle
       that the shorter synchronizer saves. At the 9 GS/s grade's core period ``ring`` catches
       it. A better test is open.
