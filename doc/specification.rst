Caspian-TIR specification
=========================

Caspian-TIR rebuilds one oscilloscope input from the eight converter lanes that sample it.
Each lane samples the full band after analog harmonic mixing at its own LO phase and sends
12-bit samples at 1.0625 GS/s over its own serial link, with its own recovered clock. The
engine moves every lane into the core clock, aligns the lanes on their multiframe markers,
subtracts each lane's offset and runs each lane through an 8-phase polyphase filter whose
coefficients hold the remix. The eight lanes' partial sums are then added per output phase,
so that the mixing images cancel, and the 8.5 GS/s result leaves as 128-bit words to the
acquisition memory.

The engine is built in ASAP7. The core clock runs at 1.0625 GHz, and the engine gives 8
output samples in every core cycle.

The method follows *An 8-Gs/s 12-Bit TIADC System with Real-Time Broadband Mismatch Error
Correction*. Offsets are subtracted ahead of the filter (Section IV.C), the filter
coefficients are computed offline from calibration at several frequencies (Section IV.A), and
the correction is arranged as per-phase partial sums that are added at the end (Section
IV.C). The coefficient sets are calibrated outside the chip. The engine only stores them,
interpolates between a base set and its phase derivative, and applies them.

Levels
------

The lane is hardened once and placed eight times. The top instantiates it with no parameter
override, so the tap count of the polyphase branches is the package constant ``TAPS``, and
it is 3. At the first synthesis the lane came to 13,310 cells with two taps and about 19,200
with three. Three taps bring the lane nearest its first planned size of 28,000, and they add
image rejection without changing the throughput.

The first plan of 28,000 cells a lane and 16,000 at the top was corrected at RTL freeze to
the measured sizes. The function is complete, so nothing was padded or cut. The figures
below are from the sign-off runs of ``make_signoff_3`` (commit 8fcc649). The whole engine
places about 207,000 cells (eight lanes of 20,912 and the top's 39,912, taps and fill
apart), against the first estimate of about 240,000.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 16 38

   * - Level
     - Module
     - Instances
     - Planned
     - Built
   * - lane partition
     - ``tir_lane``
     - ``u_lane_0`` to ``u_lane_7``
     - 19,000 cells (first plan 28,000)
     - 18,905 cells synthesized and 20,912 placed, at ``TAPS = 3``
   * - top
     - ``tir_top``
     - 1
     - 21,400 cells with its 18 macros (first plan 16,000)
     - 21,390 cells synthesized with the ten memories and the eight lanes counted as cells,
       39,912 placed

The fixes after freeze moved these a little: ``make_signoff_5`` (commit fdc26e6) gives 19,535
cells synthesized and 21,566 placed for the lane, and 21,574 and 39,599 for the top. Release
1.1 (``make_signoff_7``) leaves the lane as it was and gives 22,687 and 32,211 for the top: the sum's
full adders and the memories' clock gates added cells to synthesis, and the router no longer
adds about 8,600 crosstalk buffers.

The locked cell limit of each level is a ceiling of twice its planned size (38,000 for the
lane, 43,000 for the top), because synthesis settings alone move the count by half. The
outlines at RTL freeze are locked as goals on die area: 5,526 um2 for the lane (50.652 x
109.080 um) and 91,372 um2 for the top (470.016 x 194.400 um). A smaller outline passes, and
release 1.1's top is 439.776 x 181.440 um (79,793 um2).

The first plan overestimated the lane and underestimated the top. The top's room went to
these parts:

- the estimator, with 16 accumulators and 16 results of 40 bits (1,280 flops) and a line of
  the lanes' samples that waits for the summed output,
- the sum pipeline, whose input registers take all 1,280 partial-sum bits and whose second
  stage keeps two 22-bit half sums a phase,
- the ring node, which holds a master copy and a working copy of every top setting (about
  860 flops),
- the update unit, with its snapshot of the lane sets and phi values, two multipliers and
  their operand pipeline.

Function
--------

Number formats
~~~~~~~~~~~~~~

Every number is two's complement. Rounding is half up everywhere, done by adding half an LSB
of the result before an arithmetic right shift.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Bits
     - Definition
   * - sample ``x``, offset
     - 12
     - as received, and as written to ``OFFSET``
   * - offset-corrected sample ``u``
     - 12
     - ``u = sat12(x - offset)``, saturated to -2048 and 2047
   * - coefficient ``c[p][t]``
     - 16
     - Q1.15, phase ``p`` = 0 to 7, tap ``t`` = 0 to 2
   * - lane product sum ``P_p``
     - 29
     - ``P_p = sum over t of c[p][t] * u[n-t]``
   * - lane partial sum ``ps_p``
     - 20
     - ``ps_p = (P_p + 2^8) >>> 9``
   * - top sum ``S_p``
     - 23
     - sum of the eight lanes' ``ps_p``
   * - output ``y[8n+p]``
     - 12
     - ``y = sat12((S_p + 2^5) >>> 6)``

The two shifts add up to 15, so a coefficient of 1.0 in one lane passes ``u`` to ``y`` at unit
gain. The largest product magnitude is 2^26, three taps give at most 3 x 2^26, and after the
shift by 9 this is 393,216, which fits the 20-bit partial sum. Eight of those give 3,145,728,
which fits 23 bits, so nothing between ``u`` and ``y`` saturates. The top adds in 24 bits all
the same, because eight partial sums at the 20-bit limit plus the rounding constant pass
2^22.

Output sample ``m = 8n + p`` comes from core cycle ``n`` and phase ``p``. The two roundings add
at most 1/16 of an output LSB of error in the lanes' part, on top of the final half LSB.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The latency is counted in core cycles from the deskewed sample to the summed output. Cycle 0
is the deskew output register of the lane.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Level
     - Register at the end of the cycle
   * - 0
     - lane
     - deskew output register, the deskewed sample ``x[n]``
   * - 1
     - lane
     - offset subtraction and saturation, ``u[n]``
   * - 2
     - lane
     - 12 x 8 half products of every tap (low and high coefficient byte)
   * - 3
     - lane
     - 12 x 16 products, the sum of the two halves, with the rounding constant on tap 0
   * - 4
     - lane
     - tap sum, cut to 20 bits
   * - 5
     - lane
     - partition output register (``ps_data``, ``ps_valid``, ``ps_marker``, ``est_sample``)
   * - 6
     - top
     - top input register
   * - 7
     - top
     - pair sums of neighbouring lanes (0+1, 2+3, 4+5, 6+7, 21 bits) and their half sums
       (lanes 0 to 3 and 4 to 7, 22 bits), each with a full adder, for every phase
   * - 8
     - top
     - final add of the two half sums with the rounding constant, and saturation to 12 bits,
       the summed output ``y``, and beside each sample's add a flag that it saturated

The latency is 8 cycles, against a limit of 11. The other three cycles are kept for long
paths that placement may show. ``est_sample``, ``ps_valid`` and ``ps_marker`` travel with the
data, so all lane outputs of one cycle belong to the same sample ``n``.

From release 1.2 the final add also registers, beside each sample's add, a flag that the sample
was saturated, cleared while ``y_valid`` would be low. Their OR, ``y_clip``, is the flag of the
word. It takes one more register beside the ring node's read multiplexer on the west side of the
die, and then sets ``STATUS.7`` and increments ``CLIP_COUNT`` (*Caspian-TIR interface*, section
Output clipping). Only the one bit crosses the die, and nothing is added behind the adders of
cycle 8 but the flags' own gates. The flags are side outputs and add nothing to the latency of
``y``.

Throughput is 8 output samples a core cycle whenever the lanes are aligned and the
acquisition side keeps up. The testbench's workload counts the samples entering the output
FIFO per core cycle over whole groups, and the target is at least 8.

Lane partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Unit
     - Clock
     - Function
   * - ``lane_rx``
     - ``lane_rclk``
     - registers ``rx_data``, ``rx_valid`` and ``rx_marker`` at the pins
   * - ``lane_ebuf``
     - ``lane_rclk`` to ``core_clk``
     - elastic buffer of 8 entries
   * - ``lane_deskew``
     - ``core_clk``
     - splits entries into one sample a cycle, 32-sample delay line, alignment
   * - ``lane_offset``
     - ``core_clk``
     - ``u = sat12(x - OFFSET)``
   * - ``lane_fir``
     - ``core_clk``
     - 24 multipliers, active and shadow coefficients, swap
   * - ``lane_ring``
     - ``ring_clk``
     - ring node with the lane's registers and their channel into ``core_clk``

Every lane output that the top uses is registered in the lane, and every lane input is
registered at the lane pin, ``core_rst`` and ``ring_rst`` included.

Elastic buffer
~~~~~~~~~~~~~~

