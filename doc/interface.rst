Caspian-TIR interface
=====================

The chip sees the ports of ``tir_top``. The eight lane partitions are seen only by the top,
but their ports are given here as well, because each lane is hardened and verified on its
own. Every port is registered inside the block, at the pin, with the clock named in the
tables. All edges are rising edges, and a cycle of a clock ends at its rising edge.

The 9 GS/s grade of release 1.5 has the same ports, pins, latency and cycle relations as the
base grade. Only its clocks are faster, each fast clock by 18/17, so every figure below that is
given in cycles holds for both grades, and every figure in time is the base grade's.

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
     - recovered clock of lane ``k``, 531.25 MHz (562.5 MHz in the 9 GS/s grade)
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
     - acquisition clock, 850 MHz (900 MHz in the 9 GS/s grade)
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
     - core clock, 1.0625 GHz (1.125 GHz in the 9 GS/s grade)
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
     - ``ps_data`` belongs to a marker sample, and ``ps_valid`` is high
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
     - shadow word, 0 to 5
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
register 5 cycles after that sample left the deskew output register. While ``ps_valid`` is
low, ``ps_data`` and ``est_sample`` carry no defined value.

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

These signals pass between the lanes and the top in ``core_clk``. Each input is registered at
the lane pin, so a lane acts on an input one cycle after the top drives it. ``E0`` is the edge
at which the lane's marker enters the first stage of its delay line, and ``R`` the edge at
which the lane's pin register captures ``dsk_release``.

- ``dsk_arm`` starts an alignment attempt and drops the lane's aligned state. From the second
  cycle after the top drives it, the lane waits for the next marker at its delay-line input.
  It pulses ``dsk_seen`` in the cycle after ``E0``. A second ``dsk_arm`` restarts the wait.
- At ``dsk_release`` the lane sets its read delay to ``L + TAPS - 1`` with ``L = R - E0``, and
  ``DESKEW`` reads it back. ``L`` of 0 to 29 is accepted. The marker sample is in the deskew
  output register from edge ``R + TAPS``, and ``ps_valid`` and ``ps_marker`` rise at edge
  ``R + TAPS + 5``. The first valid output is the marker sample, and its earlier taps use the
  lane's real preceding samples. A release with ``L`` above 29 leaves the lane unaligned with
  ``ps_valid`` low until the next arm. A release before the lane has seen its marker is
  ignored.
- An aligned lane keeps ``ps_valid`` high while every marker comes exactly ``MF_LEN`` samples
  after the previous one. An early or missing marker, a restart of the elastic buffer, a core
  reset or a new ``dsk_arm`` drops it.
- ``coef_wr_en`` in cycle ``W`` writes ``coef_wr_data`` into shadow word ``coef_wr_index`` at the
  end of cycle ``W + 1``.
- ``coef_swap_arm`` in cycle ``A`` arms the lane from cycle ``A + 2``. An armed lane copies the
  shadow set into the active set at the end of the first cycle in which its deskew output
  register holds a valid marker sample or no valid sample at all. The outputs of that marker
  sample and of every later sample use the new set. An arm that reaches an armed lane
  changes nothing, unless it comes in the cycle of the swap, which leaves the lane armed
  for the next marker.
- ``lane_ready`` is high while the elastic buffer runs and the lane's settings have been
  replayed since the last core reset.

Coefficient word map
~~~~~~~~~~~~~~~~~~~~

Coefficient ``i = 3p + t`` of phase ``p`` and tap ``t`` multiplies ``u[n-t]``. It sits in shadow
word ``i/4``, bits ``16*(i%4)+15`` to ``16*(i%4)``, and in the same place in the bank words of a
set. Registers ``COEF_ACTIVE_r`` and ``COEF_SHADOW_r`` hold coefficients ``2r`` (bits 15:0) and
``2r+1`` (bits 31:16), so registers ``2w`` and ``2w+1`` read the low and high halves of word
``w``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Word
     - Bits 15:0
     - Bits 31:16
     - Bits 47:32
     - Bits 63:48
   * - 0
     - ``c[0][0]``
     - ``c[0][1]``
     - ``c[0][2]``
     - ``c[1][0]``
   * - 1
     - ``c[1][1]``
     - ``c[1][2]``
     - ``c[2][0]``
     - ``c[2][1]``
   * - 2
     - ``c[2][2]``
     - ``c[3][0]``
     - ``c[3][1]``
     - ``c[3][2]``
   * - 3
     - ``c[4][0]``
     - ``c[4][1]``
     - ``c[4][2]``
     - ``c[5][0]``
   * - 4
     - ``c[5][1]``
     - ``c[5][2]``
     - ``c[6][0]``
     - ``c[6][1]``
   * - 5
     - ``c[6][2]``
     - ``c[7][0]``
     - ``c[7][1]``
     - ``c[7][2]``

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
     - not done yet, send the same request again
   * - 2
     - in reset
     - the node's core side is in reset, nothing done
   * - 3
     - no target
     - no node took the request (hop 9 to 15)

