Sample-rate converter
=====================

The sample-rate converter (``asrc``) gives every channel its value at every
output instant with a 64-tap polyphase filter of 128 phases and linear
interpolation between adjacent phases. ``LANES`` filter lanes
(``fir_lane``) compute one tap per cycle each, so one output takes one lane
for a 64-cycle slot. The lanes share four history banks (``hist_bank``,
RM_IHPSG13_1P_256x32_c2_bm_bist) and four coefficient banks (``coef_bank``,
RM_IHPSG13_1P_256x64_c2_bm_bist) through the crossbar ``bank_xbar``, and
the static schedule in ``asrc_sched`` decides in every cycle which lane may
use which bank. The same schedule places the sample writes and the
coefficient port's accesses in the bank cycles that no lane uses.

``LANES`` is 4 by default and can be set to 3. Elaboration stops with an
error for any other value, because every sample of an output comes from one
single-port history bank, so four banks feed at most four lanes at once.

.. list-table:: Ports of ``asrc``
   :header-rows: 1

   * - Port
     - Direction, width
     - Function
   * - ``clk``, ``rst_n``
     - In
     - Core clock and core reset, active low.
   * - ``scan_en``
     - In
     - Test enable of the clock gates.
   * - ``carrier_count``
     - In, 9
     - Carrier count, 0 to 383. The schedule follows it.
   * - ``pos_valid``, ``pos_index``, ``pos_phase``, ``pos_frac``
     - In, 1, 7, 7, 9
     - Position of the instant: sample index i, phase p and interpolation
       fraction f. Sampled at count 28 (even instant) and 220 (odd
       instant).
   * - ``frame_event``, ``frame_samples``
     - In, 1, 192
     - New frame. Channel c is in bits 24c+23 to 24c, valid from the event
       until the next event.
   * - ``write_index``
     - In, 7
     - Frame index n mod 128 of the new frame, valid from the cycle after
       the event until the next event.
   * - ``coef_wr_valid``, ``coef_wr_ready``, ``coef_wr_word``,
       ``coef_wr_data``
     - In, out, in 10, in 64
     - Coefficient write. A word is taken in a cycle with valid and ready
       high.
   * - ``coef_rd_valid``, ``coef_rd_ready``, ``coef_rd_word``
     - In, out, in 10
     - Coefficient read request, taken in a cycle with valid and ready high.
   * - ``coef_rd_done``, ``coef_rd_data``
     - Out, 1, 64
     - High for one cycle with the word that was read.
   * - ``fir_valid``, ``fir_channel``, ``fir_value``
     - Out, 1, 3, 26
     - One filter output per cycle at most, 8 per instant.

Filter arithmetic
-----------------

The prototype h[0..8191] is symmetric, h[n] = h[8191 - n], and only
h[0..4095] is stored, as 16-bit two's complement Q2.14 values. For
n > 4095 the filter uses h[8191 - n], and h[8192] is 0.

For an instant with index i, phase p and fraction f, tap k (0 to 63) uses
the coefficient::

   c_k = a + floor(((b - a) * f + 256) / 512)
   a   = h[128k + p]
   b   = h[128k + p + 1]

The output is::

   fir_value = saturate(floor((sum over k of x_k * c_k + 8192) / 16384)),

where x_k is the sample of the instant's channel at frame index
(i - k) mod 128 and saturate limits the result to -2^25 to 2^25 - 1. Both
roundings are half up. The interpolation never passes b, so c_k lies
between a and b and always fits in 16 bits. The lane keeps the sum in a
46-bit accumulator, which holds any sum of 64 products exactly, and loads
8192 into it with the first product. With
the delivered prototype (a Kaiser-windowed sinc, beta 9, cutoff at 0.91 of
half the input rate, centred between h[4095] and h[4096]), an output stands
for the input at time i - 32 + (p + f/512 + 1/2)/128, counted in input
samples.

Coefficient words
-----------------

Tap k at phase p reads the stored coefficient of folded tap kf at folded
phase q. For k < 32, kf = k and q = p. For k >= 32, kf = 63 - k and
q = 127 - p, so in the upper half of the prototype the folded phase runs
down as p runs up. Word w = 128g + q (g = kf/4, 0 to 7) holds the four
folded taps 4g to 4g+3 at folded phase q.