An entry holds one receive word, which is two samples and the marker flag, and the lap bit
described below (26 bits). The
write side writes an entry on every ``rx_valid`` at the ``lane_rclk`` rate. Its Gray-coded
write pointer (4 bits) is synchronized into ``core_clk``. The read side starts when it sees
4 to 6 entries, and from then on reads one entry every second core cycle whatever the
pointers say. This is possible because the recovered clock is frequency-locked to half the
core clock, so both sides move 531.25 M entries/s.

Drift of a recovered clock therefore moves only the fill level, by one entry for every
recovered-clock cycle of drift, and never the timing of the samples at the read side. The
read pointer never crosses into ``lane_rclk``, so both limits are judged on the read side, on
the seen fill (the synchronized write pointer minus the read pointer) at each read.

- The synchronized pointer is one or two writes late. The read side is released before the
  writer has written two entries, so it starts at the first seen fill of 4 (5 if the
  synchronizer steps over 4), and the true fill at the first read is 5 or 6 entries.
- In steady operation the seen fill at a read is 4, and one recovered-clock cycle of drift in
  either direction moves it to 3 or 5.
- Seen fills of 1 to 6 are accepted. A seen fill of 7 is the first that can hide an
  overwritten entry, so 7 to 11 count as overflow. A seen fill of 0, or 12 to 15 (a negative
  fill in four bits), counts as underflow.
- The read side starts only at a seen fill of 4 to 6, so a buffer that is already too full
  when it comes out of reset does not start.