A response has ``op`` 2 for a read and 3 for a write, the request's address, and the status in
``hop``. Its data is the register's value for a read answered ok, and otherwise the request's
data unchanged.

Routing and timing
~~~~~~~~~~~~~~~~~~

The host addresses the top with hop 0 and lane ``k`` with hop ``k+1``. A request goes from
``ring_in`` through the top node, lanes 0 to 7 and the return register to ``ring_out``. Each of
these ten stages adds exactly one ``ring_clk`` cycle, so every word leaves ``ring_out`` exactly
10 cycles after it entered ``ring_in``, and responses come in request order. The host may send
a word in every cycle and must take every word that comes out, since the ring has no
backpressure. Words other than requests pass unchanged.

A request reaches the node at hop ``h`` ``h`` cycles after it entered ``ring_in``, so the spacing
of two requests for one node is the same at the node as at ``ring_in``. The cycles below count
from the request that starts the rule.

- A request that the node carries to the core takes its channel. These are a write of a
  setting answered ok, a write of a core-side register that starts a transfer, and a read of
  a core-side register that starts a fetch. Another such request for the same node sent 1 or
  2 cycles later is answered busy and changes nothing, and one sent 3 or more cycles later is
  taken.
- Reads of settings and constants, writes of constants and every access to an unmapped address
  never need the channel and are answered at once.
- Every transfer returns in exactly the third cycle after the request that started it.
- A fetch is served in the core, and from the fourth cycle after the fetching request the
  node holds the value until the next request for that node, which drops it. If that request
  is a read of the same address, it is answered ok with the value. A write or a read of
  another address sent in the third cycle drops the value as well.
- A write of a core-side register is answered busy and carried to the core, where it acts
  once. From the fourth cycle after that request the node holds the fact that the core
  carried it out, and the next request for that node drops it. If that request is the same
  write (same address and data), it is answered ok and is not carried to the core again. A
  write of a core-side register sent in the third cycle is answered busy and changes
  nothing. A write of a setting in that cycle is taken. Any request in that cycle other than a
  core-side write drops the fact.
- A held value or a held write is used by a request up to the 255th cycle after the request
  that started its transfer, and is dropped after that and by a core or ring reset. A later
  read fetches again, and a later write acts again. The host repeats a core-side request
  within 255 cycles of the first, or it never gets an ok.
- A core reset that meets a core-side write that has not been answered ok (in its transfer,
  or held as carried out) marks the node. The first request for the node after its replay
  clears the mark, and if it is a write of a core-side register, it is answered in reset and
  changes nothing. The reset cleared what the write relied on (the bank window registers,
  for example), so the host starts its sequence again rather than repeat the write.
- A host that waits for the busy answer before it sends again therefore needs exactly two
  requests for a core-side register, read or write. An ok answer to a write means that the
  core has carried it out, and an in-reset answer means that a core reset came, whatever an
  earlier transfer did.
- After a write of a setting answered ok, a read of that setting returns the new value from the
  next cycle on. The working copy in the core takes the value at the fifth or the sixth
  ``core_clk`` edge after the ``ring_clk`` edge that took the write, since the request crosses
  into ``core_clk`` through a synchronizer. A write of ``UPDATE`` or ``BANK_CMD`` reaches its
  unit as a go in the core cycle that ends at that edge.

A host that streams requests to one node without waiting for their answers checks every
answer. A request taken after a busy one has overtaken it, so the host sends again from the
first busy request. Writes of settings to one node 3 cycles apart are all taken while no
fetch is outstanding. A busy answer to a core-side request can mean that its transfer is on
its way, so the host sends core-side reads and writes to a node one at a time: it repeats
each, with no other request to that node in between, until the answer is ok or in reset.
Streams to one node carry settings and reads of settings only.