.. list-table:: Coefficient word w = 128g + q
   :header-rows: 1

   * - Bits
     - Contents
   * - 63:48
     - Folded tap 4g+3
   * - 47:32
     - Folded tap 4g+2
   * - 31:16
     - Folded tap 4g+1
   * - 15:0
     - Folded tap 4g
   * - Bank
     - 2(g mod 2) + (q mod 2), that is {w[7], w[0]}
   * - Address
     - 64(g/2) + q/2, that is {w[9:8], w[6:1]}

The partner b = h[128k + p + 1] lies at the neighbouring folded phase of
the same folded tap, except at p = 127, where phase 128 of tap k is phase 0
of tap k+1. The table gives the partner of folded tap 4g+j (slot j of its
word).

.. list-table:: Partner of folded tap 4g+j
   :header-rows: 1

   * - Half
     - Phase
     - Partner
     - Where it is stored
   * - Lower (k < 32)
     - p < 127
     - Folded phase p+1
     - Slot j of word (g, p+1)
   * - Lower
     - p = 127, k < 31
     - Phase 0 of folded tap 4g+j+1
     - Slot j+1 of word (g, 0), or slot 0 of word (g+1, 0) for j = 3
   * - Lower
     - p = 127, k = 31
     - h[4096] = h[4095]
     - Slot 3 of word (7, 127), the tap's own word
   * - Upper (k >= 32)
     - p < 127
     - Folded phase 126 - p
     - Slot j of word (g, 126 - p)
   * - Upper
     - p = 127, k < 63
     - Phase 127 of folded tap 4g+j-1
     - Slot j-1 of word (g, 127), or slot 3 of word (g-1, 127) for j = 0
   * - Upper
     - p = 127, k = 63
     - h[8192] = 0
     - Not stored

For example, tap 35 at p = 127 needs h[4608] = h[3583], which is phase 127
of folded tap 27 in slot 3 of word (6, 127). A 7-bit subtraction of the
folded phase would give folded tap 28 instead.

Four consecutive taps 4j to 4j+3 form one group, and their coefficients come
from at most three words, in three different banks:

* the base word (g, q), in bank {g[0], q[0]},
* the partner word, at folded phase q+1 in the lower half and q-1 (mod 128)
  in the upper half, in bank {g[0], not q[0]},
* at p = 127 only, the extra word (g+1, 0) in the lower half or (g-1, 127)
  in the upper half, in bank {not g[0], not q[0]}. Taps 28 to 31 and 60 to
  63 need no extra word.

Lane and bank schedule
----------------------

All counts in this section are bank cycles, the cycle in which a request
stands in the bank's request register. The macro takes the request at the
end of that cycle.

The carrier period holds six slot regions v = 0 to 5, and region v covers
the counts 32 + 64v to 95 + 64v (mod 384). In a slot of region v a lane
reads its 16 groups of coefficient words in the bank cycles of the region,
and the 64 samples of its output 7 cycles later, from 39 + 64v on. The
samples trail because the interpolation needs the last word of a group
before its first tap, so the sample then reaches the multiplier with its
coefficient. Regions 0 to 2 serve the even instant (count 0), regions 3 to
5 the odd instant (count 192).

.. list-table:: Channel of each lane and slot region
   :header-rows: 1

   * - LANES
     - Region
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 4
     - 0
     - 0
     - 2
     - 4
     - 6
   * - 4
     - 1
     - 3
     - 5
     - 7
     - 1
   * - 4
     - 3
     - 4
     - 6
     - 0
     - 2
   * - 4
     - 4
     - 7
     - 1
     - 3
     - 5
   * - 3
     - 0 and 3
     - 0
     - 2
     - 4
     -
   * - 3
     - 1 and 4
     - 3
     - 5
     - 6
     -
   * - 3
     - 2 and 5
     - idle
     - 7
     - 1
     -

With four lanes, regions 2 and 5 are idle. In slot s = 0 to 3 (regions 0,
1, 3 and 4) lane L computes channel 2((L+s) mod 4) + (s mod 2). With three
lanes, slot j = 0 to 2 of an instant (region v, j = v mod 3) gives lane L
history bank (L+j) mod 4, as with four lanes. A bank's first slot in an
instant takes its even channel and its second slot its odd channel, and
lane 0 is idle in the third slot, where bank 2 would come up a third time.