The seen fill lags the writer by up to two writes, so a recovered clock that runs fast (a
PHY's clock can run at up to twice its rate for a few tens of cycles while its CDR relocks)
can overwrite an unread entry while the seen fill still shows 5 or 6. Each entry therefore
also holds the lap bit of the write pointer that wrote it (bit 3), and the read side checks
it twice against bit 3 of the read pointer that read the entry: as the entry is read, and
one cycle later, when a write that raced the read has settled. An entry that fails either check was
overwritten, and it counts as an overflow. The entry is passed on two cycles after its read,
with ``running`` low if it failed, so an overwritten entry never leaves the buffer as valid.
A false alarm needs a full buffer, which is itself an overflow.

Overflow and underflow are sticky status bits, cleared by a ring write of 1 or by a core
reset. Either one stops the read side at once and restarts the buffer as a reset does:

- The entry that failed and every later one are not passed on, so ``lane_ready`` and the
  deskew unit's input valid fall from the entry that failed.
- The read side raises its request. Both pointers return to zero, the words in the buffer
  and every word that arrives until the write side's hold ends are dropped, and reading
  starts again at a seen fill of 4 or 5.
- The lane's aligned state drops, so ``ps_valid`` falls and the top writes no group that
  holds a sample from the failed entry on. The samples that were still in the deskew line
  are lost with it.
- Once every lane is ready again the top re-arms, and output resumes with the first whole
  group of a multiframe after the new alignment. Every group in between is missing from
  the port and is not counted in ``GROUP_DROPS``. The re-arm can fall between the lanes'
  markers, so ``ALIGN_FAILS`` may count one failed attempt.

The two sides are reset together by a handshake. Each side raises a request level on its own
reset, and the read side also on an overflow or underflow, and each side echoes the other's
request back. A side stops while it sees its own request, the other side's request or the
echo of its own. The read side clears its pointer at once. The write side freezes its Gray
pointer and clears it only once it sees the read side's request or the echo of its own,
when the read side is known to hold, because a jump to zero is not a Gray step. Both
pointers are therefore zero before either moves again, however short the reset was, and a
lane reset sets no sticky bit. ``lane_ready`` is high while the buffer is running and
the lane's settings have been replayed.

Deskew and alignment
~~~~~~~~~~~~~~~~~~~~

The deskew unit splits each entry into two samples, earlier sample first, and feeds one
sample a cycle into a 32-sample delay line. The read point of the line is chosen at
alignment and then stays fixed, so each lane's delay through the engine is constant while it
is aligned.

Alignment runs between the lanes and the top's ``top_align`` unit. Two clock edges are named in
each lane. ``E0`` is the edge at which the lane's marker enters the first stage of its line,
and ``R`` is the edge at which the lane's pin register captures ``dsk_release``. ``L = R - E0``.

1. The top pulses ``dsk_arm`` to all lanes when every ``lane_ready`` is high, the top's own
   settings have been replayed, and no coefficient reload is pending.
2. Each lane waits for the next marker at its delay-line input and pulses ``dsk_seen`` in
   the cycle after ``E0``.
3. The top ignores ``dsk_seen`` in the first three cycles of an attempt, because a pulse
   there can only answer an earlier arm. When all eight lanes have pulsed and the last came
   at most 24 cycles after the first, the top pulses ``dsk_release`` to all lanes in one
   cycle, the cycle after it registers the last ``dsk_seen``. If 25 cycles pass after the
   first pulse without all eight, the attempt fails, ``ALIGN_FAILS`` counts it and the top
   arms again. An attempt during which a ``lane_ready`` or the top's ``cfg_ready`` falls is
   dropped without counting.
4. At the release each lane sets its read delay to ``L + TAPS - 1``, which ``DESKEW`` reads
   back. Its marker sample then reaches the deskew output register exactly ``TAPS`` cycles
   after ``R``, with the two samples ahead of it, which the filter taps need, leaving the line
   first. Every lane's marker leaves in the same cycle, and the lanes are sample-aligned.
5. The lane is aligned from the cycle its marker leaves the line, and its first valid output
   is the marker sample. Every later marker must leave exactly ``MF_LEN`` samples after the
   previous one. A marker that comes early, or no marker at the boundary, sets the sticky miss
   bit and drops the aligned state.
6. The top is aligned when all eight ``ps_valid`` are high after a release, from the cycle of
   the first valid summed output. If they are not all high within 63 cycles of the release,
   the attempt counts as failed and the top arms again.

The numbers work out as follows.

- Markers are at most 16 cycles apart at the pins. The buffer's start phase and synchronizer
  add up to 2 cycles between lanes, and core clock skew 1 more, so 19 cycles at the delay-line
  inputs.
- A lane that drifted by one recovered-clock cycle since its buffer started keeps that drift
  in its fill, which moves its samples at the line input by 2 cycles against its pins. A later
  alignment, such as the one after another lane's reset, sees two lanes that drifted in
  opposite directions 4 cycles further apart. The spread is then 23 cycles, inside the window
  of 24.
- On a fresh start the spread at the line inputs lies within 3 cycles of the spread at the
  pins. Pin skews of up to 21 cycles are therefore always accepted, and skews of 28 or more
  always fail.
- The last lane's ``dsk_seen`` is in its output register from ``E0``. The top input register
  takes it at ``E0 + 1``, the top output register drives ``dsk_release`` from ``E0 + 2``, and
  the lane pin register captures it at ``E0 + 3``. So ``L`` is 3 for the last lane (4 cycles
  when counted from the cycle in which the marker is at the line input) and at most
  3 + 24 = 27 for the first.
- The line accepts ``L`` up to ``32 - TAPS`` = 29, a read delay of 31. The top's worst case of
  27 leaves 2 cycles of margin. A lane that is released later than that stays unaligned, and
  the top's timeout of 63 cycles fails the attempt.

An arm that falls between the markers of one multiframe makes the leading lanes wait for the
next multiframe while the others answer at once, and that attempt fails. The next arm comes
at least 25 cycles after the first pulse, that is after every lane's marker of that
multiframe, and a multiframe is at least 64 samples long, so the second attempt succeeds. One
counted failure during an alignment with legal skew is therefore normal.

Coefficients and swap
~~~~~~~~~~~~~~~~~~~~~

Each lane holds an active and a shadow set of 8 x 3 = 24 coefficients. The shadow set is
written 64 bits at a time over ``coef_wr_*``. Coefficient ``i = p*TAPS + t`` sits in shadow
word ``i/4`` (words 0 to 5), bits ``16*(i%4)+15`` to ``16*(i%4)``. Each shadow word is behind a
clock gate that a write of that word enables, and the active set is behind one clock gate
that the swap enables. Neither set has a reset, so both are unknown until the first update
writes them.

A ``coef_swap_arm`` pulse arms the lane. An aligned lane copies the shadow set into the
active set at the end of the cycle in which its marker sample is in the deskew output
register, so the output of the marker sample, all three taps included, and every later
output use the new set. Because the lanes are sample-aligned, all lanes swap for the same
output sample. A lane whose deskew output holds no valid sample, because it is not aligned
or has lost alignment while armed, swaps in the cycle after it is armed. Only the top's
update unit writes shadows, and it never writes one while that lane is armed.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``top_align``
     - ``dsk_arm``, ``dsk_release``, aligned state and failure count
   * - ``top_sum``
     - eight 8-way sums of the 20-bit partial sums, in two cycles, and the clip flag of each
       output word
   * - ``top_estimator``
     - residual-image estimator and the tracking integrator
   * - ``top_coef_update``
     - coefficient update from the banks into the lanes' shadow registers, reload after a core
       reset, and the ring's access to the banks
   * - ``top_packer``
     - packs 96 bits a cycle into 128-bit words and drops whole groups when the FIFO is full
   * - ``top_ofifo``
     - 128 x 128-bit two-clock FIFO and the acquisition output stage
   * - ``top_ring``
     - the top's ring node, its registers and the bank window, the clip count and status bit,
       and the ring return register

Estimator and tracking
~~~~~~~~~~~~~~~~~~~~~~

The estimator measures how much of each lane remains in the output. It takes an estimator
sample in a cycle with a valid summed output while the top is aligned, at a marker and every
8 cycles after it. This is every 64th output sample. With ``y0 = y[8n]``, the phase-0 output,
it accumulates for each lane ``k``:

- ``g_k += y0 * u_k[n]`` for the gain error,
- ``p_k += y0 * (u_k[n] - u_k[n-1])`` for the phase error,

where ``u_k`` is lane ``k``'s ``est_sample`` of the same sample ``n``. At the first sample
after an alignment, ``u_k[n-1]`` is the lane's real preceding sample. Two multipliers, used
in turn, give the 16 products of an estimator sample in the 8 cycles before the next one. A
sample that comes sooner than 8 cycles after the previous one, which only a marker off the
grid of 8 can cause, is skipped.

The accumulators are 40 bits wide and wrap modulo 2^40. A window is ``2^EST_WINDOW``
estimator samples, and values of 20 to 31 act as 20. At the end of a window the accumulators
are copied to ``EST_GAIN_k`` and ``EST_PHASE_k`` and cleared, and ``EST_COUNT`` increments.
Accumulation restarts whenever the top aligns, and a core reset sets the results and the
count to 0. The largest gain product is 2^22 and the largest phase product is just under
2^23, so a window of up to 2^16 samples never wraps. Longer windows can wrap on a full-scale
correlated input, and are meant for small signals.

In tracking mode (``CONTROL.track``) the estimator closes a slow loop on each lane's phase.
At the end of every window whose last sample was taken in tracking mode, for each lane ``k``:

- ``d_k = (EST_PHASE_k >>> 8) - REF_PHASE_k``, a 33-bit difference,
- ``phi_k = sat16(phi_k + (d_k >>> TRACK_SHIFT))``,

and an update of all eight lanes with these ``phi_k`` starts. It is skipped if the update unit
is busy or a ring command starts an update in the same cycle. The tracking phi reads back as
``PHI_TRACK``. The lanes step one at a time in lane order, so a read of ``PHI_TRACK_j`` may show
one of its lanes stepped and the other not. It follows the ``PHI`` registers while tracking is
off, and after tracking is switched on or after a core reset it keeps following them until the
first tracking step. ``REF_PHASE_k`` is the correlation that the calibrated, error-free lane
gives, so the loop moves ``phi`` only by the change since calibration. The loop sign follows the
signs of the derivative set and of ``REF_PHASE``, which come from calibration together.

Coefficient update and reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has one 256 x 64 coefficient bank at the top. Set ``s`` (0 to 15) occupies words
``16s`` to ``16s+15``. Words ``16s`` to ``16s+5`` hold the base coefficients and words
``16s+8`` to ``16s+13`` their phase derivatives, in the layout of the shadow words. The other
four words of a set are free for the host.

An update of lane mask ``M`` takes each selected lane ``k`` in ascending order, with
``s = LANE_SETS[k]`` and ``phi`` the lane's ``PHI``, or its ``PHI_TRACK`` in tracking mode. The
mask, ``LANE_SETS`` and the phi values are taken in the cycle the update starts. For every word
``w`` from 0 to 5 it reads base word ``16s+w`` and derivative word ``16s+8+w`` of bank ``k`` and
computes, for each of the four fields,

``c = sat16(base + ((phi * deriv + 2^14) >>> 15))``.

Two multipliers give one output word every two cycles, which matches the two reads from the
single-port bank, so a lane takes 12 cycles and all eight take 96. Each word is written to the
lane's shadow with ``coef_wr_index = w``. One cycle after the last write, ``coef_swap_arm``
pulses for every selected lane in the same cycle.

The update unit is busy until every selected lane has swapped. It sees a lane's swap at the
top input register, as the lane's first marker with ``ps_valid`` after the arm, or at once if
the lane's ``ps_valid`` is low. An update of lanes that are not aligned is therefore busy for
114 cycles, and an aligned update stays busy for up to one multiframe longer. A command while
busy is rejected, which sets ``STATUS.4`` for a ring command and skips a tracking start. The
cycle-exact rules are in *Caspian-TIR interface*, section Updates.

After a core reset the lanes' coefficient registers keep what they held, but the host may
have changed ``LANE_SETS`` or ``PHI`` since the last update. When the top's settings replay
ends with ``CONTROL.run`` set, an update of all eight lanes starts by itself. ``STATUS.3``
(reload pending) is high from the core reset until that update is no longer busy, or clears
when the replay ends with ``CONTROL.run`` low. The top does not arm alignment while a reload is
pending, so no output is written with coefficients from before the reload. At power-up
``CONTROL.run`` is 0 after the ring reset and no reload runs, so the host runs the first
update before it sets ``run`` (*Caspian-TIR integration notes*, section Programming).

Packer and output FIFO
~~~~~~~~~~~~~~~~~~~~~~

The packer takes the 96 bits of ``y`` a cycle and forms groups of 4 cycles, which is 32
samples in three 128-bit words. A group starts on a marker cycle and every 4 cycles after it,
and because ``MF_LEN`` is a multiple of 8 every group boundary falls on the same sample
positions of each multiframe. Sample ``j = 8*cycle + phase`` of a group sits at bits
``12j+11`` to ``12j`` of a 384-bit vector ``G``, and word ``w`` is ``G[128w+127:128w]``. Words go
out in order 0, 1, 2.

The packer delays the data by 3 cycles, so that in the fourth cycle of a group it knows
whether the whole group is valid. It decides there, and writes the group's words in the
three cycles that follow. A group is written only if ``CONTROL.run`` is set, all 4 of its
cycles are valid, the FIFO's write side is not held for a reset, and the write side counts at
least 3 free words. A group that passes the first two tests and fails either of the last two
is dropped and counted in ``GROUP_DROPS``. Groups that are not valid, are cut short by an
early marker, or end while ``run`` is clear are skipped without counting.

The output FIFO holds 128 words of 128 bits in two 128 x 64 two-clock macros, with 8-bit
Gray pointers. The rates are as follows.

- The write side writes 3 words in 4 core cycles, 796.9 M words/s. The read side can take one
  word per ``acq_clk`` cycle, 850 M words/s, so the acquisition side must accept at least
  93.75% of its cycles on average.
- With ``acq_ready`` held low the FIFO fills in about 170 core cycles (160 ns). It holds 42
  whole groups. After that every group is dropped whole until 3 words are free again.
- The free count includes a word written in the same cycle, but it sees the read pointer
  through its synchronizer and two registers, about four core cycles late. The FIFO can
  therefore drop a group that would have fit, but it never overflows.

A two-entry output stage in ``acq_clk`` gives registered ``acq_valid``, ``acq_first`` and
``acq_data``. It loads while ``acq_ready`` is high or ``acq_valid`` is low, so ``acq_valid``
never waits for ``acq_ready``. ``acq_first`` comes from a read-side word counter modulo 3,
which is exact because only whole groups enter the FIFO and the counter is reset with the FIFO.

A core reset or an acquisition reset flushes the FIFO in two steps, so that neither side
sees the other's pointer jump.

- The write side freezes its pointer as soon as it sees either reset. It then stays held for
  at least 15 core cycles and clears its pointer only in the last 4 of them, which it counts
  only while it sees the read side held.
- The read side holds from the start of an acquisition reset, or from the moment it sees the
  write side held, until it has seen the write side's hold end.

Ring
~~~~

Settings and status are reached over a register ring in ``ring_clk``. The ring runs from
``ring_in`` through the top's node (hop 0), lanes 0 to 7 (hops 1 to 8) and the return register
to ``ring_out``. Every node and the return register add exactly one ``ring_clk`` cycle, so a
response leaves ``ring_out`` 10 cycles after its request entered ``ring_in``, whichever node it
was for.

Only requests are decoded. A node that sees a request with hop 0 is its target and turns it
into a response in the same slot. A node that sees another hop decrements it and passes the
request on. Responses pass every later node unchanged, and carry a status in the hop field.
The return register answers a request that no node took with the no-target status, so hops 9
to 15 are answered too.

Every setting has one master copy in its ring node, reset only by the ring reset, and a
working copy in the core. A write goes into the master copy and is carried to the core over a
toggle channel that holds one transaction at a time. Core-side registers are read by a fetch
over the same channel. The node answers busy while the channel is occupied and the host
retries, which keeps the order of a node's transactions and gives the host no core value
older than its own busy answer. After a core reset, and after a ring reset, the node replays
every setting from its master copy into the core. The full rules are in *Caspian-TIR
interface*, section Ring.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Clock
     - Frequency
     - Period (ns)
     - Domain
   * - ``core_clk``
     - 1.0625 GHz
     - 0.941176
     - all processing, coefficient banks, FIFO write side
   * - ``lane_rclk`` (lane), ``lane_rclk_0`` to ``lane_rclk_7`` (top)
     - 531.25 MHz
     - 1.882353
     - receive pin registers, elastic-buffer write side
   * - ``acq_clk``
     - 850 MHz
     - 1.176471
     - FIFO read side, acquisition output stage
   * - ``ring_clk``
     - 100 MHz
     - 10
     - ring nodes and master copies of the settings

The four clocks are asynchronous. ``lane_rclk`` is frequency-locked to half of ``core_clk``,
but its phase is unknown and drifts, so no path between them is timed as synchronous. In shift
mode every clock runs at 10 ns with ``scan_en`` held high.

Crossings are limited to these kinds, each through a two-flop synchronizer behind the
``tir_sync`` wrapper:

- Gray pointers (elastic buffer, 4 bits, and output FIFO, 8 bits each way),
- buffer and FIFO words, qualified by those pointers,
- toggle requests and acknowledges between ``ring_clk`` and ``core_clk``, with the words they
  qualify,
- reset requests and their echoes between the two sides of each two-clock structure.

Every crossing path is bounded at 470 ps with the clock latencies ignored and has no hold
check. Each synchronizer's first stage is placed next to the register that drives it, so
each Gray pointer keeps its bit-to-bit skew within 120 ps and every bit within 470 ps at both
corners.

Resets
------

Each clock domain has its own asynchronous, active-low reset pin. A reset synchronizer asserts
its output at once, so no logic takes that output directly. Every domain's reset passes one
more register in its own clock first. Only that register samples the asynchronous assertion,
and it has a whole cycle to settle before any logic sees it. ``rst_core_n`` and ``rst_ring_n`` are synchronized once in the top and
registered into one copy per lane (``core_rst`` and ``ring_rst``), so every lane leaves reset
in the same cycle. Each lane synchronizes and registers its own ``rst_lane_n`` in
``lane_rclk``, and the top does the same with ``rst_acq_n`` in ``acq_clk``.

ASAP7 has no scan flop with an asynchronous reset. Only the reset synchronizers have flops
with an asynchronous reset, and every other register has a synchronous reset or none.

Every two-clock structure is reset as a whole. Each side's reset is carried to the other
side, and while either is asserted both sides hold their pointers, toggles and start logic.
Each side keeps its hold until the other side has answered it, so a reset of any length is
seen by both sides and neither side leaves it while it still sees a pointer from before. This
covers the elastic buffer (lane and core resets), the output FIFO (core and acquisition
resets) and the channel of every ring node (ring and core resets). A ring reset alone never
moves a channel's toggles, so a transfer already taken finishes in the core, and no transfer
appears that the host did not send. A node's held core side moves its acknowledge toggle only
after it sees the ring side's echo of the hold. The ring side therefore sees the hold before the
acknowledge of any transfer that the hold dropped, so no decision of the node depends on which
of the two crossings resolves first. This rests on the echo answering the node's current hold,
which a ring reset inside the hold handshake can break (*Caspian-TIR design review*, row Z6).

Each reset alone does the following. The timing at the ports is given in *Caspian-TIR
interface*, section Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Reset
     - Clears
     - Keeps
   * - lane ``k``
     - lane ``k``'s receive side and elastic buffer, which waits again for 4 entries. The top
       drops its aligned state as soon as lane ``k``'s ``ps_valid`` falls, and arms every lane
       again once all eight are ready.
     - settings, coefficients, the other lanes' buffers
   * - core
     - the core domain of the top and all lanes, status and counters, the bank window
       registers, and the output FIFO. The nodes then replay the settings, the update unit
       reloads the coefficients if ``CONTROL.run`` is set, and alignment follows.
     - master copies of the settings, coefficient banks, the lanes' coefficient registers
   * - ring
     - the ring nodes, whose master copies return to their defaults. The replay carries the
       defaults into the core, so ``CONTROL.run`` becomes 0 and output stops until the host
       writes the settings again.
     - everything in the core other than the working copies, coefficients included
   * - acquisition
     - the output FIFO and the output stage. While the write side is held, every group is
       dropped and counted.
     - everything else

At power-up ``rst_ring_n`` and ``rst_core_n`` must be low together. Each node's request toggle
takes a known value only while its core side is held, the ring side's echo of that hold only in
the ring reset, and the acknowledge toggle only once the core side sees that echo, after the
ring reset has ended, so the channels start in a known state only when the two overlap.
Otherwise a node can replay master copies that were never reset into the core, and the engine
may run on unknown settings until the later reset.

No port accepts a transfer while the logic behind it is in reset. Receive words are ignored
in lane reset. ``acq_valid`` is withdrawn in acquisition or core reset and the partial group
is lost, so the next word on the port is the first of a group and carries ``acq_first``. A ring
request to a node whose core side is in reset is answered with the in-reset status and changes
nothing, and a word on the ring during a ring reset is dropped.

Timing budgets
--------------

Core clock stage
~~~~~~~~~~~~~~~~

The stage budget is worked out at the slow corner (SS, 0.63 V, 100 C) for an RVT scan flop
(``SDFHx1``) at 40 ps clock slew and a light load.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -30
   * - clock to output, 105 ps with the 5% late derate
     - -110
   * - setup time of the data pin
     - -37
   * - logic and wire, derated
     - 764

This is 728 ps of library delay, roughly a dozen gates at SS. The early derate on the capture
clock costs a further 5% of the clock path below the last buffer that launch and capture
share, about 10 ps inside a lane. Every stage is kept to one shallow step (the multipliers in
two stages, the eight-lane sum in pair and half sums and a final add) so that the stages
leave margin for the wires that placement adds.

Level boundaries
~~~~~~~~~~~~~~~~

Every signal between a lane and the top runs from a register to a register in one cycle. The
lane's timing budget gives the outside 600 ps of every core port, which leaves the lane
about 310 ps from its register to its pin or from its pin to its register. The partial sums
are the widest bundle (1,280 bits). Each lane's top input registers are placed in the rows
directly above its north edge, so the top's share is a short wire and a buffer, with room for
the 100 ps of flat core clock skew.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Ports
     - Delay outside (ns)
     - Notes
   * - ``rx_*`` (top), after ``lane_rclk``
     - 0 to 0.75
     - the lane takes 0.80 and leaves 50 ps for the top's port buffer and wire
   * - ``acq_*``, in and out
     - 0 to 0.59
     - ``acq_ready`` fans out to the 130 enables of the output stage in the remaining 0.51 ns
   * - ``ring_*``, in and out
     - 0 to 4.5
     -
   * - every port in shift mode
     - 0 to 4.5
     -

Minimum delays are zero, because each interface has only a maximum figure. Ports are
driven by a ``BUFx4_ASAP7_75t_R`` and load 10 fF. Port budgets count from the mean clock
arrival at the port registers.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane is sized for 62% standard-cell utilization at a height of 2.2 times its width. The
figures below are those of the first floorplan, sized from the scan netlist at ``TAPS = 3``.

.. list-table::
   :header-rows: 1
   :widths: 60 30

   * - Item
     - First floorplan
   * - cells and taps of the scan netlist, at 62% of the core
     - about 3,215 um2
   * - core, 898 sites of 0.054 um by 396 rows of 0.27 um (height over width 2.20)
     - 48.492 x 106.920 um
   * - die, with 1.08 um between die and core on each side
     - 50.652 x 109.080 um
   * - utilization after placement, with the buffers that placement adds
     - 62.8%

The die was frozen at this size at RTL freeze. The changes after freeze (the buffer's
overrun check and the ring node's write rules) added about 2% of cell area, which would have
put the placed utilization at 64.5% on the first core. The core was therefore widened inside
the frozen die, to 49.572 x 108.000 um (918 sites by 400 rows) with 0.54 um between die and
core, which brings the placed utilization back to 62.3% (``make_signoff_5``). The pins stay on
the die edge,
and the 0.54 um margin still keeps cells clear of the top's channels.

The PHY pins (``lane_rclk``, ``rst_lane_n``, ``rx_*``, 28 pins) are on the south edge and all
others (362 pins) on the north edge, on M5. At two M5 tracks (0.096 um) a pin the north pins
need 34.8 um of the 48.5 um core edge, which leaves room for the M5 straps.

The lane's regions follow its data flow from south to north:

1. the ``lane_rclk`` domain and the buffer's write side next to the PHY pins,
2. the buffer's read side, deskew and offset,
3. the multiplier array in eight phase columns,
4. tap adders and output registers under the ``ps_data`` pins.

Top outline
~~~~~~~~~~~

The lanes stand in lane order from west to east along the south edge, PHY pins down, over a
strip of top rows that holds the PHY port buffers. The top width follows from the lanes and
the channels between them, and the height from the lane, the sum band and the memories.

.. list-table::
   :header-rows: 1
   :widths: 64 26

   * - Item
     - Release 1.1
   * - lane pitch, lane width plus a 4.32 um channel, rounded up to the 0.432 um grid
       (site and M5 pitch)
     - 55.296 um
   * - channel between lanes (at most 10 um)
     - 4.644 um
   * - width, seven pitches, one lane rounded to the grid (50.976 um) and two margins of
       0.864 um
     - 439.776 um
   * - height, margin 1.08, 12-row port strip 3.24, lane 109.08, sum band of 90 rows
       (24.30 um) whose top edge is rounded up to the 2.16 um macro grid (24.84 um, 92 rows),
       bank 42.0 rounded to rows, margin 1.08
     - 181.440 um
   * - die area (locked goal at most 91,372 um2)
     - 79,793 um2

Above the lanes the sum band holds the top input registers and the sum. Each lane's 160 input
registers are fenced in eight rows right above the lane, so that a lane's partial sums reach
the band before they travel sideways. The pair sums sit between neighbouring lanes and the
two half sums and the final add converge on the centre, which keeps the horizontal wiring
across the middle of the band to one 22-bit sum per half and phase. The band's height is set
by horizontal routing demand, not by cell area: its cells fill about a third of its rows.

The channels carry only the supply straps and a few vertical wires between the port strip and
the band, which is why 4.6 um serves where release 1.0 had 9.0 um.

The north band holds banks 0 to 3,
mirrored with their pins east, then the update unit, the estimator, the packer, the FIFO
macros and the acquisition stage in the centre under the acquisition pins, then banks 4 to 7
with their pins west. The ring node, the ``core_clk`` and reset entry and the scan ports are on
the west edge (215 pins on M4, above the lane band). The acquisition pins (133) are on the
north edge, on M5.

Top signals route on M1 to M7 and lane signals on M1 to M6.

Spare cells
~~~~~~~~~~~

From release 1.3 both levels hold groups of spare cells, so that a fix found after the masks
are made needs new metal masks only. The spares are added by a stage of their own on each
level's routed database, with every cell of the earlier release locked and unsized, and they
change no function. Release 1.3 is commit 8ba9128, signed off by the run ``make_signoff_10``,
whose spare stages gave the same layouts as ``spares_b`` below.

A group holds the kinds that the control logic is built from. We counted the cells in the
fan-in cones of the control registers of release 1.0's routed lane (1,074 registers of the ring
node, elastic buffer, deskew, receive and pin registers; 2,863 gates) and of release 1.2's
routed top (3,040 registers of the ring node, FIFO, packer, align and update units; 9,927
gates), with ``scripts/control_cells.py`` (``make spare-usage``, whose report lists every kind
and drive). Of those gates 90% (lane) and 88% (top) are RVT, and every register of both levels
is an ``SDFHx1``, nearly all RVT. Synthesis bars the kit's xp cells, so no level holds a drive
below x1. The spares are therefore RVT, in the drive that the control logic uses for each kind,
and x1 where a kind is little used. The lane's control logic uses no 3-input NAND or NOR, so the
lane's groups leave them out.

.. list-table::
   :header-rows: 1
   :widths: 26 12 28 34

   * - Cell (``_ASAP7_75t_R``)
     - A group, top / lane
     - Used in control cones, lane / top
     - Instance suffix
   * - ``INVx1``
     - 2 / 2
     - 799 / 2,810
     - ``inv_a``, ``inv_b``
   * - ``INVx2``
     - 1 / 1
     - 53 / 300
     - ``inv2``
   * - ``BUFx2``
     - 1 / 1
     - 313 / 207
     - ``buf``
   * - ``NAND2x1``, ``NOR2x1``
     - 1 / 1 each
     - 10 / 123, 17 / 125
     - ``nand2``, ``nor2``
   * - ``NAND3x1``, ``NOR3x1``
     - 1 / 0 each
     - 0 / 0, 0 / 2
     - ``nand3``, ``nor3``
   * - ``AOI21x1``, ``OAI21x1``
     - 1 / 1 each
     - 4 / 34, 41 / 29
     - ``aoi21``, ``oai21``
   * - ``AOI22x1``, ``OAI22x1``
     - 1 / 1 each
     - 0 / 7, 237 / 278
     - ``aoi22``, ``oai22``
   * - ``XOR2x2``
     - 1 / 1
     - 35 / 77 (``XOR2x1``: 2 / 1)
     - ``xor2``
   * - ``AO22x1``
     - 1 / 1
     - 0 / 34
     - ``ao22``
   * - ``SDFHx1``
     - 1 / 1
     - every register
     - ``flop``
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 / 1 each
     -
     - ``tiehi``, ``tielo``

A top group has 15 spare gates and 2 tie cells in 7.344 um of row (1.983 um2), and a lane group
13 and 2 in 6.156 um (1.662 um2). The kit has no 2-input multiplexer cell. ``AO22x1`` with one
of the group's inverters on the select makes one, as synthesis builds its multiplexers from AO
cells. An XNOR is the ``XOR2x2`` with an inverter. The other kinds of the cones (``AO32x1``,
``OA332x1``, ``OR2x2`` and the like) are built from these at the cost of an inverter or a gate.

Inputs are tied, outputs are left open, and every spare is don't-touch. The inputs of
``NOR2x1``, ``NOR3x1``, ``OAI21x1`` and ``OAI22x1`` go to the group's ``TIEHIx1`` and every other
input, the flop's ``CLK``, ``D``, ``SE`` and ``SI`` included, to its ``TIELOx1`` (26 pins and
about 21 fF at the top, 23 pins in the lane). An unused spare flop is therefore in no scan chain
and has no clock edge.