Node rules
~~~~~~~~~~

Each node answers the requests for it by the first rule that applies.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Request and node state
     - Status
     - Effect
   * - any, the node's core side in reset or its channel still held
     - in reset
     - none, and the held value or write is dropped
   * - any, the node's settings replay not finished
     - busy
     - none
   * - write of a core-side register, the node marked by a core reset
     - in reset
     - none, and the mark is cleared
   * - write of a setting, channel idle
     - ok
     - master copy written (bits outside its width read 0), the write is carried to the core
   * - write of a core-side register, the same write held as carried out
     - ok
     - none
   * - write of a core-side register, channel idle and no core-side write returning
     - busy
     - the write is carried to the core, where a read-only register ignores it
   * - write of a setting, channel occupied
     - busy
     - none
   * - write of a core-side register, channel occupied or a core-side write returning
     - busy
     - none
   * - write of a constant or of an unmapped address
     - ok
     - none
   * - read of a setting or a constant
     - ok
     - value returned at once
   * - read of a core-side register, value held for this address
     - ok
     - held value returned
   * - read of a core-side register, no value held, channel idle
     - busy
     - a fetch of that address starts
   * - read of a core-side register, channel occupied
     - busy
     - none
   * - read of an unmapped address
     - ok
     - data 0

Every request for a node drops the value or write held there, and the mark of a core reset
once the replay has ended, after the rule above has used them. The held value is the
register's value in the core cycle that served the fetch, which the read that started the
fetch asked for, at most 255 ring cycles before the ok answer.

The channel holds one transaction at a time, and a write is applied in the core before the
node takes another transaction, so a read that follows a write to the same node sees the
write. Transactions to different nodes have no order between them.

Replay
~~~~~~

After both of its resets have ended, and after every later end of either, each node replays
every setting from its master copy into the core and answers busy until the replay ends. A
replay takes 3 ``ring_clk`` cycles for each writable setting, plus 1, plus 1 for each
constant, which is 7 cycles in a lane and 50 in the top. A core or ring reset during a replay
restarts it. The node's ``cfg_ready`` (``STATUS.6`` at the top, part of ``lane_ready`` in a
lane) falls at the second ``core_clk`` edge of a core reset at the top and at the third in a
lane, and rises in the cycle the last replayed working copy is written.

Registers
---------

A setting has its master copy in the ring node, reset only by the ring reset, and a working
copy in the core that a write or the replay updates. A constant has a fixed value. Every other
register is core-side. A read of it is a fetch, a write to a command register acts once in the
core, and writing 1 to a sticky bit of a clear register clears it. Settings are stored as
written, cut to their width, with no range check. Bits outside a register's fields read 0.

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
     - 4:0 log2 of the window length in estimator samples, 0 to 20 (20 to 31 act as 20)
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
     - command
     - 0
     - a write starts an update of the lanes in mask 7:0, and bit 0 reads update busy
   * - 0x021
     - ``BANK_ADDR``
     - core-side
     - 0
     - 7:0 word, 10:8 bank
   * - 0x022
     - ``BANK_DATA_LO``
     - core-side
     - 0
     - 31:0 bank data 31:0, write data or read result
   * - 0x023
     - ``BANK_DATA_HI``
     - core-side
     - 0
     - 31:0 bank data 63:32
   * - 0x024
     - ``BANK_CMD``
     - command
     - 0
     - a write with bit 0 (go) starts a command, a write (bit 1 set) or a read (bit 1 clear),
       and bit 0 reads command busy
   * - 0x030
     - ``STATUS``
     - clear
     - 0x08
     - 0 aligned, 1 update busy, 2 bank busy, 3 reload pending, 4 update rejected (sticky),
       5 bank command rejected (sticky), 6 settings replayed, 7 output clipped (sticky), and
       writing 1 clears 4, 5 or 7
   * - 0x031
     - ``ALIGN_FAILS``
     - core-side
     - 0
     - 15:0 failed alignment attempts, saturating
   * - 0x032
     - ``GROUP_DROPS``
     - core-side
     - 0
     - 31:0 dropped groups, saturating
   * - 0x033
     - ``EST_COUNT``
     - core-side
     - 0
     - 31:0 completed estimator windows
   * - 0x034
     - ``CLIP_COUNT``
     - core-side
     - 0
     - 31:0 summed output words with a saturated sample, saturating
   * - 0x040 + ``2k``, 0x041 + ``2k``
     - ``EST_GAIN_k``
     - core-side
     - 0
     - 40-bit gain correlation of lane ``k``, low word 31:0, high word bits 39:32 sign-extended
   * - 0x050 + ``2k``, 0x051 + ``2k``
     - ``EST_PHASE_k``
     - core-side
     - 0
     - 40-bit phase correlation of lane ``k``, same layout
   * - 0x060 + ``j``
     - ``PHI_TRACK_j``
     - core-side
     - ``PHI_j``
     - tracking phi of lane ``2j`` (15:0) and lane ``2j+1`` (31:16)

