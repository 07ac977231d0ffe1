Register ring and register file
===============================

The controllers of a car share one register ring of three wires. ``ring_clk``
goes to every controller, and the data line passes through each one, from
its ``ring_sdi`` to its ``ring_sdo``, back to the host. The ring interface
``ring_if`` runs on ``ring_clk``. It passes every bit on, finds the frames
meant for its own controller and hands their words, one at a time, to the
register file ``reg_file`` on ``clk``. The register file holds the
configuration and status registers, assembles coefficient words for the
filter and drives ``irq_n``. The registers themselves are listed in the
register map of the interface description.

Line and pass-through
---------------------

The line idles high and carries one bit per ring clock. Every bit is sampled
from ``ring_sdi`` into a register on the rising edge of ``ring_clk`` and
leaves on ``ring_sdo`` from a second register one edge later, so the next
controller samples it two ring clocks after this one did. This pass-through
delay of 2 ring clocks is the same for every bit and every frame. Only two
things change a bit on its way: the hop count of every frame is decremented,
and the controller that answers a read puts its reply into the frame.

Both pad paths are a single register and the pad. The 35 ns input and output
delays at the pads leave 45 ns of the 80 ns ring clock for the pad, the clock
tree and the register.

The pass-through register is cleared only by the pad reset. A break, a
broken frame or a busy register file never stops the bits of other
controllers' frames.

Frames
------

A frame is a sequence of 18-bit fields. Each field is a start bit (0),
sixteen data bits with the least significant bit first, and a stop bit (1).
A 1 therefore follows at most 17 zeros, so no frame can look like a break,
and a field that does not begin with a 0 shows that the frame has ended
early. Frames may follow each other with no idle bit between them.

.. list-table:: Fields of a frame
   :header-rows: 1

   * - Field
     - Write frame
     - Read frame
   * - 0
     - Control
     - Control
   * - 1
     - Address of the first word
     - Address of the first word
   * - 2, 3
     - Data words 0 and 1
     - Turnaround (the host sends 0xFFFF)
   * - next n
     - Data words up to n - 1
     - Reply words 0 to n - 1 (the host sends 0xFFFF)
   * - next
     - Check
     - Reply status (the host sends 0x0000)
   * - last
     -
     - Check

A write frame of n words has n + 3 fields, a read frame n + 6. The longest
write frame (16 words) is 342 ring clocks, and the longest read frame is 396.

.. list-table:: Control field
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - MARKER
     - Always 1 in a frame.
   * - 4:1
     - HOP
     - Hop count. A controller takes the frame when HOP is 0 on arrival.
   * - 5
     - BROADCAST
     - Every controller takes a write frame with this bit set.
   * - 6
     - WRITE
     - 1 for a write frame, 0 for a read frame.
   * - 10:7
     - LENGTH
     - Number of data words less one (1 to 16 words).
   * - 15:11
     -
     - Send 0. Ignored, but covered by the check field.

For example, a write of 0x0001 to CONTROL in the first controller is the
words 0x0041, 0x0000, 0x0001 and the check 0x9D7B.

Hop count and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

Every controller decrements HOP, modulo 16, in every frame that it passes
on. It does so bit by bit as the field goes through, with the borrow held
from one bit to the next. To reach the controller at place p (0 is the one
whose ``ring_sdi`` the host drives), you send HOP = p. A ring holds at most
15 controllers. The frame returns to the host with HOP less the number of
controllers, so you can count them with a frame that no one takes.

The decrement only acts behind a MARKER of 1. A break, whose first zero looks
like a start bit, therefore passes every controller unchanged.

A write frame with BROADCAST set is taken by every controller, whatever its
hop count. A read frame with BROADCAST set is taken by none and returns
unanswered.

Bursts
~~~~~~

Word k of a frame goes to the address in field 1 plus k, modulo 2^16. The
coefficient data port fills the 16 addresses 0x0010 to 0x001F, so a burst of
up to 16 words that starts at 0x0010 goes entirely to that port. A broadcast
burst therefore puts the same coefficients into every controller at once.