Every bank access follows two rules.

* In bank cycle t of its slot, lane L owns coefficient bank (t + L) mod 4.
  Slot regions start at multiples of 4, so in each group's four cycles the
  lane owns every bank once and reads each of the group's words (at most
  three, in different banks) in the cycle in which it owns that word's
  bank. It leaves its other cycles unused.
* Lane L reads history bank c/2 of its channel c, which is (L + s) mod 4
  with s the slot number above (j with three lanes), one sample a cycle, in
  the 64 bank cycles from 39 + 64v.

A bank that no lane owns in a cycle is free. Sample writes and the
coefficient port use only free bank cycles.

.. list-table:: Free bank cycles, counts within the carrier period
   :header-rows: 1

   * - LANES
     - Bank
     - Free for coefficient writes and reads
     - Free for sample writes
   * - 4
     - Every bank
     - 160 to 223, 352 to 31
     - 167 to 230, 359 to 38
   * - 3
     - Bank b
     - Cycles t with (t + 3) mod 4 = b, and t mod 4 = b in 160 to 223
       and 352 to 31
     - Bank 0: 103 to 166, 295 to 358. Banks 1 and 2: 167 to 230,
       359 to 38. Bank 3: 39 to 102, 231 to 294.

No two requests meet on a bank in any cycle, for three or four lanes:

1. Coefficient reads. In bank cycle t lane L can request only bank
   (t + L) mod 4. Since L < 4, lanes with a slot in that cycle get different
   banks. One lane's slots follow each other without overlap, so a lane
   never makes two requests in one cycle.
2. History reads. In each row of the channel table the lanes' channels lie
   in different banks. The 64-cycle read windows of consecutive slots abut
   exactly, so in any bank cycle each lane reads for one slot at most.
3. Writes and port reads. The schedule marks a bank free only where no lane
   owns it under rules 1 and 2, and a sample write or coefficient port
   request goes only into a free cycle of its own bank. Sample writes use
   history banks and the port uses coefficient banks, so they never meet.
   The four banks each take at most one sample write per cycle, and the
   port has one request at a time.

In simulation an assertion in ``bank_xbar`` counts, for every bank and
cycle, the lane requests that name the bank and the sample write or port
request to it, and reports an error when there is more than one. The
crossbar forwards to each bank the one request that names it.

Read pipeline
-------------

Every read, from any bank to any lane, takes five edges from the lane's
address register to the lane's operand register. No bank has an extra
stage and no path has a timing exception.

.. list-table:: Read of a request in bank cycle t
   :header-rows: 1

   * - Edge
     - At the end of cycle
     - Register
     - Module
   * - 0
     - t - 2
     - Lane address: ``coef_request``, ``coef_bank``, ``coef_address`` and
       ``history_request``, ``history_bank``, ``history_address``
     - ``fir_lane``
   * - 1
     - t - 1
     - Bank request: ``memory_enable``, ``write_enable``, ``read_enable``,
       ``address``, ``write_data``, beside the macro's pins
     - ``hist_bank``, ``coef_bank``
   * - 2
     - t
     - The macro samples the request
     - ``u_sram``
   * - 3
     - t + 1
     - Bank data ``read_data``, loaded from A_DOUT with no logic between
     - ``hist_bank``, ``coef_bank``
   * - 4
     - t + 2
     - Crossbar return ``lane_history_data``, ``lane_coef_data``,
       ``readback_data``, after the bank select
     - ``bank_xbar``
   * - 5
     - t + 3
     - Lane operand: ``sample``, ``base_word``, ``partner_word``,
       ``extra_coef``
     - ``fir_lane``

Between edges 0 and 1 the crossbar picks, for each bank, the request that
names it. Between edges 3 and 4 it selects each lane's bank by the bank
that the lane named three cycles before.

Lane pipeline
-------------

A slot that starts in bank cycle S runs through the lane as follows. The
registers of a stage load at the end of the cycle given.

