Caspian-TIR interface
=====================

The chip sees the ports of ``tir_top``. The eight lane partitions are seen only by the top,
but their ports are given here as well, because each lane is hardened and verified on its
own. Every port is registered inside the block, at the pin, with the clock named in the
tables. All edges are rising edges.

Top ports
---------

The ports are declared lane group by lane group, lane 0 first, then the acquisition, ring,
core and scan ports. ``k`` is the lane, 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 10 40

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``lane_rclk_k``
     - in
     - 1
     -
     - south
     - recovered clock of lane ``k``, 531.25 MHz
   * - ``rst_lane_n_k``
     - in
     - 1
     - async
     - south
     - reset of lane ``k``'s receive domain, active low
   * - ``rx_data_k``
     - in
     - 24
     - ``lane_rclk_k``
     - south
     - two samples, bits 11:0 the earlier one
   * - ``rx_valid_k``
     - in
     - 1
     - ``lane_rclk_k``
     - south
     - ``rx_data_k`` holds a word
   * - ``rx_marker_k``
     - in
     - 1
     - ``lane_rclk_k``
     - south
     - with ``rx_valid_k``, sample 11:0 is the first of a multiframe
   * - ``acq_clk``
     - in
     - 1
     -
     - north
     - acquisition clock, 850 MHz
   * - ``rst_acq_n``
     - in
     - 1
     - async
     - north
     - reset of the acquisition domain, active low
   * - ``acq_data``
     - out
     - 128
     - ``acq_clk``
     - north
     - output word
   * - ``acq_first``
     - out
     - 1
     - ``acq_clk``
     - north
     - the word is word 0 of a group
   * - ``acq_valid``
     - out
     - 1
     - ``acq_clk``
     - north
     - a word is offered
   * - ``acq_ready``
     - in
     - 1
     - ``acq_clk``
     - north
     - the acquisition memory takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 100 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - reset of the ring domain, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ``ring_in_data`` holds a ring word
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - west
     - ring word from the host
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - ``ring_out_data`` holds a ring word
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - west
     - ring word to the host
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0625 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - reset of the core domain, active low
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 56
     - per chain
     - west
     - chain inputs, low in functional mode
   * - ``scan_out``
     - out
     - 56
     - per chain
     - west
     - chain outputs

Chain ``6k+c`` (``c`` = 0 to 5) is chain ``c`` of lane ``k``, where chains 0 to 3 are
``core_clk``, 4 is ``lane_rclk_k`` and 5 is ``ring_clk``. Chains 48 to 53 are the top's
``core_clk`` chains, 54 its ``acq_clk`` chain and 55 its ``ring_clk`` chain.

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 10 42

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``lane_rclk``
     - in
     - 1
     -
     - south
     - recovered clock
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - south
     - reset of the receive domain, active low, synchronized in the lane
   * - ``rx_data``, ``rx_valid``, ``rx_marker``
     - in
     - 24, 1, 1
     - ``lane_rclk``
     - south
     - as at the top
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``core_rst``
     - in
     - 1
     - ``core_clk``
     - north
     - synchronous core reset from the top, active high
   * - ``ps_data``
     - out
     - 160
     - ``core_clk``
     - north
     - partial sum of phase ``p`` in bits ``20p+19`` to ``20p``
   * - ``ps_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - ``ps_data`` is valid, the lane is aligned for this sample
   * - ``ps_marker``
     - out
     - 1
     - ``core_clk``
     - north
     - ``ps_data`` belongs to a marker sample
   * - ``est_sample``
     - out
     - 12
     - ``core_clk``
     - north
     - ``u[n]`` of the sample that ``ps_data`` belongs to
   * - ``lane_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - elastic buffer running and settings replayed
   * - ``dsk_arm``
     - in
     - 1
     - ``core_clk``
     - north
     - one-cycle pulse, start an alignment attempt
   * - ``dsk_seen``
     - out
     - 1
     - ``core_clk``
     - north
     - one-cycle pulse, the armed lane's marker entered its delay line
   * - ``dsk_release``
     - in
     - 1
     - ``core_clk``
     - north
     - one-cycle pulse, set the read delay
   * - ``coef_wr_en``
     - in
     - 1
     - ``core_clk``
     - north
     - write ``coef_wr_data`` into shadow word ``coef_wr_index``
   * - ``coef_wr_index``
     - in
     - 3
     - ``core_clk``
     - north
     - shadow word, 0 to ``2*TAPS-1``
   * - ``coef_wr_data``
     - in
     - 64
     - ``core_clk``
     - north
     - four coefficients, the lowest index in bits 15:0
   * - ``coef_swap_arm``
     - in
     - 1
     - ``core_clk``
     - north
     - one-cycle pulse, arm the swap of the shadow set
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock
   * - ``ring_rst``
     - in
     - 1
     - ``ring_clk``
     - north
     - synchronous ring reset from the top, active high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - north
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - north
     - ring word to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - per chain
     - north
     - chains 0 to 3 ``core_clk``, 4 ``lane_rclk``, 5 ``ring_clk``