A write frame is held in a 16-word buffer until its check field has passed,
and only then are its words handed to the register file, in order. A frame
that fails the check or breaks off writes nothing.

Check field
~~~~~~~~~~~

The check field is a CRC over every data bit of the frame in line order,
except the four HOP bits, which change on the way. Start and stop bits are
not covered. The CRC register is preset to 0xFFFF. For each covered bit b,
the register shifts left by one and, if b differs from the bit shifted out
of position 15, 0x1021 (x^16 + x^12 + x^5 + 1) is added. The check field
carries the register after the last covered bit, least significant bit first
like every field.

A controller checks every frame that it takes. Controllers that pass a frame
on do not check it, so an error is flagged only where the frame was meant to
go. Note that a corrupted HOP bit is not detected. The frame then goes to
another controller with a valid check. Nor is a MARKER of 0: no controller
takes or decrements that frame, so it returns to the host with its HOP
unchanged.

Reads
-----

The controller that takes a read frame starts its reads as soon as the
address field has arrived, and replaces the reply words, the reply status
and the check field of the frame as they pass through. The two turnaround
fields give the register file time to answer, including a coefficient read
that must wait for a free slot of the filter schedule.

The new check field is the CRC of the frame as it leaves, added to the
difference between the check field that arrived and the CRC of the frame as
it arrived. A read frame that was damaged on its way in therefore still
fails the host's check on its way out.

.. list-table:: Reply status
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ANSWERED
     - a controller took the read.
   * - 1
     - LATE
     - a reply word was not ready when its field began. The reply words are
       then not valid.
   * - 2
     - UNMAPPED
     - a word's address holds no register.
   * - 3
     - IN_RESET
     - a coefficient read was refused because the core is in reset.

Reads have no effect on the registers, except that a read of the coefficient
port advances its pointer. After a reply with LATE, IN_RESET or a failed
check, or a read frame that broke off, write COEF_ADDR again before you
repeat a coefficient read.

Reply timing
~~~~~~~~~~~~

The controller hands one word at a time to the register file. Each word
takes 3 ring clocks, and a coefficient word that has to be read from the
filter takes up to 16, because the filter's free slots can be 128 core cycles
apart. Reply word k must be ready when its field begins, 37 + 18k ring clocks
after the address field has ended.

Count the ring clocks from the edge that samples the frame's first bit (its
start bit) as edge 0. The stop bit of the address field is sampled at edge 35,
and the request for reply word 0 leaves at edge 37. The register file samples
the register at the sixth ``clk`` edge after that, as for a write, and returns
the value it held in the cycle before. The request for word k leaves 3k ring
clocks after word 0 unless a coefficient fetch holds the queue. Word k is
stored 3 ring clocks after its request, well before its field begins at edge
72 + 18k. A reply bit leaves ``ring_sdo`` like every other bit, one ring clock
after the bit that it replaces was sampled, so the first reply bit, in place
of bit 73, leaves at edge 74.

.. list-table:: Ring clock edge at which a request leaves
   :header-rows: 1

   * - Request
     - ``req_toggle`` changes at
   * - Word 0 of a write frame
     - The edge after the one that samples the frame's last bit.
   * - Word 0 of a read frame
     - The second edge after the one that samples the stop bit of the address
       field.
   * - Word k of a frame
     - 3k ring clocks after word 0, later after a coefficient fetch.
   * - Error notice, a write to 0xFFFF
     - The second edge after the one that samples the bit that raises it: the
       last bit of a frame that fails its check or is dropped, or the 18th
       high bit after a frame that broke off.

A job of n words holds the queue until 3n + 1 ring clocks after its first
request, so a request that meets a busy queue leaves at that edge. A read
frame that breaks off makes no request after the edge that follows the one
that samples the bit that breaks it off, and its job counts the words
already requested. A read goes before a write and a write before an error
notice when they are ready at the same edge.