.. list-table:: Lane stages of tap k = 4j + m, slot starting in bank cycle S
   :header-rows: 1

   * - Cycle
     - Stage
   * - S - 3
     - Slot start: the lane copies the position and its channel.
   * - S + 4j to S + 4j + 3
     - Bank cycles of the words of group j.
   * - S + 4j + 7
     - The group's pairs (a, b) go into a four-entry shift register in tap
       order.
   * - S + k + 8
     - b - a
   * - S + k + 9
     - (b - a) * f, as two partial products of f[8:4] and f[3:0]
   * - S + k + 10
     - c_k
   * - S + k + 11
     - x_k * c_k, as three partial products of c_k[15:10], c_k[9:5] and
       c_k[4:0]. The sample was read in bank cycle S + 7 + k.
   * - S + k + 12
     - Product
   * - S + k + 13
     - Accumulator
   * - S + 77
     - Saturated result
   * - S + 79 + L
     - ``fir_valid`` of lane L

The lanes of one slot region finish together, so ``asrc`` takes lane L's
result L cycles later into its output register.

.. list-table:: Cycle of each output after its instant
   :header-rows: 1

   * - LANES
     - Even instant (count 0), channel at cycle
     - Odd instant (count 192), channel at cycle
   * - 4
     - 0 at 111, 2 at 112, 4 at 113, 6 at 114, 3 at 175, 5 at 176, 7 at
       177, 1 at 178
     - 4 at 111, 6 at 112, 0 at 113, 2 at 114, 7 at 175, 1 at 176, 3 at
       177, 5 at 178
   * - 3
     - 0 at 111, 2 at 112, 4 at 113, 3 at 175, 5 at 176, 6 at 177, 7 at
       240, 1 at 241
     - Same as the even instant

An instant's position is sampled at count 28 or 220, with ``pos_valid``.
When ``pos_valid`` is low there, the lanes still run but ``fir_valid``
stays low for all eight outputs of that instant.

New samples
-----------

A frame event marks all eight samples of the frame as pending. From the
third bank cycle after the event on, each history bank writes its even
channel in its first free cycle and its odd channel in the next one, at
address (c mod 2) * 128 + ``write_index``, with ``frame_samples`` bits
24c+23 to 24c and bits 31 to 24 written as 0. The last sample is written at
most 132 cycles after the event, at either lane count. Frame events must
therefore be at least 133 cycles apart (a 192 kHz frame lasts 729 cycles at
140 MHz and 833 at 160 MHz),
and a new event drops the writes of the previous frame that are still
pending.

A sample write and a lane read never share a bank cycle. A read in bank
cycle R of frame index m gets the newest sample written to m in a bank
cycle before R. An output can thus use a sample that arrived while its slot
was running, and the result is exact to the cycle.

Coefficient port
----------------

The port does one operation at a time. ``coef_wr_ready`` and
``coef_rd_ready`` are the same register, which is low in reset, in the
first cycle after it and while an operation is in progress. Requests are
therefore performed in the order taken. A write and a read taken in the
same cycle are both taken, and the write goes first, so a read of the same
word returns the new data.

A write taken in cycle a reaches its bank in the first free cycle of that
bank from a + 3 on, and the port is ready again in the cycle before that
bank cycle. A read taken in cycle a reaches its bank in the same way, and
``coef_rd_done`` is high three cycles after the read's bank cycle, so at
least six cycles after a. The port is ready again in the cycle after
``coef_rd_done``.

Reads take only free bank cycles, so a readback while audio runs changes no
output. A write while audio runs changes the outputs from the next read of
that word on. With four lanes every write falls between slots, so each
output uses one table, though consecutive outputs may use different ones.
With three lanes a write can fall inside a slot, and an output may use old
and new words. Mute the output while you load a different table.

Clock gating and reset
----------------------

Each lane's datapath registers run on a gated clock (``pwmc_clock_gate``,
test enable ``scan_en``), enabled from 3 cycles before a slot to 77 cycles
after its start. With four lanes every lane stops in counts 174 to 220 and
366 to 28. With three lanes lane 0 stops in the same counts and lanes 1 and
2 always run.