All lane outputs of one cycle belong to the same sample ``n``. They leave the lane's output
register 5 cycles after that sample left the deskew output register.

Receive port
------------

The PHY sends one word in every ``lane_rclk`` cycle, with ``rx_valid`` high. A word holds two
12-bit samples, the earlier one in bits 11:0. ``rx_marker`` marks a word whose sample 11:0
starts a multiframe, and markers must come exactly ``MF_LEN`` samples apart. A cycle without
a word uses one entry of the elastic buffer's margin, like a cycle of drift. The marker
positions of the eight lanes may differ by up to 16 samples at the pins.

Acquisition port
----------------

The port sends 128-bit words with ``acq_valid`` and ``acq_ready``. A word is transferred in
every ``acq_clk`` cycle in which both are high. ``acq_valid`` is registered and never waits
for ``acq_ready``, so the acquisition memory may raise ``acq_ready`` after it sees
``acq_valid``. While ``acq_valid`` is high and ``acq_ready`` is low the word holds.

Words come in groups of three, which hold 32 consecutive output samples. ``acq_first`` is high
on word 0 of every group. Sample ``j`` (0 to 31) of a group sits at bits ``12j+11`` to ``12j``
of the 384-bit concatenation of words 2, 1, 0, so word 0 holds samples 0 to 9 and the low 8
bits of sample 10. Sample ``j`` is output sample ``8*cycle + phase`` of the group's four core
cycles. A group's first sample is a multiframe's first output sample or a multiple of 32 after
it.

Groups are whole on the port. A group dropped because the FIFO was full leaves a gap of 32
samples that the port does not show, and ``GROUP_DROPS`` counts it. The port carries no sample
index.

Lane and top handshakes
-----------------------

These signals pass between the lanes and the top in ``core_clk``. Each is registered at the
lane pin, so a lane acts on an input one cycle after the top drives it.

- ``dsk_arm`` starts an alignment attempt and drops the lane's aligned state. The lane then
  waits for the next marker at its delay-line input and pulses ``dsk_seen`` in the cycle after
  that marker enters the line. A second ``dsk_arm`` restarts the wait.
- At ``dsk_release`` the lane fixes its read point so that its marker sample reaches the
  deskew output register ``TAPS`` cycles after ``dsk_release`` is registered at the lane pin.
  ``DESKEW`` then reads the delay, ``R - m + TAPS - 2`` for a marker at the line input in cycle
  ``m`` and a release registered in cycle ``R``. A release that would need a delay above 31 is
  refused and the lane waits for a new arm. A release before the lane has seen its marker is
  ignored.
- ``coef_wr_en`` writes ``coef_wr_data`` into shadow word ``coef_wr_index``. Coefficient
  ``i = p*TAPS + t`` is in word ``i/4``, bits ``16*(i%4)+15`` to ``16*(i%4)``.