Writes and reads go through the same queue in order, so a read that follows
a write frame to the same controller waits until the writes are done. A
write frame of n words needs 3n ring clocks, plus up to 13 for each
coefficient word that it completes. Between a write frame and a read frame
to the same controller, leave (3n + 13w - 56) idle ring clocks when this is
positive, where w is the number of coefficient words the write completes.
Only coefficient bursts need the gap, 44 ring clocks after a burst of 16
coefficients.

Break and recovery
------------------

A break is ``ring_sdi`` low for 64 ring clocks. It clears the frame parser of
every controller that it passes, and nothing else. The pass-through register,
the word being handed to the register file, its request toggle and the rest
of a burst that has already passed its check all keep their state, so a break
never makes a false register write or loses one that was accepted. A frame
that a break cuts off is dropped without a notice.

After a break, the parser takes the next frame after a single high bit, so
the shortest preamble is one ring clock high followed by the frame's start
bit.

When a frame breaks off, because a start bit is missing or a stop bit is 0,
the parser waits until the line has been high for 18 ring clocks, or until a
break, before it looks for the next start bit. No frame contains 18 ones in a
row. If you stop a frame early, leave the line high for 18 ring clocks or
send a break before the next frame.

The 18 high bits are counted back from the newest bit to the last 0 on the
line, so high bits that the parser read as data of the broken field count
too. The parser tests them only from the bit after the one in which it found
the frame broken off, so the earliest start bit that it takes is the second
bit after that one. With the frame's start bit as bit 0, a frame cut after
its start bit is found broken at bit 18, where field 1 has no start bit.
Bits 1 to 18 are then already high, and the next frame can start at bit 20.
A frame cut after bit 39 is found broken at bit 54, bits 40 to 57 are the 18
high bits, and the next frame can start at bit 58.

Errors
~~~~~~

The controller that takes a frame sets RING_ERROR in its STATUS register
when the frame:

* fails the check field,
* breaks off and the line then stays high for 18 ring clocks, or
* is a write that arrives while the previous write frame is still being
  handed to the register file (an overrun). Such a frame is dropped.

A frame that only misses its last stop bit cannot be told from a complete
frame, since the line idles high.

Crossing to the register file
-----------------------------

The ring interface hands each word to the register file as a held word and a
toggle, as the section Crossings between domains describes.

.. list-table:: Crossing signals
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``req_toggle``
     - to ``reg_file``
     - Flips once for every request.
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - to ``reg_file``
     - Held from the flip until the next one.
   * - ``rsp_toggle``
     - to ``ring_if``
     - Flips once when a request has been carried out.
   * - ``rsp_rdata``, ``rsp_status``
     - to ``ring_if``
     - Read data, and the bits UNMAPPED (0) and IN_RESET (1), held until the
       next answer.

The register file synchronizes ``req_toggle`` through four flops
(``u_request_sync``) and ``ring_rst_n`` through two (``u_ring_reset_sync``).
It ignores the toggle, and loads its reference from it, while the copy of
``ring_rst_n`` is low and for three cycles after it rises, long enough for
the four-flop chain to refill after its own reset. The ring interface
synchronizes ``rsp_toggle`` through two flops (``u_response_sync``). Both
sides are reset only by the pad reset, so neither can be reset while the
other is waiting.

A write word reaches its register at the sixth rising edge of ``clk`` after
the ``ring_clk`` edge that flips ``req_toggle``, or the seventh when the
first synchronizer flop resolves late. For the first word of a write frame,
that ``ring_clk`` edge is the one after the edge that samples the frame's last
bit at ``ring_sdi``, and each further word follows 3 ring clocks later.

The held words are stable for at least three ``clk`` cycles before the
register file captures them, and for at least one ring clock before the ring
interface does. A maximum delay of one ``clk`` period (6.25 ns in the
160 MHz grade, 7.142 ns in the 140 MHz grade) on these paths keeps that
margin.

Register file
-------------

The register file is reset by the pad reset alone. Its registers, the
table-loaded mark and the soft-reset pulse registers therefore keep their
state through a core or receiver soft reset.

Soft resets
~~~~~~~~~~~