Registers that hold their value in most cycles are clocked only in the
cycles in which they load, through further gates with the same test enable.
The gates inside a lane take its datapath clock. A gated register takes
exactly the values that it would take on ``clk``, in the same cycles. The
other registers of the lanes, the crossbar, the banks and the schedule run
on ``clk``.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Unit
     - Registers
     - Clock enabled in the cycle
   * - ``asrc``
     - ``position_index``, ``position_phase``, ``position_frac``,
       ``instant_valid``
     - ``position_sample``
   * - ``asrc``
     - ``fir_channel``, ``fir_value``
     - ``output_strobe``
   * - ``asrc_sched``
     - ``sample_write_odd``, ``sample_write_address``
     - A sample write to any bank
   * - ``asrc_sched``
     - ``write_word``, ``port_data``, ``read_word``, ``port_bank``,
       ``port_address``
     - A port request taken or issued
   * - ``bank_xbar``
     - ``lane_coef_data``
     - A coefficient word returns to any lane
   * - ``bank_xbar``
     - ``readback_data``
     - The readback word returns
   * - ``coef_bank``, ``hist_bank``
     - ``address``
     - A request
   * - ``coef_bank``, ``hist_bank``
     - ``write_data``
     - A write request
   * - ``coef_bank``, ``hist_bank``
     - ``read_data``
     - After a read (``read_returned``)
   * - ``fir_lane``
     - ``slot_channel_q``, ``slot_index``, ``slot_phase``, ``slot_frac``
     - ``slot_start``
   * - ``fir_lane``
     - ``base_word``, ``partner_word``, ``extra_coef``
     - The collector takes a word of that role
   * - ``fir_lane``
     - ``interpolation_frac``
     - The first transfer of a slot
   * - ``fir_lane``
     - ``result``
     - ``result_load``

The macro output of a bank changes only at the clock edge of a read,
because the banks never issue a write-through, so ``read_data`` loads in the
cycle after a read and holds otherwise. Its flag ``read_returned`` resets
high, so the first cycle after a reset loads the output that the macro kept
through the reset.

Every register of the converter is reset by ``rst_n``. The banks are not
reset, so the table and the history survive a core reset. A pending sample
write or coefficient operation is lost in a reset, and a read that was
taken before it gives no ``coef_rd_done``. After the reset the first
instant is at count 0, and its outputs read the history as the reset left
it. The pads stay muted until 128 new samples per channel have arrived since
the rate tracker locked, as the front end and edge path sections describe.

Size
----

.. list-table:: Cells of the chip by lane count, after synthesis at the slow corner
   :header-rows: 1

   * - LANES
     - Cells (without buffers and ties)
     - Registers
     - Standard-cell area (um2)
   * - 4
     - 42,845 (40,880)
     - 8,710
     - 740,012
   * - 3
     - 37,338 (35,542)
     - 7,886
     - 655,343

The counts are of the whole chip, pads and SRAMs included, from the
synthesis of the commit that set the lane count, at the slow corner. Three
lanes lie nearer the planned 31,000 cells, so ``pwmc_core`` sets
``LANES = 3``. Even three lanes land about 20% over the plan, so the planned
size is corrected to about 37,000 cells. Nothing is added or removed to
reach a size. With three lanes the lanes are busy in every cycle of the
carrier period, and the last output of an instant leaves 241 cycles after
it.

Verification
------------

The unit testbench loads the table through the coefficient port, reads it
back, fills the history through the frame inputs and drives the position as
the rate tracker does, with noise outside counts 16 to 191 after each
instant. It compares every output, its cycle and its channel with the
bit-exact model, and runs at both lane counts. You run it with
``python3 tests/unit/asrc/run.py``, which takes the simulator command from
``PWMC_SIM`` (Verilator when it is not set) and ends with the number of
cases passed and failed.

.. list-table:: Unit test cases
   :header-rows: 1

   * - Case
     - What it checks
   * - Impulse
     - One impulse per channel through all 128 phases in both halves, and
       p = 127 at taps 31, 35 and 63 with f = 0, 1, 256 and 511.
   * - Random audio
     - Random positions and full-range samples at 192 kHz frames, including
       reads of samples written during the slot.
   * - Live load
     - A second table written and read back while audio runs on the words
       that it keeps, then audio on the new table, which saturates, with
       instants whose position is not valid.
   * - Broken schedule
     - Every history bank forced free after a frame event, and in a second
       run every coefficient bank forced free during the live load. The
       ``bank_xbar`` assertion must report the collision.
   * - Lane count
     - Elaboration must stop for 2 and 5 lanes and pass for 3 and 4.