For a core-side register the default column gives its value after a core reset. Writes to
``ALIGN_FAILS``, ``GROUP_DROPS``, ``EST_COUNT``, ``CLIP_COUNT``, ``EST_*`` and ``PHI_TRACK_j``
change nothing.
Every address not listed is unmapped. ``ID`` is a constant of the ring side, but like every
register it is answered in reset while the top's core side is in reset.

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
     - clear
     - 0
     - 0 lane ready, 1 aligned, 2 overflow (sticky), 3 underflow (sticky), 4 marker miss
       (sticky), and writing 1 clears any of 2 to 4
   * - 0x003
     - ``DESKEW``
     - core-side
     - 0
     - 4:0 read delay chosen at the last release, ``L + 2``
   * - 0x010 + ``r``
     - ``COEF_ACTIVE_r``
     - core-side
     - none
     - ``r`` = 0 to 11, coefficient ``2r`` in 15:0, ``2r+1`` in 31:16, active set
   * - 0x020 + ``r``
     - ``COEF_SHADOW_r``
     - core-side
     - none
     - ``r`` = 0 to 11, same layout, shadow set

The coefficient registers have no reset and hold no defined value until the first update.
With the top's release timing ``DESKEW`` reads 5 to 29. Addresses 0x01C to 0x01F and 0x02C to
0x02F, like every address not listed, are unmapped.

A value of ``MF_LEN`` outside its legal range is a host error. It is stored as written, and
the lane checks its markers against it as against a legal value: once aligned, it expects
each marker exactly ``MF_LEN`` samples after the previous one. Markers come with receive
words and so fall on even samples, so with an odd ``MF_LEN`` no marker falls on a boundary
after the first. After each alignment such a lane stays aligned from its marker sample up to
the first marker or boundary that disagrees, which is the shorter of ``MF_LEN`` and the
marker spacing. It then sets ``STATUS.4`` and drops its aligned state, and the top realigns.
Only the whole groups in that span reach the acquisition port.

Bank window
-----------

The eight coefficient banks hold 16 KB, more than the ring's 10-bit word address reaches, so
the host reaches them through a window in the top node. Bank ``k`` belongs to lane ``k``. Set
``s`` occupies words ``16s`` to ``16s+15``, with the base coefficients in words ``16s`` to
``16s+5`` and their phase derivatives in words ``16s+8`` to ``16s+13``, each in the layout of
the shadow words. Words ``16s+6``, ``16s+7``, ``16s+14`` and ``16s+15`` are free for the host.

To write a word, the host writes ``BANK_ADDR`` with the bank and the word, then
``BANK_DATA_LO`` and ``BANK_DATA_HI``, then ``BANK_CMD`` = 3 (go, write). A bank write replaces
the whole word. To read a word, it writes ``BANK_ADDR`` and ``BANK_CMD`` = 1 (go, read), then
reads ``BANK_DATA_LO`` and ``BANK_DATA_HI``, which the result loads.

A command takes the bank, word and data of its go. It is issued in the first core cycle
after the go in which the update unit is not reading that bank. A write lands one cycle after
the issue. For a read, busy falls 3 cycles after the issue and the result is in both data
registers one cycle later. The update unit holds a bank for the 12 cycles of its lane, so a
command ends within 16 core cycles of its go. That is sooner than the node can take its next
request, so a following read of ``BANK_CMD`` or ``BANK_DATA`` always sees the command done, and
a go that follows another is never rejected for being early.

Updates
-------

A write of ``UPDATE`` with lane mask ``M`` reaches the update unit as a go in core cycle ``G``.