A write of 1 to a bit of SOFT_RESET starts a pulse on ``core_soft_reset`` or
``rx_soft_reset`` that lasts exactly 16 ``clk`` cycles. Each pulse comes from
a register of its own, which only the pad reset clears, so the reset that it
causes cannot start it again and no decode glitch can reach a reset. A soft
reset written over the ring is therefore never replayed.

Coefficient loading
~~~~~~~~~~~~~~~~~~~

The coefficient port of the register map takes the 4096 coefficients in
word order, four per word. The register file collects the first three
coefficients of a word and, on the fourth, hands the whole 64-bit word to
the filter with ``coef_wr_word`` and ``coef_wr_data``, then moves its pointer
to the next word. The filter takes it when ``coef_wr_valid`` and
``coef_wr_ready`` are both high. A write is therefore never split.

You load the table with these frames, all broadcast:

#. A write of 0 to COEF_ADDR (72 ring clocks).
#. 256 bursts of 16 coefficients to COEF_DATA (342 ring clocks each).
#. A write of TABLE_LOADED to CONTROL (72 ring clocks).

The load takes 87,696 ring clocks, which is 7.016 ms at 12.5 MHz, 982,313
cycles of ``clk`` at 7.142 ns or 1,122,509 at 6.25 ns. The 65,536 payload bits are 75% of it. The
model ``model/pwmc_model/ring.py`` gives this stream and its length.

Every coefficient word that the register file completes clears TABLE_LOADED,
so you set the mark again after a load. Until then the audio path shows the
mute pattern.

A read of the coefficient port fetches the word at the pointer when its
coefficient 0 is read, with ``coef_rd_valid`` and ``coef_rd_ready``, and waits
for ``coef_rd_done``. Coefficients 1 to 3 come from the same word. Reads and
writes share the pointer and the word buffer.

Interrupt
~~~~~~~~~

``irq_n`` is low while any STATUS bit is set whose IRQ_ENABLE bit is set. It
comes from a register and follows a change of STATUS or IRQ_ENABLE one
``clk`` cycle later.

Clock gates
~~~~~~~~~~~

Registers that hold between commands are clocked through gates (test enable
``scan_en``) that open only in the cycles in which they may load, so they
take the same values in the same cycles as on ``clk``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock enabled in the cycle
   * - ``command_write``, ``command_addr``, ``command_data``
     - A request is taken
   * - ``irq_flag_enable``, ``irq_clamp_enable``
     - A write to IRQ_ENABLE
   * - ``coef_buffer``
     - A write to COEF_DATA, or a fetched word arrives
   * - ``coef_word``, ``coef_lane``, ``coef_write_pending``
     - A command executes, a word waits for the port, or a fetch ends
   * - ``rsp_toggle``, ``rsp_rdata``, ``rsp_status``
     - A command ends with its response

The command registers sit at the crossing from the ring clock. Their gate is
enabled by the synchronized qualifier ``take``, so the request fields are
sampled only after they have settled.

Resets
------

.. list-table:: What each reset does to the ring path
   :header-rows: 1

   * - Reset
     - ``ring_if``
     - ``reg_file``
   * - Pad reset
     - Every register, including the pass-through register, which then
       drives 1. The first frame is taken if its start bit is sampled in the
       first ``ring_clk`` cycle after ``ring_rst_n`` rises.
     - Every register.
   * - Core soft reset
     - Nothing.
     - Nothing. Coefficient words written while the core is in reset are
       dropped (see below).
   * - Receiver soft reset
     - Nothing.
     - Nothing.
   * - Break
     - The frame parser only.
     - Nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write while the core is in reset
     - Carried out. The register file is not reset by the core reset.
   * - A coefficient word completed while the core is in reset, or waiting
       for the filter when the core enters reset
     - The word is dropped whole, COEF_DROPPED is set, TABLE_LOADED is
       cleared and the pointer moves to the next word. The filter never sees
       part of a word.
   * - A coefficient read while the core is in reset
     - Refused with IN_RESET and data 0. The pointer moves on.
   * - A coefficient word completed in the first cycle after the core reset
       ends
     - Written. ``coef_wr_valid`` rises in that cycle.
   * - A coefficient load while audio runs
     - The filter takes each word in a free slot of its schedule. The first
       word clears TABLE_LOADED, so the output shows the mute pattern until
       you set the mark again.
   * - A soft reset written while another soft reset pulse runs
     - Cannot occur. A pulse lasts 16 ``clk`` cycles (114 ns), and two
       requests are at least 3 ring clocks (240 ns) apart. A write with both
       bits set starts both pulses in the same cycle.
   * - A read of a register that changes in the same cycle
     - The read returns the value before the change.
   * - A STATUS bit set by an event in the cycle in which it is cleared
     - The bit stays set, and it is set again for as long as a level event
       (FAULT, CLAMP) lasts.
   * - A write frame that arrives while the previous write frame is still
       being handed over
     - Dropped, with RING_ERROR. With the coefficient port waiting at most
       128 core cycles this does not occur for frames sent back to back.
   * - COEF_ADDR or COEF_DATA accessed while a coefficient word waits for the
       filter
     - The access waits until the filter has taken the word or the word is
       dropped.