- ``coef_swap_arm`` arms the lane. An aligned lane copies the shadow set into the active set at
  the next marker at its deskew output, so the marker's own outputs and all later ones use the
  new set. A lane that is not aligned, or loses alignment while armed, swaps in the next cycle.
  A second arm while armed changes nothing.
- ``lane_ready`` is high while the elastic buffer runs and the lane's settings have been
  replayed since the last core reset.

Ring
----

Ring word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Meaning
   * - ``op``
     - 47:46
     - 0 read request, 1 write request, 2 read response, 3 write acknowledge
   * - ``hop``
     - 45:42
     - in a request, the nodes still to pass, in a response the status
   * - ``address``
     - 41:32
     - 32-bit register address in the target node
   * - ``data``
     - 31:0
     - write data, or the read value of a response

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Status
     - Name
     - Meaning
   * - 0
     - ok
     - done, and a read response carries the value
   * - 1
     - busy
     - nothing done, retry
   * - 2
     - in reset
     - the node's core side is in reset, nothing done
   * - 3
     - no target
     - no node took the request (hop 9 to 15)

Routing and timing
~~~~~~~~~~~~~~~~~~

The host addresses the top with hop 0 and lane ``k`` with hop ``k+1``. A request goes from
``ring_in`` through the top node, lanes 0 to 7 and the return register to ``ring_out``. Each of
these ten stages adds exactly one ``ring_clk`` cycle. A response therefore leaves ``ring_out``
exactly 10 cycles after its request was taken at ``ring_in``, and responses come in request
order. The host may send a request in every cycle and must take every response, since the ring
has no backpressure.

A response has ``op`` 2 for a read and 3 for a write, the request's address, and the status in
``hop``. Its data is the register's value for a read answered ok, and otherwise the request's
data unchanged.

Node rules
~~~~~~~~~~

Each node answers the requests for it by the first rule that applies.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Request and node state
     - Status
     - Effect
   * - any, the node's core side in reset or its channel still held
     - in reset
     - none
   * - any, the node's settings replay not finished
     - busy
     - none
   * - write of a setting, channel idle
     - ok
     - master copy written (bits outside its width read 0), the write is carried to the core
   * - write of a command or clear register, channel idle
     - ok
     - the write is carried to the core
   * - write of a setting, command or clear register, channel occupied
     - busy
     - none
   * - write of a read-only status register, channel idle
     - ok
     - carried to the core, where it changes nothing
   * - write of a read-only status register, channel occupied
     - busy
     - none
   * - write of a constant or an unmapped address
     - ok
     - none
   * - read of a setting or a constant
     - ok
     - value returned at once
   * - read of a status register, data already fetched for this address
     - ok
     - fetched value returned and dropped
   * - read of a status register, no data held, channel idle
     - busy
     - a fetch of that address starts
   * - read of a status register, channel occupied
     - busy
     - none
   * - read of an unmapped address
     - ok
     - data 0

Any other request for the node, a write or a read of another address, drops the fetched data.
The fetched value is the register's value
in the core cycle that served the fetch. The channel holds one transaction at a time, and a
write is applied in the core before the node takes another transaction, so a read that follows
a write to the same node sees the write. Transactions to different nodes have no order between
them.

After a core reset, and after a ring reset, each node replays every setting from its master
copy into the core, and answers busy until the replay ends. A replay takes a few ``ring_clk``
cycles per setting (2 settings in a lane, 16 in the top).

Registers
---------