- The go is accepted if no update is busy and no reload starts in ``G``. The unit is busy from
  ``G + 1``. The mask, ``LANE_SETS`` and the phi values (``PHI_TRACK`` if ``CONTROL.track`` is
  set, else ``PHI``) are taken in ``G``. A mask of 0 is accepted and does nothing.
- The selected lanes are worked in ascending order, 12 bank reads each from ``G + 1``. The
  ``i``-th shadow word of the update is written at the lane port (``coef_wr_en``) in cycle
  ``G + 9 + 2i``, with ``i`` counted over all selected lanes.
- ``coef_swap_arm`` pulses for every selected lane in cycle ``G + 8 + 12n`` for ``n`` selected
  lanes, ``G + 104`` for all eight.
- A lane counts as swapped in the first cycle at least 8 cycles after the arm in which the top
  input register shows its ``ps_valid`` low or its ``ps_marker`` high. Busy falls 2 cycles
  after the last selected lane has swapped. With no lane aligned an update of all eight lanes
  is busy for 114 cycles.

A typical sequence writes ``LANE_SETS`` and ``PHI_0`` to ``PHI_3``, then ``UPDATE`` = 0xFF,
reads ``UPDATE`` until an ok answer shows bit 0 clear, and checks that ``STATUS.4`` is 0.

Estimator results
-----------------

Each 40-bit result is read as two words, and the pair is not taken atomically. A host reads
``EST_COUNT``, then the words, then ``EST_COUNT`` again, and reads again if the count changed.
After a core reset every result and the count read 0 until the first window ends.

Output clipping
---------------

The final add saturates each output sample to -2048 and 2047, and it registers with each summed
word a flag for each of its eight samples that was saturated. A word is flagged when any of its
samples is. A sample whose rounded sum is exactly 2047 or -2048 fits and is not flagged. The
word's flag reaches the top's register block through one pipeline register, and a flagged word
sets ``STATUS.7`` and increments ``CLIP_COUNT`` two core cycles after it leaves the final add
(release 1.2 and later; release 1.1 has neither).

From release 1.4 a flagged word counts only while ``CONTROL.run`` is set. The core's working
copy of ``CONTROL.run`` decides, as it stands after the edge at which the word leaves the final
add. The packer reads the same copy, at the same edge, for the last word of each group. A word
that leaves the final add at the edge that writes the working copy, or later, follows the new
value, and an earlier word the old one. That edge is the fifth or the sixth ``core_clk`` edge
after the ``ring_clk`` edge that took the write (Routing and timing), so for a word that leaves
at the fifth edge the outcome is free. A word that does not count leaves ``STATUS.7`` and
``CLIP_COUNT`` as they are. Releases 1.2 and 1.3 counted every valid word, run or not.

While ``CONTROL.run`` is set, every word that the sum marks valid is counted, whether or not
its group reaches the FIFO. A dropped group's clipped words are therefore counted, and the
count does not depend on the acquisition side. The packer decides on a whole group by its last
word, and the count goes word by word, so a group during which ``CONTROL.run`` changes is
written with some of its words uncounted (run set within the group), or not written with some
of its words counted (run cleared within the group).

``STATUS.7`` stays set until the host writes 1 to it. The difference of two reads of
``CLIP_COUNT`` counts every flagged word between the two fetches, which lie at least 3 ring
cycles apart, so for a record it is an upper bound. ``CLIP_COUNT`` stops at 2^32-1, which takes
about 4 s if every word clips and about 400 s if one in a hundred does, and only a core reset
clears it. Once it has stopped, two reads give no difference, and the host goes by
``STATUS.7``.

