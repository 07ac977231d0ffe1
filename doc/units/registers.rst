Register map
============

Every register is 16 bits wide and is reached over the register ring with a
16-bit address. Bits that a table does not list read as 0 and ignore writes.
A read of an address that holds no register returns 0 with the reply status
bit UNMAPPED, and a write to it has no effect. Writes to read-only registers
are ignored. The pad reset sets every register to its reset value, and no
other reset changes them, except that a core reset clears PERIOD.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - CONTROL
     - read/write
     - 0x0000
     - Table-loaded mark and register mute.
   * - 0x0001
     - SOFT_RESET
     - write 1 to start
     - 0x0000
     - Core and receiver soft resets.
   * - 0x0002
     - STATUS
     - read, write 1 to clear
     - 0x0000
     - Sticky events.
   * - 0x0003
     - IRQ_ENABLE
     - read/write
     - 0x0000
     - Which STATUS bits drive ``irq_n``.
   * - 0x0004
     - LIVE
     - read-only
     - 
     - Present state of the core.
   * - 0x0005
     - PERIOD
     - read-only
     - 
     - Filtered input period from the rate tracker.
   * - 0x0006
     - COEF_ADDR
     - read/write
     - 0x0000
     - Coefficient pointer.
   * - 0x0010 to 0x001F
     - COEF_DATA
     - read/write
     - 
     - Coefficient port. Every address in the range is the same port.
   * - 0xFFFF
     - (reserved)
     - write
     - 
     - The ring interface writes here to report a frame error. A write sets
       RING_ERROR. Reads return 0 without UNMAPPED.

CONTROL
-------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Meaning
   * - 0
     - TABLE_LOADED
     - 0
     - Set it after the coefficient table is loaded. The audio path runs
       only while it is 1 (together with lock and a full history). Every
       coefficient word that the register file completes clears it.
   * - 1
     - MUTE
     - 0
     - 1 mutes every output, as the ``mute_n`` pin does. It takes effect at
       the next carrier trough.

SOFT_RESET
----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE
     - Write 1 to reset every ``clk`` register outside the register file,
       with a pulse of 16 ``clk`` cycles. Reads 1 while the pulse lasts.
   * - 1
     - RECEIVER
     - Write 1 to reset every ``bclk`` register (the TDM receiver), with a
       pulse of 16 ``clk`` cycles. Reads 1 while the pulse lasts.

Writing 0 to a bit has no effect. A soft reset is carried out once for each
write and is never repeated by the reset that it causes.

STATUS
------

A bit is set by its event and stays set until you write 1 to it. An event in
the same cycle as the clear wins, so a bit whose condition still holds is set
again at once. LOCK_LOST, FAULT and CLAMP are not set while the core is in
reset or in the nine cycles after it, while the fault synchronizer refills
and the fault filter settles.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - LOCK_LOST
     - the rate tracker leaves lock. A core reset does not set it.
   * - 1
     - FAULT
     - the filtered fault is high, as the fault filter section of the
       specification defines it. Low pulses of ``fault_n`` of 6 clk periods
       or shorter never set it.
   * - 2
     - RING_ERROR
     - a frame for this controller failed its check field, broke off, or
       arrived while the previous write frame was still being handed over.
       The frame wrote nothing.
   * - 3
     - COEF_DROPPED
     - a coefficient word was dropped because the core was in reset.
   * - 15:8
     - CLAMP
     - bit c of the edge path's clamp status is high (bit 8 + c for channel
       c).

IRQ_ENABLE
----------

Bits 3:0 and 15:8 enable the STATUS bits of the same positions. ``irq_n`` is
low while any enabled STATUS bit is set.

LIVE
----

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - LOCKED
     - The rate tracker is locked.
   * - 1
     - HISTORY_READY
     - The sample history is full, as the rate tracker reports it.
   * - 2
     - EDGE_LIVE
     - The edge path drives the pads from audio, as it reports it (0 while
       a fault holds the pads low).
   * - 3
     - MUTE_REQ
     - The ``mute_n`` pin is low.
   * - 4
     - FAULT_REQ
     - The ``fault_n`` pin is low, as its synchronizer reads it, without the
       fault filter.
   * - 5
     - CORE_RESET
     - The core is in reset.

While the core is in reset, MUTE_REQ and FAULT_REQ read 1, because their
synchronizers are reset to the asserted state.

PERIOD
------

The filtered input sample period from the rate tracker, as the rate tracker
section defines it. A core reset clears it to 0, and a receiver reset leaves
it.

COEF_ADDR
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Meaning
   * - 9:0
     - WORD
     - read/write
     - Word index w (0 to 1023) of the next coefficient access.
   * - 11:10
     - LANE
     - read-only
     - Coefficient j (0 to 3) within the word. A write of COEF_ADDR sets it
       to 0.

COEF_DATA
---------

A write stores coefficient j of word w (bits 16j + 15 to 16j of the word, in
the word format of the filter section) and moves to the next coefficient.
The write of coefficient 3 hands the whole word to the filter and moves to
coefficient 0 of word w + 1, wrapping from 1023 to 0. To load the table,
write 0 to COEF_ADDR and then the 4096 coefficients in word order.

A read of coefficient 0 reads word w from the filter, and reads of
coefficients 1 to 3 return the same word. Each read moves to the next
coefficient. Reads and writes share the pointer and the word buffer, so a
write of coefficient j after reads of the same word keeps the coefficients
below j that were read.

While the core is in reset the filter takes no words. A word completed then
is dropped whole and sets COEF_DROPPED, and a read returns 0 with the reply
status bit IN_RESET. The pointer moves on in both cases. A word that is
waiting for the filter when the core enters reset is dropped in the same way.
