=====================================
Chegutu-PWMC interface description
=====================================

This description gives what you see at the pins and in the registers of
Chegutu-PWMC, enough to verify the chip from. The behaviour behind the
pins is specified in the design specification, whose sections are named
below where they apply.

Pins
====

The chip has 72 pads, 18 on each side. On the west, north and south sides
the signal pads sit in the middle with supply pads around them. The east
side holds the 16 PWM pads, with one IO supply pair between the two groups
of eight. Positions count from 0 at the south end of the west and east
sides and at the west end of the north and south sides. The pad list gives
the coordinates of every pad in the final layout.

.. list-table::
   :header-rows: 1

   * - Pin
     - Side, position
     - Direction
     - Pad cell
     - Clock or timing
     - Function
   * - ``tdm_sd[1]``, ``tdm_sd[0]``
     - West 7, 8
     - In
     - sg13g2_IOPadIn
     - bclk, 2 to 18 ns after the rising edge
     - TDM data lines, channels 4 to 7 and 0 to 3
   * - ``tdm_fsync``
     - West 9
     - In
     - sg13g2_IOPadIn
     - bclk, 2 to 18 ns
     - TDM frame sync
   * - ``tdm_bclk``
     - West 10
     - In
     - sg13g2_IOPadIn
     - Up to 24.576 MHz
     - TDM bit clock
   * - ``ring_sdo``
     - North 5
     - Out
     - sg13g2_IOPadOut4mA
     - ring_clk, 0 to 35 ns output delay
     - Register ring data out
   * - ``ring_sdi``
     - North 6
     - In
     - sg13g2_IOPadIn
     - ring_clk, 0 to 35 ns input delay
     - Register ring data in
   * - ``ring_clk``
     - North 7
     - In
     - sg13g2_IOPadIn
     - 12.5 MHz
     - Register ring clock
   * - ``rst_n``
     - North 8
     - In
     - sg13g2_IOPadIn
     - Asynchronous
     - Pad reset, active low
   * - ``clk``
     - North 9
     - In
     - sg13g2_IOPadIn
     - 160 or 140 MHz by grade (func), 25 MHz (scan)
     - Core clock
   * - ``mute_n``
     - North 10
     - In
     - sg13g2_IOPadIn
     - Asynchronous
     - Mute request, active low
   * - ``fault_n``
     - North 11
     - In
     - sg13g2_IOPadIn
     - Asynchronous
     - Power stage fault, active low. Low pulses of 6 clk periods or shorter
       are ignored.
   * - ``irq_n``
     - North 12
     - Out
     - sg13g2_IOPadOut4mA
     - clk, at most 14.284 ns from the clk pad, read as a level
     - Interrupt, active low
   * - ``pwm_a[c]``, ``pwm_b[c]``
     - East 0 to 7 (c = 0 to 3), 10 to 17 (c = 4 to 7), a before b
     - Out
     - sg13g2_IOPadOut16mA
     - clk, at most 12 ns clock-to-out from the clk pad into 10 pF
     - Bridge legs A and B of channel c
   * - ``scan_in[2:0]``
     - South 5 to 7
     - In
     - sg13g2_IOPadIn
     - clk (scan)
     - Scan chain inputs
   * - ``scan_en``
     - South 8
     - In
     - sg13g2_IOPadIn
     - clk (scan)
     - Scan shift enable
   * - ``test_mode``
     - South 9
     - In
     - sg13g2_IOPadIn
     - Static
     - Test mode: all flops on the clk pad, reset synchronizers bypassed
   * - ``scan_out[2:0]``
     - South 10 to 12
     - Out
     - sg13g2_IOPadOut4mA
     - clk (scan)
     - Scan chain outputs

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - Side
     - Core pairs (Vdd, Vss)
     - IO pairs (IOVdd, IOVss)
     - Positions
   * - West
     - 2
     - 5
     - Vss 2, 15; Vdd 3, 14; IOVss 0, 4, 6, 12, 17; IOVdd 1, 5, 11, 13, 16
   * - North
     - 3
     - 2
     - Vss 0, 13, 17; Vdd 1, 4, 16; IOVss 2, 15; IOVdd 3, 14
   * - East
     - 0
     - 1
     - IOVdd 8; IOVss 9
   * - South
     - 3
     - 2
     - Vss 0, 13, 17; Vdd 1, 4, 16; IOVss 2, 15; IOVdd 3, 14

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - clk, bclk and ring_clk from their pads, asynchronous to each other
   * - ``scan``
     - 1
     - Shift 1, capture 0
     - Every flop on the clk pad at 25 MHz; rst_n drives every reset

.. include:: units/registers.rst