A setting has its master copy in the ring node, reset only by the ring reset, and a working
copy in the core that a write or the replay updates. A constant has a fixed value. A status
register is read from the core by a fetch, and a write to a command register acts once in the
core. A clear register is a status register whose sticky bits are cleared by writing 1.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 10 42

   * - Address
     - Name
     - Kind
     - Default
     - Bits
   * - 0x000
     - ``ID``
     - constant
     - 0x54495231
     - 31:0 the engine's identity
   * - 0x001
     - ``CONTROL``
     - setting
     - 0
     - 0 run (write output, reload after a core reset), 1 track (tracking mode)
   * - 0x002
     - ``EST_WINDOW``
     - setting
     - 10
     - 4:0 log2 of the window length in estimator samples, 0 to 20 (larger values act as 20)
   * - 0x003
     - ``TRACK_SHIFT``
     - setting
     - 8
     - 4:0 shift of the tracking step
   * - 0x004
     - ``LANE_SETS``
     - setting
     - 0
     - ``4k+3`` to ``4k`` coefficient set (0 to 15) of lane ``k``
   * - 0x008 + ``j``
     - ``PHI_j``
     - setting
     - 0
     - ``j`` = 0 to 3, 15:0 phi of lane ``2j``, 31:16 phi of lane ``2j+1``, signed Q1.15
   * - 0x010 + ``k``
     - ``REF_PHASE_k``
     - setting
     - 0
     - 31:0 signed reference phase correlation of lane ``k``
   * - 0x020
     - ``UPDATE``
     - command, status
     - 0
     - a write starts an update of the lanes in mask 7:0, and bit 0 reads update busy
   * - 0x021
     - ``BANK_ADDR``
     - status, command
     - 0
     - 7:0 word, 10:8 bank
   * - 0x022
     - ``BANK_DATA_LO``
     - status, command
     - 0
     - 31:0 bank data 31:0, write data or read result
   * - 0x023
     - ``BANK_DATA_HI``
     - status, command
     - 0
     - 31:0 bank data 63:32
   * - 0x024
     - ``BANK_CMD``
     - command, status
     - 0
     - a write with bit 0 (go) starts a command, a write (bit 1 set) or a read (bit 1 clear),
       and bit 0 reads command busy
   * - 0x030
     - ``STATUS``
     - status, clear
     - 0x08
     - 0 aligned, 1 update busy, 2 bank busy, 3 reload pending, 4 update rejected (sticky),
       5 bank command rejected (sticky), 6 settings replayed, and writing 1 clears 4 or 5
   * - 0x031
     - ``ALIGN_FAILS``
     - status
     - 0
     - 15:0 failed alignment attempts, saturating
   * - 0x032
     - ``GROUP_DROPS``
     - status
     - 0
     - 31:0 dropped groups, saturating
   * - 0x033
     - ``EST_COUNT``
     - status
     - 0
     - 31:0 completed estimator windows
   * - 0x040 + ``2k``, 0x041 + ``2k``
     - ``EST_GAIN_k``
     - status
     - 0
     - 40-bit gain correlation of lane ``k``, low word 31:0, high word bits 39:32 sign-extended
   * - 0x050 + ``2k``, 0x051 + ``2k``
     - ``EST_PHASE_k``
     - status
     - 0
     - 40-bit phase correlation of lane ``k``, same layout
   * - 0x060 + ``j``
     - ``PHI_TRACK_j``
     - status
     - ``PHI_j``
     - tracking phi of lane ``2j`` (15:0) and lane ``2j+1`` (31:16)

For a status register the default column gives its value after a core reset. Every address
not listed is unmapped.