The host loads its coefficients and runs its first update with ``CONTROL.run`` clear, and sets
``CONTROL.run`` when it wants output. Words summed before that may clip, since they use
whatever the coefficient registers held, but they neither count nor set ``STATUS.7``. The host
reads ``CLIP_COUNT`` as its base when it sets ``CONTROL.run``. A host that clears
``CONTROL.run`` and sets it again later keeps its count, since the words in between do not
count.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - update reads and a ring bank command on the same bank
     - The update unit's reads win in every cycle of the lane it is working on. The command
       waits until the unit moves to the next lane and is then issued, so a write to the
       bank of the lane being read lands after that read. A write to the bank of a selected
       lane that the unit has not reached yet lands first and is used by the update.
   * - update reads and a ring bank command on different banks
     - The command is issued in the cycle after its go.
   * - bank command while one is busy
     - Rejected, ``STATUS.5`` is set, and the busy command goes on.
   * - ``BANK_ADDR`` or ``BANK_DATA`` written while a command waits
     - The command keeps the bank, word and data of its go.
   * - bank read result and a host write of ``BANK_DATA_LO`` or ``BANK_DATA_HI`` in one cycle
     - The read result is loaded, and the host write is lost.
   * - shadow write while the lane is armed
     - Never done by the top, because the update unit stays busy until every armed lane has
       swapped. At the lane port the set that such a word joins is free.
   * - ``UPDATE`` written while an update is busy, or in the cycle a reload starts
     - Rejected, ``STATUS.4`` is set, and the running update goes on. The write itself is
       answered ok.
   * - tracking start while an update is busy
     - Skipped, and the next window end tries again.
   * - ring ``UPDATE``, tracking start and reload in the same cycle
     - A reload wins over a ring command, which is rejected (``STATUS.4``). A ring command
       wins over a tracking start, which is skipped, and in tracking mode the ring command
       uses the tracking phi.
   * - ``LANE_SETS``, ``PHI`` or ``CONTROL.track`` written while an update is busy
     - The update keeps what it took in its first cycle. The new values apply to the next
       update.
   * - update against realignment
     - A selected lane that is not aligned, or loses alignment while armed, swaps at once and
       counts as swapped. A lane that realigns after that already holds the new set. Every
       aligned lane swaps for the same output sample, so no output sample mixes two sets
       across lanes.
   * - reload against alignment
     - The top does not arm alignment while ``STATUS.3`` is high, so the first output after a
       core reset uses the reloaded coefficients.
   * - core reset during an update
     - The update is abandoned. The reload replaces it if ``CONTROL.run`` is set.
   * - lane reset during an update
     - The shadow registers are in the core domain and keep what was written. The lane is no
       longer valid, so it swaps at once and counts as swapped.
   * - backpressure against group drops
     - ``acq_valid`` holds its word while ``acq_ready`` is low, and the FIFO fills. A group
       whose fourth cycle finds fewer than 3 free words, as the write side counts them, is
       dropped whole and counted. The next group that finds room is written whole, with
       ``acq_first`` on its first word. Words are never lost from inside a group.
   * - recovered clock that runs fast or slow beyond one cycle of drift
     - The buffer accepts seen fills of 1 to 6, so a short burst can pass with no flag, and
       how much lead is accepted depends on the write phase. Beyond that the lane's buffer
       overflows or underflows, and an overwritten entry is never passed on. ``STATUS.2`` or ``STATUS.3`` of the lane is set, ``lane_ready`` and the lane's
       ``ps_valid`` fall, and the buffer restarts as after a reset. The top writes no group
       that holds a sample from the failed entry on, re-arms once every lane is ready, and
       output resumes with the first whole group of a multiframe after the new alignment.
       The groups in between are missing and not counted, and ``ALIGN_FAILS`` may count one
       attempt.
   * - acquisition reset during backpressure
     - The FIFO is flushed with the partial group, and groups are dropped and counted until
       the write side's hold ends.
   * - ring request to a node whose core side is in reset
     - Answered in reset, and nothing changes.
   * - ring request during a ring reset
     - Lost without a response, since ``ring_out_valid`` stays low.
   * - two requests for one node that both need the channel, 1 or 2 cycles apart
     - The second is answered busy and changes nothing. A later request that is taken has
       overtaken it.
   * - write answered ok, and a core reset
     - A write of a core-side register is answered ok only after the core has carried it
       out, so no ok answer is lost. A setting written just before a core reset comes back
       with the replay. A core-side write whose transfer or held result meets the reset is
       answered in reset while the reset lasts and once more after the replay, and the host
       starts its sequence again.
   * - read or write answered busy and left without a repeat
     - The node drops the held result at the next request for it, or 255 ring cycles after
       the transfer started. A later read fetches a current value, and a later write acts
       again.
   * - core reset after a core-side write was answered ok
     - The write acted, and the reset then clears the core state as always (an update
       stops, the bank window registers clear). A host sees the reset only in in-reset
       answers, which come for 2 to 3 ring cycles after the reset reaches the node, or in
       ``STATUS.6``, which is low until the replay ends.
   * - ring reset during a core-side transfer
     - The answer is lost, and the transfer still acts in the core. Settings return to their
       defaults, so the host writes them again before it repeats a command.
   * - repeat of ``UPDATE`` carried just after a core reset with ``CONTROL.run`` set
     - The reload that follows the reset may be running. The update is then rejected and
       sets ``STATUS.4``, and the host writes ``UPDATE`` again once the reload has ended.
   * - write of ``OFFSET`` while aligned
     - The new offset applies from a sample that the write does not define.
   * - write of ``MF_LEN`` while aligned
     - The lane counts the current multiframe with the old length and checks the marker after
       the next one against the new length. A mismatch sets the marker miss bit and drops
       alignment, and the top realigns.
   * - write 1 to clear a sticky bit in the cycle of a new event
     - The bit stays set.
   * - flagged word and a write of 1 to ``STATUS.7`` that act in the same core cycle
     - ``STATUS.7`` stays set and the word is counted. A flagged word that acts one cycle
       later sets the bit again after the clear.
   * - flagged word that acts one cycle before a write of 1 to ``STATUS.7``
     - The word is counted and the bit is cleared.
   * - flagged word with ``CLIP_COUNT`` at 2^32-1
     - The count stays at 2^32-1 and ``STATUS.7`` is set if ``CONTROL.run`` is set. Setting
       and clearing ``CONTROL.run`` then changes neither.
   * - write of ``CONTROL`` that sets ``run``, and a flagged word
     - The working copy takes the write at the fifth or sixth ``core_clk`` edge after the
       ``ring_clk`` edge that took it. A flagged word that leaves the final add at the edge that
       writes the copy, or later, is counted and sets ``STATUS.7``. A word that left at an
       earlier edge changes neither.
   * - write of ``CONTROL`` that clears ``run``, and a flagged word
     - A flagged word that leaves the final add before the edge that writes the working copy
       (the fifth or sixth ``core_clk`` edge after the ``ring_clk`` edge that took the write) is
       counted and sets ``STATUS.7``, two cycles after it left. A word that leaves at that edge
       or later changes neither.
   * - write of ``CONTROL`` that leaves ``run`` as it was
     - No change to counting. Writes of ``CONTROL.track`` alone do not affect it.
   * - write of 1 to ``STATUS.7`` and a write of ``CONTROL`` that clears ``run``
     - Each acts as if alone. A flagged word counted before the run clear can still set
       ``STATUS.7`` after the write of 1 as in the rows above, and no later word sets it.
   * - read of ``CLIP_COUNT`` while flagged words arrive
     - The read returns the count as it stood at the end of one core cycle of the fetch,
       never a mix of two values. Words flagged after that cycle are in the next read.
   * - write of ``CLIP_COUNT``
     - Answered as any core-side write, and the count does not change.
   * - core reset alone
     - ``CLIP_COUNT`` and ``STATUS.7`` clear while the core is held, from the first
       ``core_clk`` edge after the reset passes its synchronizer, and a flagged word still in
       the pipeline is lost. ``y_valid`` is low while the core is held,
       so nothing is counted until the lanes are aligned again, and the first read after the
       replay returns 0 unless a new word has clipped.
   * - core reset with ``CONTROL.run`` set
     - The working copy of ``CONTROL`` reads 0 while the core is held, and the replay writes 1
       back before the reload starts. The top arms alignment only after the reload, so every
       valid word after the reset finds ``run`` set and is counted if flagged.
   * - core reset with ``CONTROL.run`` clear
     - Nothing is counted after the reset until the host sets ``CONTROL.run``.
   * - ``CONTROL.run`` set before the lanes are aligned
     - No word is valid until alignment, so counting starts with the first valid word.
   * - ring reset alone
     - ``CLIP_COUNT`` and ``STATUS.7`` keep their values. Counting goes on until the replay
       after the reset writes the default of ``CONTROL`` (``run`` clear) into the core's working
       copy, and stops from then until the host sets ``CONTROL.run`` again. Reads in the reset
       are lost, and reads after the replay return the current values.
   * - acquisition reset alone
     - Counting goes on while ``CONTROL.run`` is set, because the count is taken at the sum.
       The groups dropped while the write side is held are counted in ``GROUP_DROPS`` and
       their clipped words in ``CLIP_COUNT``.
   * - lane reset alone
     - The lane's ``ps_valid`` falls, so no word is valid and none is counted until the
       lanes are aligned again. ``CLIP_COUNT`` and ``STATUS.7`` keep their values.
   * - value held for a core-side read, and any other request to that node
     - The held value is dropped, and the next read of that address fetches again.
   * - 40-bit estimator result read across a window end
     - The two words may come from different windows, as described under Estimator results.
   * - ``UPDATE`` written with a lane mask of 0
     - Nothing starts. The write is rejected only if an update is busy or a reload starts in
       the same cycle.