At the chip's pins no access can land in the first ``clk`` cycle after a core
soft reset ends. The core leaves reset 18 cycles after the SOFT_RESET write
that starts the pulse, but the next word that the ring can deliver follows 3
ring clocks later, and a ring clock is 11.2 ``clk`` cycles. That word lands 33
or 34 cycles after the write, 15 or 16 cycles after the release. The unit
testbench reaches the first cycle by driving the register file's ports. The
chip testbench places TDM frames instead, so that their last bit is sampled
3 and 1 cycles before and 1 and 3 cycles after the release, and reads LIVE and
PERIOD around the first frames that the core takes.

Verification
------------

The unit testbench in ``tests/unit/control`` joins three controllers in a
ring, each with its own ``clk`` (7.142, 7.154 and 7.132 ns) and a stand-in for
the filter's coefficient port that opens the two free windows of the
schedule. ``run.py`` builds every frame and the expected returned bits with
the model, and the bench compares every returned frame bit for bit. It runs
in the simulator named by ``PWMC_SIM``.

.. list-table:: Unit test results (four-state simulator and Verilator, both passing)
   :header-rows: 1

   * - Test
     - What it shows
   * - First frame after a pad reset
     - A frame whose start bit is sampled in the first ring clock after the
       reset is taken. Reset values of every register.
   * - Writes and reads by hop count
     - Each controller is reached by its hop count. Bursts, unmapped
       addresses, no controller at hop 3, a broadcast read and HOP 15.
   * - Status, interrupt and live inputs
     - LOCK_LOST, FAULT against a clear in the same cycle, CLAMP bits,
       ``irq_n``.
   * - Broadcast table load
     - The whole table from the coefficient file, broadcast to all three and
       read back exactly over the ring from each. No link carries a break.
   * - Cut frames
     - A coefficient burst and a broadcast write, each cut at up to 21
       positions, change no register. RING_ERROR where the frame was taken.
   * - Failed check
     - A flipped data, check, address or length bit writes nothing. A
       damaged read returns with a failed check.
   * - Break and shortest preamble
     - A frame after a break and one high bit is taken through three
       controllers. A break right after a three-word burst loses no word and
       adds none. A frame cut by a break raises no error.
   * - Soft reset pulses
     - Core, receiver and both soft resets are single 16-cycle pulses and
       are not repeated over the next 3000 ring clocks.
   * - Writes while the core is in reset
     - Register writes work, coefficient words are dropped and flagged, a
       waiting word is dropped when the reset starts.
   * - First cycle after a core reset
     - The core reset is released at 12 offsets around a coefficient write.
       The word is either written or dropped and flagged, and one offset
       writes it in the first cycle after the reset.
   * - Late reply and overrun
     - A read behind a stalled burst returns LATE. A write frame behind it
       is dropped with RING_ERROR.

Run ``python3 tests/unit/control/run.py``. It prints each test as it runs and
ends with the count of passed and failed tests. ``--flip N`` changes one
expected bit in test N, which the bench reports as a failure.