Lane registers (hop ``k+1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 10 42

   * - Address
     - Name
     - Kind
     - Default
     - Bits
   * - 0x000
     - ``OFFSET``
     - setting
     - 0
     - 11:0 signed offset of the lane
   * - 0x001
     - ``MF_LEN``
     - setting
     - 256
     - 12:0 multiframe length in samples, 64 to 4096 and a multiple of 8
   * - 0x002
     - ``STATUS``
     - status, clear
     - 0
     - 0 lane ready, 1 aligned, 2 overflow (sticky), 3 underflow (sticky), 4 marker miss
       (sticky), and writing 1 clears any of 2 to 4
   * - 0x003
     - ``DESKEW``
     - status
     - 0
     - 4:0 read delay chosen at the last release, 0 to 31
   * - 0x010 + ``r``
     - ``COEF_ACTIVE_r``
     - status
     - none
     - ``r`` = 0 to ``4*TAPS-1``, coefficient ``2r`` in 15:0, ``2r+1`` in 31:16, active set
   * - 0x020 + ``r``
     - ``COEF_SHADOW_r``
     - status
     - none
     - same layout, shadow set

The coefficient registers have no defined value until the first update after a core reset.

Bank window
-----------

The eight coefficient banks hold 16 KB, more than the ring's 10-bit word address reaches, so
the host reaches them through a window in the top node. Bank ``k`` belongs to lane ``k``. Set
``s`` occupies words ``16s`` to ``16s+15``, with the base coefficients in words 0 to
``2*TAPS-1`` of the set and their phase derivatives in words 8 to ``8+2*TAPS-1``, in the
shadow-word layout. The other words of a set are free for the host.

To write a word:

1. write ``BANK_ADDR`` with the bank and the word,
2. write ``BANK_DATA_LO`` and ``BANK_DATA_HI``,
3. write ``BANK_CMD`` = 3 (go, write),
4. read ``BANK_CMD`` until bit 0 is 0.

To read a word, write ``BANK_ADDR``, write ``BANK_CMD`` = 1 (go, read), read ``BANK_CMD`` until
bit 0 is 0, then read ``BANK_DATA_LO`` and ``BANK_DATA_HI``. A read result is loaded into both
data registers when the command completes. A bank write replaces the whole word.

Every read of a window register is a fetch. Its first answer is the ring's busy status, and
the retry returns the register, so the busy bit of ``BANK_CMD`` is only seen in an answer with
the ok status.

Updates
-------

A write of ``UPDATE`` with lane mask ``M`` updates the shadow sets of the selected lanes from
their banks with ``LANE_SETS`` and ``PHI`` (or the tracking phi in tracking mode), arms their
swap, and reads busy until every selected lane has swapped. An aligned lane swaps at its next
marker, so an update stays busy for up to one multiframe and a few cycles. A typical sequence is:

1. load the sets through the bank window,
2. write ``LANE_SETS`` and ``PHI_0`` to ``PHI_3``,
3. write ``UPDATE`` = 0xFF,
4. read ``UPDATE`` until bit 0 is 0, and check that ``STATUS.4`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - update reads and a ring bank command on the same bank
     - The update unit's reads win in every cycle in which both want the bank. The command
       waits, with ``BANK_CMD`` and ``STATUS.2`` busy, until the unit leaves that bank, so a
       waiting write lands after the update has read the old contents.
   * - update reads and a ring bank command on different banks
     - The command proceeds at once.
   * - bank command while one is busy
     - Rejected, ``STATUS.5`` is set, and the busy command goes on.
   * - ``BANK_ADDR`` or ``BANK_DATA`` written while a command is busy
     - The waiting command keeps the bank, word and data of its go. A read result is loaded
       into ``BANK_DATA_LO`` and ``BANK_DATA_HI`` when the command completes, over any host
       write to them, even one in the same cycle.
   * - shadow write while the lane is armed
     - Never done by the top, because the update unit stays busy until every armed lane has
       swapped. At the lane port the set that such a word joins is free.
   * - ``UPDATE`` written while an update is busy
     - Rejected, ``STATUS.4`` is set, and the running update goes on. The write itself is
       answered ok.
   * - tracking start while an update is busy
     - Skipped, and the next window end tries again.
   * - ring ``UPDATE``, tracking start and reload in the same cycle
     - A reload wins over a ring command, which is rejected (``STATUS.4``). A ring command
       wins over a tracking start, which is skipped.
   * - ``LANE_SETS`` or ``PHI`` written while an update is busy
     - The update keeps the sets and phi values of the cycle in which it started. The new
       values apply to the next update.
   * - update against realignment
     - A selected lane that is not aligned, or loses alignment while armed, swaps in the next
       cycle and counts as swapped at once. A lane that realigns after that already holds the
       new set. Because the lanes are sample-aligned, every aligned lane swaps for the same
       output sample, and no output sample mixes two sets across lanes.
   * - reload against alignment
     - The top does not arm alignment while ``STATUS.3`` is high, so the first output after a
       core reset uses the reloaded coefficients.
   * - core reset during an update
     - The update is abandoned. The reload replaces it if ``CONTROL.run`` is set.
   * - lane reset during an update
     - The shadow registers are in the core domain and keep what was written. The lane is no
       longer aligned, so it swaps at once.
   * - backpressure against group drops
     - ``acq_valid`` holds its word while ``acq_ready`` is low, and the FIFO fills. A group
       whose first cycle finds fewer than 3 free words, as the write side sees them, is
       dropped whole and counted. The next group that finds room is written whole, with
       ``acq_first`` on its first word. Words are never lost from inside a group.
   * - acquisition reset during backpressure
     - The FIFO is flushed with the partial group, and groups are dropped and counted until
       the reset ends.
   * - ring request to a node whose core side is in reset
     - Answered in reset, and nothing changes.
   * - ring request during a ring reset
     - Lost without a response, since ``ring_out_valid`` stays low.
   * - two requests for one node in consecutive cycles
     - If both need the channel, the second is answered busy. A read of a setting or a
       constant never needs it and is answered at once.
   * - write of ``OFFSET`` while aligned
     - The new offset applies from a sample that the write does not define.
   * - write of ``MF_LEN`` while aligned
     - The next marker is checked against the new length. A mismatch sets the marker miss bit
       and drops alignment, and the top realigns.
   * - write 1 to clear a sticky bit in the cycle of a new event
     - The bit stays set.
   * - fetched data held and a read of another address
     - The held data is dropped, and the next read of the first address fetches again.
   * - 40-bit estimator result read across a window end
     - The two words may come from different windows. The host reads ``EST_COUNT`` before and
       after, and repeats if it changed.
   * - ``UPDATE`` written with a lane mask of 0
     - Nothing starts. The write is rejected only if an update is busy.

Resets at the ports
-------------------

Reset pins are asynchronous and active low. Each is synchronized inside and must be held low
for at least one cycle of its own clock, with that clock running. Both sides of every
two-clock structure then hold until each has seen the other, so a short reset is stretched
where needed. The order in which several resets are applied or released is free.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - While asserted
     - After release
   * - ``rst_lane_n_k``
     - Words on ``rx_*_k`` are ignored. Lane ``k``'s ``lane_ready`` is low, every lane's
       aligned state drops, and output stops at a group boundary.
     - Words are taken from a few ``lane_rclk_k`` cycles after the pin rises, once the
       lane's synchronizer has released and the core side has answered the reset. Which word
       is the first one taken is free, and every later word is taken. The buffer starts at 4
       entries, and alignment follows when every lane is ready.
   * - ``rst_core_n``
     - The core domain of the top and all lanes is held. ``acq_valid`` is low and the FIFO is
       flushed. Ring requests to every node are answered in reset.
     - Ring requests are answered in reset until the node's ring side has seen the release,
       then busy until the node's replay ends. The top then reloads the coefficients if
       ``CONTROL.run`` is set and arms alignment. ``acq_valid`` stays low until the first
       whole group after that.
   * - ``rst_ring_n``
     - ``ring_out_valid`` is low and requests are lost. Settings are at their defaults.
     - Requests are answered busy until each node's replay ends, then normally. Settings
       read their defaults, and ``CONTROL.run`` is 0 until the host writes it.
   * - ``rst_acq_n``
     - ``acq_valid`` is low, the FIFO is flushed, and every group is dropped and counted.
     - ``acq_valid`` stays low until the first whole group written after the release, whose
       first word carries ``acq_first``. ``acq_ready`` has no effect while ``acq_valid`` is
       low.