Resets at the ports
-------------------

Reset pins are asynchronous and active low. Each is synchronized inside, asserts at once and
is released at the second edge of its clock. The logic of each domain takes the synchronized
reset through one more register in its own clock, so it sees the assertion at the first edge
of the reset (the first edge of the clock after the pin falls) and the release one edge after
the synchronizer. A lane takes ``core_rst`` and ``ring_rst`` from the top through its own pin
register as well, so its core and ring logic see them one edge after the top's. A reset must be held low for at least one cycle
of its own clock with that clock running. Both sides of every two-clock structure then hold
until each has seen the other, so a short reset is stretched where needed, and a reset ends
only while the clocks of both sides run.

At power-up every reset is applied, and ``rst_ring_n`` and ``rst_core_n`` must be low together
for at least one ``ring_clk`` cycle. Apart from that, the order in which resets are applied and
released is free.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - While asserted
     - After release
   * - ``rst_lane_n_k``
     - Words taken from ``rx_*_k`` at the first ``lane_rclk_k`` edge of the reset and later are
       ignored, and the word taken at the edge before it is still written. Lane
       ``k``'s ``lane_ready`` and ``ps_valid`` fall within a few core cycles, ``y_valid`` with
       them, and output stops at a group boundary. The top's aligned state drops, and the
       other lanes drop theirs at the next arm.
     - Words are ignored until the lane's synchronizer has released and the core side has
       answered the reset, a few ``lane_rclk_k`` cycles after the pin rises. Which word is the
       first one taken is free, and every later word is taken. The buffer starts at the first
       seen fill of 4 (5 if the synchronizer steps over 4), and alignment of all lanes follows
       when every lane is ready.
   * - ``rst_core_n``
     - The core domain of the top and all lanes is held and the FIFO is flushed.
       ``acq_valid`` falls within 6 ``acq_clk`` cycles. Every node answers in reset from 2 to
       3 ``ring_clk`` cycles after the reset reaches it, a few ``core_clk`` cycles after the pin
       falls. This holds too for a reset that comes back while the node is still ending the
       previous one or replaying.
     - Nodes answer in reset until 2 to 3 ``ring_clk`` cycles after the reset has ended at the
       node and its hold handshake has closed. The handshake closes at the later of up to 6
       ``core_clk`` cycles after the reset ends and 2 to 5 ``ring_clk`` cycles after the reset
       reached the node. A reset that comes back while the previous handshake is closing waits
       for it, up to 3 ``ring_clk`` cycles more. The nodes are then busy for their replay (7
       ring cycles in a lane, 50 in the top). A reset that comes back within that time holds
       the node in reset again at once. The top then reloads the coefficients if
       ``CONTROL.run`` is set and arms alignment. ``acq_valid`` stays low until the first
       whole group written after that.
   * - ``rst_ring_n``
     - ``ring_out_valid`` is low from the second ``ring_clk`` edge of the reset, and every later
       word on the ring is lost. Settings are at their defaults.
     - A request that enters ``ring_in`` in the first 3 ``ring_clk`` cycles after the pin
       rises is lost, because the reset passes the synchronizer and a register before it
       leaves the top node. Later requests are answered busy until each node's replay ends,
       then normally. Settings read their defaults, and ``CONTROL.run`` is 0 until the host
       writes it.
   * - ``rst_acq_n``
     - ``acq_valid`` and ``acq_first`` fall at the second ``acq_clk`` edge of the reset, so a word
       can still be taken at the first and the second edge. The FIFO is flushed, and every group is dropped and counted while the write side is held.
     - ``acq_valid`` stays low until the first whole group written after the write side's
       hold ends, at least 15 core cycles after it sees the release. That word carries
       ``acq_first``. ``acq_ready`` has no effect while ``acq_valid`` is low.