Reach and grid
^^^^^^^^^^^^^^

A fix through a spare adds the wire out to the spare and back, about twice the spare's
distance from the path. We allow that detour 25 ps at SS, less than the worst setup slack of
either level at sign-off (lane +27.7 ps, top +33.2 ps), so that the wiring of a fix does not on
its own break a path that meets today. The spare's own delay belongs to the fix and is not in
the budget. The whole detour is charged at the slope of an x1 output, the weakest drive in
either level, which covers the leg that the path's own driver takes. By the kit's SS tables an
x1 RVT gate at 20 ps input slew slows by 6.4 ps per fF, and the platform's signal wire has
0.173 fF and 32.3 ohm per um. A detour of L um then costs 6.4 x 0.173 x L ps plus
0.0323 x L x (0.087 L + 0.9) ps for the wire itself, which reaches 25 ps at L = 21 um (26 ps
with sign-off's 5% derate). A fix needs a spare of each kind it uses within 10.5 um (Manhattan)
of its path, so a group counts by its farthest cell.

The grid points form a checkerboard (every second point of a rectangular grid, alternate rows
shifted by one pitch), whose farthest point lies one pitch away, half the count of a square grid
of the same reach. The outer points stand 1 um inside the core. At the top, a point inside a
memory or a lane by more than half a pitch is dropped, and one nearer the macro's edge moves
just outside it. Each group then goes to the nearest place within 4 um of its point whose
window of 4.3 um by 8 rows has twice the group's area free, else the group's area, and a point
with neither is dropped (in the top's channels between lanes and along the lanes' top edge,
which have no rows or no room), as is a group that no logic cell lies within 10.5 um of. The
placer puts the cells on the free sites nearest that place,
with every other cell locked, and the stage fails if a cell lands more than 4.5 um from it.
``scripts/spare_sites.py`` places the points and ``scripts/spare_reach.py`` measures the reach
from every logic cell of the earlier layout to every cell of its nearest group. The figures
below are those of the spare stages of ``spares_b`` (``make spares spare-reach``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Lane
     - Top
   * - grid (columns by rows), pitch
     - 7 x 13, 7.93 x 8.83 um
     - 59 x 25, 7.52 x 7.39 um
   * - points, kept
     - 46, 46
     - 738, 255 (352 in macros, 97 without room, 34 with no logic near)
   * - groups and cells
     - 46 groups, 690 cells
     - 255 groups, 4,335 cells
   * - area, against the outline
     - 76.5 um2, 1.4% of 5,525 um2
     - 505.6 um2, 0.6% of 79,793 um2
   * - group moved from its point, largest; cell from its group's place, largest
     - 3.9 um; 3.1 um
     - 3.9 um; 4.1 um
   * - reach to every kind of the nearest group: median, 99%, largest
     - 7.3, 11.1, 12.3 um
     - 6.4, 10.0, 11.8 um
   * - logic cells within 10.5 um
     - 96.8%
     - 99.6%
   * - detour at 99% of cells and at the largest reach
     - 26.5 and 29.7 ps
     - 23.8 and 28.4 ps

The platform's 0.173 fF per um is the placement estimate. Extracted, the routed top's nets of
20 um or more have a median of 0.205 fF per um (row X1, found in release 1.4's review), at which a
detour of 21 um costs about 30 ps, 31 ps with the derate, and the 25 ps budget reaches about
8.9 um rather than 10.5 um. The reach figures below keep the 10.5 um of the plan, so a fix at the
edge of that reach spends about 6 ps more than the budget, and every metal fix is timed from its
extracted layout before it is taken, as release 1.4's stage does.

The lane limits its count. The specification holds its utilization to 62% with a tolerance of
2 points, measured after placement (cells and taps over the core), and release 1.0 placed it at
62.32%. With the spares counted, the placement figure becomes 63.75%, measured by the reach
report from the placement database. A grid of the top's reach would take about 60 lane groups
and put the lane at 64.2% or more, outside the tolerance, so we take 46 groups without the
3-input gates instead. The price is reach: 3.2% of the lane's cells have a detour over the
budget, up to 29.7 ps, 4.7 ps over. At the top 0.4% do, up to 28.4 ps. The routed lane's
utilization (with the clock tree, hold buffers and repair) rises from 64.12% to 65.55% by the
same area; the tolerance was never applied to that figure. The top has no utilization target,
and its spares bring its placed count from 32,944 to 37,279 cells, below the limit of 43,000.

Reach at the units where a fix is most likely (largest reach of the unit's cells, and its
detour): the top ring node 10.9 um and 26.0 ps, the sum 9.6 um and 22.9 ps, the packer
11.0 um and 26.4 ps, the output FIFO 10.6 um and 25.3 ps; in the lane the elastic buffer
10.4 um and 24.8 ps, the ring node 11.2 um and 26.9 ps, deskew 11.6 um and 27.8 ps. Release
1.2's ECO found no room near the top ring node's read multiplexer and legalized 234 of its cells
more than 12 rows away. A metal-only fix moves no cell, and the groups there stand within the
figures above.

A group serves a fix of a few gates and at most one register. The next group lies one pitch
or more away (8 to 16 um), so a second register at one place, or a fix that needs two of a
kind, spends 35 ps or more on its detour. A change the size of release 1.2's (43 registers and
about 900 gates) needs base layers again. No spare flop has an asynchronous reset, so a fix
inside a reset synchronizer needs base layers too.

Names and claiming a spare
^^^^^^^^^^^^^^^^^^^^^^^^^^

Groups are numbered from the south-west, row by row, and a cell is named
``spare_g<group>_<suffix>`` (``spare_g007_nand2``), with its tie nets ``spare_g<group>_hi`` and
``spare_g<group>_lo``. Every spare is found by the query ``spare_*``. A spare gate counts as
unused while each of its inputs is on its group's tie net and its output is open. Tie cells are
not spares and are counted apart. A group whose place lies in a fence (the lane's
recovered-clock and partial-sum bands) joins the fence's cells, so that it serves them. The spare
stage writes a map of every spare (group, instance, cell, location, orientation and the group's
place), which goes with the hand-off views.

A later metal-only ECO claims a spare by lifting its don't-touch, moving its inputs from the tie
nets to the nets of the fix and connecting its output, and then routes the nets that it changed.
The router also reroutes some neighbours of those nets, as it did here (the sign-off counts
them). The cell keeps its name, and from then on every check treats it as ordinary logic. Cells
and their places stay as they are, which that ECO's sign-off holds by its frozen base layers.

A claimed spare flop needs three things:

- a clock, from the leaf net of the nearest register of the wanted clock that no clock gate
  drives, so that a synchronous reset sees edges while the domain is in reset. It adds one sink
  to a leaf that drives about 20, which the clock checks then see in insertion and skew.
- a reset, if it has one. Registers here reset synchronously, so the reset goes in front of
  ``D`` through a spare gate (``NOR2x1`` or ``AOI21x1`` with the inverted data).
- scan. It joins the chain of its nearest register of the same clock right after it, with the
  scan enable from that register, as release 1.2's ECO did with its new registers. A first
  synchronizer stage never ends a chain, so such a flop follows a register that is not the last
  of its chain. A flop left out of scan is listed as a miss of the scan check.

A new path through spares that misses hold at FF takes the group's ``BUFx2`` or an inverter
pair in series, about 18 ps at FF and 32 ps at SS each. Where setup cannot give that, the fix
needs a delay cell and base layers.

Unused spares are seen by every check. The equivalence checks see logic that drives nothing.
LVS compares them with the netlist, which holds them. The scan shift simulation counts every
scan flop, but an unused spare flop by name only, after checking that its output is open and its
inputs tied. The four-state reset simulation runs the netlists with their spares, whose unknown
outputs reach nothing. Their tie nets are short and checked for antennas as every other net,
though the kit's LEFs carry no antenna data. Their leakage is about 1.5 nW a group at TT, so
power and IR drop do not move.

Metal-only fix of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 gates the clip indication by ``CONTROL.run`` (interface, Output clipping) and makes
the change in metal alone on release 1.3's routed spare top. Every cell, fill included, keeps its
place and size, and the lanes are release 1.3's spare lanes as they are. Release 1.4 is commit
ac3af9e, signed off by the run ``make_signoff_11``, whose stage gave the same layout as the
trial ``metal_e``.

The logic change is one register's input. In the elaborated RTL ``u_ring.clip_seen`` takes
``y_clip`` (the OR of the sum's eight sample flags) under the synchronous core reset, and from
release 1.4 it takes ``y_clip & cfg_run``, where ``cfg_run`` is bit 0 of the working copy of
``CONTROL`` in the top ring node. Both sit in ``top_ring``, so the packer, the sum and the lanes
do not change.

In the routed top the register's ``D`` comes from a ``NOR2x1`` of release 1.2's ECO, whose inputs
are the core reset and the flag's inverse. The flag's inverse is made by an ``AND5x1``
(``eco41643``) of four flag registers' ``QN`` and an AND4 of the other four, at (196.0,
114.5) um beside the sum, and a buffer carries it 87 um west to the NOR2 by the clip register
(99.1, 115.0 um). Release 1.2 placed that register there, 55 um west of its own count
registers. The run bit is register
``u_ring.u_node.g_working[1].g_setting.value[0]`` at (196.4, 126.1) um, which gives only its
inverse (net ``_07113_``). So the gate goes where the flag leaves the AND5, beside the run
register, and the 87 um leg stays as it is.

The fix is one ``AO22x1`` used as an OR: ``A1`` takes the flag's inverse from the AND5
(``eco_net_26256_``), ``B1`` the run register's inverse, and ``A2`` and ``B2`` move to the group's
``TIEHIx1``. Its output ``!flag | !run`` drives the buffer in place of the AND5, on the new net
``metal_clip_flag``, so the NOR2 gives ``!reset & flag & run``. By the rule of the Spare cells
section the AO22 is the nearest unused one to the AND5's output, ``spare_g073_ao22`` at 6.0 um,
which is also 6.1 um from the run register. The stage finds the register, the NOR2, the flag's
net (the input of the NOR2 whose source, behind its buffers, reads the sample flags) and the
spare by query, and stops if the flag's net has other loads or no spare lies within 10.5 um. An
earlier plan put an AO22 as an AND beside the clip register, with an inverter beside the run
register driving 118 um of wire across (trials ``metal_a`` to ``metal_c``), until the review
showed this shorter fix (row X3).

Timing before the run, from the routed spare top (``make_signoff_10``'s layout with its
parasitics):

- The flag path gains the AO22 and a detour of about 12 um (6 um out and back), which costs
  about 17 ps by the Spare cells section's formula at the extracted wire capacitance of
  0.205 fF per um (row X1), within the 25 ps budget. The clip register's input had 352 ps of
  setup slack at SS and 137 ps of hold at FF. Measured after the fix (row X11), the AO22 takes
  about 70 ps at SS, set by the 18.5 um of wire to the buffer, and the flag path loses about
  70 ps in all, which leaves it near 285 ps.
- The run leg is a new path of about 12 um from the register's ``QN`` into the AO22, far inside
  the 941 ps period, and it joins the flag path ahead of 87 um of wire and two gates, so it
  cannot miss hold at FF.
- The run register's other paths had 112 ps of setup slack at SS. They gain the AO22's input and
  about 6 um of wire, about 2 fF, or 13 ps at the x1 slope, which leaves about 100 ps.

The fix changes five nets: ``eco_net_26256_`` (its load moves from the buffer to the AO22),
``_07113_`` (it gains the AO22), the new ``metal_clip_flag``, and the tie nets
``spare_g073_lo`` and ``spare_g073_hi`` (four pins leave the first, two join the second). A net
of another signal whose wire crosses the claimed cell on M1 or M2 would leave its pins without
access, so it is routed again too. A cell row holds 7.5 M2 tracks, so at most 8 such nets cross
the AO22, and the sign-off bounds the rerouted nets at 13. The stage lists them (two in the run
of record).

The fix is routed on M2 to M5 with V1 to V4, and its pins are reached from M2 through V1, as in
the rest of the layout, so it draws no wire on M1 (row X7). Any rerouted net that had pieces on
M6 loses them, so M6 and V5 can only lose wire, and in the run of record they do (``net943``,
the scan enable, loses 4.4 um of M6 and four V5 cuts). The masks to make again are therefore V1
to V5 and M2 to M6, and M1 where a V1 on a cell pin is added or removed, by the via's enclosure
(row X8). V6 and everything above it (M7 and the grid's layers) stay as release 1.3 drew them,
and the sign-off holds them. The router moves the neighbours of changed nets, the clock's among
them, when it works on the whole layout (trial ``metal_a``), so the changed nets are routed in a
session of their own. There every
other routed net becomes fixed special wiring, shape for shape, and the changed nets' new wiring
is then written into the edited layout, whose other nets keep their wiring byte for byte.

The claimed spare loses its don't-touch in the edit and keeps its name, and every check treats
it as ordinary logic from then on. The unused spares keep theirs. The stage's spare map marks
each spare as unused, claimed or tie, and it goes with the hand-off. After the fix the top has
254 complete groups and group 73 without its AO22. The lanes keep all 46 groups each.

The equivalence checker proves the metal top's netlist against the synthesis of release 1.4's
RTL, and two bad netlists (the AO22 left out, and its flag input tied off) must fail it. The
clip register keeps its scan chain and clock. With the core reset held the NOR2 gives 0
whatever the AO22 gives, so the four-state reset simulation sees no unknown from it.

Clock plan
----------

``core_clk`` runs as a trunk from the west pin to the die centre, then as a balanced tree to
the eight lane clock pins and the top's own sinks. The top delivers the clock to a lane pin
earlier than to its own registers by the lane's internal insertion, so that the flat skew
stays within 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 22

   * - Part of the ``core_clk`` insertion
     - Planned (ps)
   * - trunk, west pin to the centre (about 235 um)
     - 150
   * - top tree, centre to the farthest lane pin
     - 200
   * - lane tree, pin to the flops
     - 200
   * - total, against at most 595
     - 550

The estimate ranges from 450 to 600 ps, so the insertion is a watched risk. ``lane_rclk``
stays in the south band of its lane and ``acq_clk`` in the north centre, each with insertion
within 350 ps and skew within 80 ps.

Clock gates sit behind the ``tir_clock_gate`` wrapper on the kit's integrated clock gate, with
``scan_en`` on its test enable. They gate the shadow and active coefficients, the estimator
and the update unit. Each coefficient bank's clock is gated by its port enable, and the
output FIFO's write clock by the write, because a memory's clock pin draws most of its power
(2.9 mW a macro at 1.0625 GHz by its typical view) whether it is accessed or not. Without an
edge a macro holds its contents and its read data.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails and M5 and M6 straps in the lane, whose supply pins are its M6
straps. The top adds M7 straps, which are its supply pins, so the chip connects from M8.

The static IR drop of the specification, 3% per rail, is split between the levels because
their drops add. A lane cell sees the top's drop down to the lane's supply pins plus the
lane's own drop.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22

   * - Level
     - Share
     - At 0.7 V (TT)
   * - lane, from its M6 pins
     - 1.0%
     - 7 mV
   * - top, from its M7 pins
     - 2.0%
     - 14 mV
   * - together
     - 3.0%
     - 21 mV

The power for the IR analysis assumes 3 mW for each coefficient bank and 6 mW for each FIFO
macro. The lanes' current is the largest load on the top's grid, so the top's analysis takes
each lane at its own routed power. The top's sign-off configuration names the lane as a
hardened block whose own sign-off run is found in the build, and gives fixed figures only for
the two memory macros. Each of the eight lane instances then draws the power of the lane's own
run (the routed lane netlist with its extracted parasitics and lane 0's activity in the top's
workload), and that current enters the top's grid at the lane's M6 supply pins. The lane's run
must therefore come before the top's.

Scan
----

Every chain holds one clock domain and at most about 1,000 flops. The lane has four
``core_clk`` chains (0 to 3), one ``lane_rclk`` chain (4) and one ``ring_clk`` chain (5). The
top brings every lane chain to its own port pair (``scan_in[6k+c]`` and ``scan_out[6k+c]`` for
lane ``k`` chain ``c``) and adds its own six ``core_clk`` chains (48 to 53), one ``acq_clk``
chain (54) and one ``ring_clk`` chain (55).

.. list-table::
   :header-rows: 1
   :widths: 40 20 30

   * - Chains
     - Clock
     - Flops, first placement
   * - lane, 0 to 3
     - ``core_clk``
     - 861 each
   * - lane, 4
     - ``lane_rclk``
     - 239
   * - lane, 5
     - ``ring_clk``
     - 126
   * - top, 48 to 53
     - ``core_clk``
     - 1,086 or 1,087
   * - top, 54
     - ``acq_clk``
     - 299
   * - top, 55
     - ``ring_clk``
     - 590

The top's ``core_clk`` chains are about 9% above the guide of 1,000 flops. A seventh chain
would need a new port pair. The ECO of release 1.2 put each of its 43 new registers on the chain
of its nearest ungated ``core_clk`` register, right after it, with the chain ports unchanged, so
that the top's ``core_clk`` chains of the routed release 1.2 top hold 1,053, 1,061, 1,060,
1,078, 1,052 and 1,052 flops (chains 48 to 53).

Scan ports stand in the RTL with their outputs tied low. Flops are swapped for scan flops after
the floorplan and stitched by location after the first global placement. The ASAP7 scan flop
has only an inverted output, so a chain of an odd number of flops inverts the data. No chain
ends on the first stage of a synchronizer.

The 9 GS/s grade
----------------

The 9 GS/s grade is a faster speed grade of the same engine, for a product whose converters
run at 1.125 GS/s. Every fast clock is 18/17 of the base grade's, so every ratio between the
clocks, every rate in cycles and every load figure stays as it is. Its sign-off configurations
are ``tir_lane_9g`` and ``tir_top_9g``. Modules, instances, clocks, modes and port prefixes are
the base grade's. The function is the base grade's (the RTL with the patches of releases 1.2,
1.4 and 1.6), built through the whole flow from RTL, with spare cells as the Spare cells
section plans them. From release 1.6 the base grade is built by the same stages. The lane keeps its outline (50.652 x 109.080 um) and pin positions, and
the top its outline (439.776 x 181.440 um), pins and macro places, so that the chip takes
either grade in the same place.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - Clock
     - Base grade
     - 9 GS/s grade
     - Period (ns)
   * - ``core_clk``
     - 1.0625 GHz
     - 1.125 GHz
     - 0.888889
   * - ``lane_rclk``
     - 531.25 MHz
     - 562.5 MHz
     - 1.777778
   * - ``acq_clk``
     - 850 MHz
     - 900 MHz
     - 1.111111
   * - ``ring_clk``, and every clock in shift mode
     - 100 MHz
     - 100 MHz
     - 10

The grade's functional constraints are the base grade's with these periods and nothing else
changed. They are written by ``scripts/grade_sdc.py`` from the base files and the grade's
periods (``grades/9g/grade.txt``) into ``grades/9g/constraints``, and a make target fails when
the committed files differ from what the script writes. The shift-mode constraints are the base
grade's files. So the following stay in absolute time: setup uncertainty of 30, 55, 35 and
300 ps and hold uncertainty of 10 ps, the 5% derates, the port delays (0.75 ns on lane data,
0.59 ns on acquisition ports, 4.5 ns on ring ports), the crossing bound of 470 ps and the
lane's reset bound of 1 ns. The lane keeps giving the outside 600 ps of every core port, which
leaves it 889 - 600 - 30 = 259 ps from its register to its pin or from its pin to its register
(311 ps in the base grade). Release 1.4's routed layouts have 51 ps left on the lane's outputs
and 67 ps on its inputs after taking 52 ps off their slack (table below), so the split does not
move.

``acq_clk`` rises with the core. The engine gives 0.75 output words a core cycle, 843.75 M
words/s at 1.125 GHz. At 850 MHz the acquisition side would have to take a word on 99.3% of
its cycles; at 900 MHz it stays at the base grade's 93.75%, with the same FIFO margin. The
testbench is release 1.4's, unchanged: it runs the core at the period given to it and keeps
``acq_clk`` at 1,176 ps, which is the harder case for the throughput goal. The simulated
activity of the acquisition side, and so its share of the power figure, is therefore that of
850 MHz.

The memory power assumption scales with the clock: 3.2 mW for each coefficient bank and 6.4 mW
for each FIFO macro. Every other target of the Targets section holds unchanged for the grade.

Budget by path class
~~~~~~~~~~~~~~~~~~~~

Each class's worst setup slack at SS was read from release 1.4's routed layouts (the spare lane
and the metal top, with the flow's extraction, clocks propagated), by
``scripts/class_slack.tcl`` and ``scripts/class_budget.py`` in the run ``grade_base``. The next
column takes 52.3 ps off every ``core_clk`` endpoint, 104.6 ps off every ``lane_rclk`` one and
65.4 ps off every ``acq_clk`` one, as if no path changed; crossings are bounded in absolute
time and keep their slack. The sign-off figures of release 1.4 (+27.7 ps in the lane, +33.1 ps
in the top) come from the sign-off command's own extraction and differ from these by a few ps.
Paths that start or end at a coefficient bank or a FIFO macro rest on the memories' typical-only
views, so the update unit's, the packer's and the acquisition stage's figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 14 26

   * - Class (level)
     - Endpoints
     - Slack at 0.941 ns (ps)
     - At 0.889 ns, unchanged (ps)
     - Plan
   * - lane multipliers and tap adders (lane)
     - 5,557
     - 22.0
     - -30.3
     - synthesis at the grade's clock, then repair's sizing and threshold mix
   * - deskew and offset (lane)
     - 946
     - 59.3
     - 7.0
     - as above; watched
   * - lane outputs to the top (lane)
     - 176
     - 103.2
     - 50.9
     - none
   * - lane inputs from the top (lane)
     - 72
     - 119.3
     - 67.0
     - none
   * - ring node, ``core_clk`` side (lane)
     - 479
     - 113.6
     - 61.3
     - none
   * - elastic-buffer read side (lane)
     - 148
     - 252.2
     - 199.9
     - none
   * - receive and elastic-buffer write side, ``lane_rclk`` (lane)
     - 494
     - 889.5
     - 784.9
     - none
   * - crossings, bounded at 470 ps (lane)
     - 114
     - 102.4
     - 102.4
     - none; the bound does not scale
   * - estimator (top)
     - 4,814
     - 26.8
     - -25.5
     - synthesis at the grade's clock, then repair's sizing and threshold mix
   * - update unit (top)
     - 2,492
     - 34.7
     - -17.6
     - as above
   * - eight-way sums and rounding (top)
     - 2,227
     - 37.3
     - -15.0
     - as above; the sum input fences stay
   * - ring node (top)
     - 2,442
     - 75.8
     - 23.5
     - as above
   * - alignment (top)
     - 130
     - 95.0
     - 42.7
     - none
   * - top to partition inputs (top)
     - 849
     - 113.1
     - 60.8
     - none
   * - packer and FIFO write side (top)
     - 1,167
     - 175.2
     - 122.9
     - none
   * - acquisition stage, ``acq_clk`` (top)
     - 739
     - 261.3
     - 195.9
     - none
   * - partition outputs to the top (top)
     - 1,770
     - 280.1
     - 227.8
     - none; the path is a register at the lane pin, a short wire and a fenced register
   * - crossings, bounded at 470 ps (top)
     - 99
     - 28.0
     - 28.0
     - none; the bound does not scale

Five classes lack up to 30 ps, all inside one level and all single-cycle logic between
registers: the lane's filter taps and the top's estimator, update unit and sums, with the top
ring node close. None lacks a whole gate's delay, and none is a crossing or a path between the
levels.

Plan
~~~~

The fixes are tried in this order, and each run says which one it adds.

#. Synthesis at the grade's clocks. Synthesis sets the structure of adders and multipliers by
   the clock it is given; release 1.4's netlists were mapped for 0.941 ns.
#. Sizing and threshold mix by the flow's repair, within the SLVT cap of 32% of cells. Release
   1.4 used 18.4% SLVT in the lane and 6.2% in the top, so both have room. The share and the
   lane's utilization (62% at the first placement, within the Lane outline section's tolerance,
   spares counted as in release 1.3) are reported at every run.
#. Placement and floorplan: the outlines, pins and macro places are fixed by pin compatibility,
   and the sum input fences and the lane's bands stay. Only placement density and the repair's
   margins may change, in the stage settings that both grades share.
#. Useful skew, only inside the skew limits (100 ps of flat ``core_clk`` skew, 30 ps inside the
   lane as the clock tree settings hold it) and only for a class that stays short after the
   steps above.
#. RTL, only where a class stays structurally short after the implementation has been tried:
   a patch in ``grades/9g``, applied after release 1.4's, naming the report that calls for it,
   within the latency bound of 11 core cycles and the interface's cycle relations. None is
   planned.

What else changes with the shorter periods:

- Synchronizers. Every crossing goes through a two-flop synchronizer. A first stage in
  ``core_clk`` has the period less its clock to output, the second stage's setup time and the
  uncertainty to resolve, about 710 ps at SS against 762 ps measured in the base grade, and an
  ``acq_clk`` first stage about 930 ps against 994. Measured on the grade's routed levels
  (``make class-budget``, run ``grade_b``) the worst first stages have 704.4 ps in ``core_clk``
  and 908.8 ps in ``acq_clk``. No resolution constant of the kit's flops is published, so
  neither grade states a failure rate.
- Crossing bound. The 470 ps bound and the Gray pointer limits (120 ps bit to bit, 470 ps a
  bit) are absolute and still hold the cycle relations that rest on them. The elastic buffer's
  seen write pointer is at most 470 + 2 x 889 = 2,248 ps old, less than two writes
  (3,556 ps), so it stays one or two writes late. A word qualified by a pointer or a toggle
  settles within 470 ps plus 100 ps of ``core_clk`` skew and 80 ps of the other clock's skew,
  650 ps, before the destination samples it, which has 889 - 37 - 30 = 822 ps.
- Elastic buffer overrun check. ``read_entry`` and ``lap_again`` sample buffer entries without
  a synchronizer (Caspian-TIR design review, row U16). Their order margin and resolution time
  shrink with the period, and ``scripts/ebuf_race.tcl`` measures them on the grade's routed
  lane at SS and FF.
- Elastic buffer. ``lane_rclk`` stays at half ``core_clk``, so the buffer's fill, start rule and
  drift margin in cycles are the base grade's; each entry lasts 1.78 ns in place of 1.88.
- Partition to top. The one-cycle path from a lane output register to the top's input
  register has 228 ps of margin at the shorter cycle before any change, which covers
  ``core_clk`` insertion and skew at their limits (595 ps and 100 ps).
- Hold at FF. The clock trees are built again, so hold is repaired and measured again at both
  corners and in both modes, flat as well as per level.
- Power and IR drop. Dynamic power scales with the clock, so the top's 170.8 mW of release 1.4
  becomes about 181 mW, and its IR drop (1.26%) about 1.34%, against 2.0%; the lane's against
  1.0% in the same ratio.
- Latency. The pipeline keeps its register stages, so the latency stays 8 core cycles (11 at
  most), 7.1 ns in place of 7.5 ns.
- Scan. Shift runs at 100 MHz in both grades, so the chains, their order and their shift
  timing do not change in kind.

A target that three different, well-founded attempts miss stays open, with the best figure
reached (worst slack, and the clock it would support) and what limits it.

Outcome
~~~~~~~

Steps 1 and 2 closed every class. The first measurement (run ``grade_a``) met timing at both
levels but put the lane at 64.09% with its spares counted, over the tolerance, because synthesis
at the shorter clock mapped it 10.5 um2 larger. The grade's lane therefore synthesizes at high
effort, which maps it smaller and faster (run ``grade_b``: 62.21% placed, 63.64% with the
spares). Placement, useful skew and RTL were not needed. The class report of ``grade_b`` gives
+24.5 ps for the lane's filter taps, +45.7 ps for the update unit, +48.2 ps for the estimator
and +60.1 ps for the sums, and the sign-off of release 1.5 gives the levels' figures. Release 1.6 laid the grade out again from the mended RTL with the same settings, and it
closed with no other change (lane +33.3 ps, top +45.3 ps at sign-off).

Targets
-------

Figures marked planned are from this specification. The others come from the first
synthesis and placement and are replaced by the figures of the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Target
     - Limit
     - Figure
   * - throughput, samples per core cycle
     - at least 8
     - 8 (planned)
   * - latency, deskewed sample to summed output
     - at most 11 cycles
     - 8 (planned)
   * - lane utilization
     - 62%
     - 62.8% after the first placement
   * - lane outline, height over width
     - about 2.2
     - 2.20 (core, first floorplan)
   * - channels between lanes
     - at most 10 um
     - 4.644 um (release 1.1 floorplan; 8.964 um in release 1.0)
   * - ``core_clk`` insertion
     - at most 595 ps
     - 550 ps (planned)
   * - ``core_clk`` skew, top and lanes together
     - at most 100 ps
     - not yet measured
   * - ``lane_rclk`` and ``acq_clk`` insertion and skew
     - 350 ps and 80 ps
     - not yet measured
   * - Gray pointer bit-to-bit skew and bit delay, both corners
     - 120 ps and 470 ps
     - not yet measured
   * - SLVT share of cells
     - at most 32%
     - not yet measured
   * - static IR drop, lane and top
     - 1.0% and 2.0%
     - not yet measured
   * - scan chain length
     - about 1,000 flops
     - 861 in the lane, 1,087 in the top (first placement)
