=================
Integration notes
=================

Chegutu-PWMC ships alone in a 72-pin QFN, so you integrate the whole die:
its 72 pads on the board and in the package, its register ring with the
other controllers of the car, and its hand-off views in your flow. The pads,
their cells and their positions are listed in the pad list, and the
position of each memory bank with its worst read path is in the floorplan
note. The behaviour behind the pins is specified in the design
specification, and the pins and registers in the interface description.

Clocks
======

The chip has three clocks, each from its own pad. They are asynchronous to
each other, so you can derive them from different sources.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Registers
   * - ``clk``
     - ``clk``, north 9
     - 160 MHz (6.25 ns) or 140 MHz (7.142 ns) in operation, by speed
       grade, 25 MHz (40 ns) in test mode
     - The core and the register file
   * - ``bclk``
     - ``tdm_bclk``, west 10
     - 128 times the sample rate, 24.576 MHz (40.69 ns) at most
     - The TDM receiver
   * - ``ring_clk``
     - ``ring_clk``, north 7
     - 12.5 MHz (80 ns)
     - The ring interface

Every clock is timed with 0.2 ns of setup uncertainty, 0.05 ns of hold
uncertainty and 5% on-chip variation. In test mode the clock muxes
``u_bclk_mux`` and ``u_rclk_mux`` put the ``clk`` pad on the receiver and
ring registers, so ``tdm_bclk`` and ``ring_clk`` are not used there.

Speed grades
------------

The same die is signed off for ``clk`` at 160 MHz and at 140 MHz, with the
same pinout, package, outline and function. Each grade has its own
functional constraints, which differ only in the ``clk`` period, so time the
chip with the constraints of the grade that you run. Every budget in
absolute time is the same in both grades. Two figures are counted in core
cycles and move with the clock by design: the PWM carrier and the times of
the fault filter.

.. list-table::
   :header-rows: 1

   * - Figure
     - 160 MHz grade
     - 140 MHz grade
   * - ``clk`` period
     - 6.25 ns
     - 7.142 ns
   * - PWM carrier, ``clk`` / 384
     - 416.67 kHz
     - 364.583 kHz
   * - ``fault_n`` low pulse that never acts
     - up to 42.75 ns
     - up to 48.99 ns
   * - ``fault_n`` low pulse that always acts
     - 51.0 ns or longer
     - 58.14 ns or longer
   * - Fault at the pin to every PWM pad low, 12 ``clk`` periods
     - 75.0 ns
     - 85.7 ns
   * - PWM clock-to-out from the ``clk`` pad
     - 11.108 ns
     - 12 ns
   * - ``irq_n`` from the ``clk`` pad
     - 14.284 ns
     - 14.284 ns

In the car, switching couples low pulses of up to 40 ns onto ``fault_n``.
Such pulses never act in either grade, with at least 2.75 ns to spare at
160 MHz and 8.99 ns at 140 MHz.

Resets
======

``rst_n`` is the only reset pin. It is asserted asynchronously in every
domain and released in each domain by its own two-flop reset synchronizer,
at the second rising edge of that domain's clock after ``rst_n`` rises.
The register file has a synchronizer of its own on ``clk``
(``u_pad_rst_sync``), apart from the core's. Two soft resets come from the
register file, and a break on the ring clears the ring interfaces' frame
logic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Released
     - What it resets
   * - Pad reset
     - ``rst_n`` low
     - Second rising edge of ``clk``, ``tdm_bclk`` and ``ring_clk`` after
       ``rst_n`` rises, each for its own domain
     - Every register, the register file and its soft reset pulses
       included. The ring pass-through register drives ``ring_sdo`` high.
       The PWM pads go low.
   * - Core soft reset
     - SOFT_RESET bit 0, a pulse of 16 ``clk`` cycles
     - Second ``clk`` edge after the pulse, 18 cycles after the write
     - Every ``clk`` register outside the register file. The coefficient
       table and the sample history in the SRAMs survive, and
       TABLE_LOADED stays set. The rate tracker restarts unlocked and the
       pads go low, then carry the mute pattern until audio resumes.
   * - Receiver soft reset
     - SOFT_RESET bit 1, a pulse of 16 ``clk`` cycles
     - Second ``tdm_bclk`` edge after the pulse
     - The TDM receiver. The rate tracker loses lock and the pads carry
       the mute pattern until it has relocked and the history is full
       again.
   * - Ring break
     - ``ring_sdi`` low for 64 ring clocks
     - The next high bit
     - The frame parser of every controller that the break passes. No
       register changes, and the pass-through register keeps its state.

Note that a domain whose clock stands still stays in reset. The receiver
leaves reset only when ``tdm_bclk`` runs, and the ring interface only when
``ring_clk`` runs, which is harmless but delays the first frame. A soft
reset written over the ring is carried out once and is never replayed by
the reset that it causes. In test mode the soft resets are blocked and
``rst_n`` drives every register's reset directly.

Power-up
========

1. Hold ``rst_n`` low until ``clk`` and ``ring_clk`` run. The PWM pads are
   low through reset and then carry the mute pattern.
2. Load the coefficient table over the register ring, then set
   TABLE_LOADED in CONTROL. A broadcast load writes every controller of the
   ring at once.
3. Start the TDM stream. The rate tracker locks on the second frame sync,
   and audio starts at a carrier trough once 128 frames have arrived since
   lock and every channel's predictor holds four outputs, about 2.7 ms at
   48 kHz.
4. Release ``mute_n`` (or clear MUTE in CONTROL) when the power stages are
   ready. Mute and unmute take effect at the next carrier trough.

The delay from the input samples to the PWM edges is fixed for a given
sample rate to within one core cycle, whatever the phase of the frame sync
at start. Two or three controllers in one car therefore stay aligned with
no common signal other than their inputs.

Asynchronous inputs
===================

``rst_n``, ``mute_n`` and ``fault_n`` may change at any time. Each is
bounded to one core period (6.25 ns or 7.142 ns, by grade) from its pad to
the first flop of its synchronizer, and no hold applies. ``mute_n`` and
``fault_n`` pass two-flop synchronizers on ``clk``, which read as asserted
while the core is in reset. ``fault_n`` then passes a glitch filter that
ignores low pulses of 6 clk periods or shorter and acts on every pulse of 9
periods or longer (37.5 ns and 56.25 ns at 160 MHz, 42.9 ns and 64.3 ns at
140 MHz). The exact bounds are given in the speed grades table above and
derived in the fault filter section of the specification.

.. list-table::
   :header-rows: 1

   * - Pin
     - Effect when asserted (low)
     - Effect when released
   * - ``rst_n``
     - Every domain in reset at once
     - Each domain leaves reset on its own clock
   * - ``mute_n``
     - Mute pattern from the next carrier trough
     - Audio from the next carrier trough, once both halves of the period
       are ready
   * - ``fault_n``
     - Every PWM pad low once the filter has seen eight cycles of it
     - Pads follow the period's mode from the next carrier trough

``test_mode`` and ``scan_en`` must be held low in operation. The functional
constraints take both as 0.

Port timing
===========

Every budget counts from the clock edge at its own pad, so the clock tree's
insertion delay is part of the chip's share. Every output is timed into
10 pF, the board load of the PWM lines. A heavier load lengthens the
clock-to-out beyond what sign-off has proved.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock at the pins
     - What the board must meet or can rely on
   * - ``tdm_fsync``, ``tdm_sd[1:0]``
     - Rising edge of ``tdm_bclk``
     - Each bit launched by a rising edge must be stable from 18 ns after
       that edge until 2 ns after the next rising edge (input delay 2 ns
       min, 18 ns max).
   * - ``ring_sdi``
     - Rising edge of ``ring_clk``
     - Changes between 0 and 35 ns after the launching edge (input delay
       0 ns min, 35 ns max).
   * - ``ring_sdo``
     - Rising edge of ``ring_clk``
     - Changes no earlier than the edge and is settled 45 ns after it
       (output delay 0 ns min, 35 ns max).
   * - ``pwm_a[7:0]``, ``pwm_b[7:0]``
     - Rising edge of ``clk``
     - Change no earlier than the edge and at most the period plus
       4.858 ns after it, 11.108 ns at 160 MHz and 12 ns at 140 MHz (output
       delay 0 ns min, -4.858 ns max in both grades).
   * - ``irq_n``
     - ``clk``
     - A level, at most 14.284 ns from the ``clk`` edge to the pin in both
       grades (two core periods at 140 MHz). The host takes it at any time.

``irq_n``, ``ring_sdo`` and the scan outputs are 4 mA push-pull drivers,
and the PWM pads are 16 mA drivers. Because ``irq_n`` is push-pull, you must
not wire the interrupts of several controllers together.

Register ring
=============

The controllers of a car share one ring of three wires. The host drives
``ring_clk`` to every controller and ``ring_sdi`` of the first one. Each
controller's ``ring_sdo`` drives ``ring_sdi`` of the next, and the last one
returns to the host. Follow these rules when you chain them.

* A ring holds at most 15 controllers. The host reaches the controller at
  place p (0 for the first) with a hop count of p, and a broadcast write
  reaches all of them.
* Every controller delays the line by 2 ring clocks, whatever the frame.
* The host drives the line high when it sends nothing, and a controller's
  ``ring_sdo`` is high after the pad reset. A break (the line low for 64
  ring clocks) clears every frame parser. The shortest preamble after a
  break is one high bit.
* ``ring_clk`` must run during and after the pad reset, because each ring
  interface leaves reset on its second rising edge.
* Every controller is timed against ``ring_clk`` at its own pins, with the
  35 ns budgets above. A hop between two controllers closes when the
  clock-to-out of the upstream ``ring_sdo``, the wire and the ``ring_clk``
  skew between the two add up to at most 35 ns. The constraints hold
  ``ring_sdo`` only to 45 ns, so take its clock-to-out from the
  ``ring_clk`` to ``ring_sdo`` arc of the chip's Liberty view at the slow
  corner. For hold, ``ring_clk`` may reach the downstream controller later
  than the upstream one by no more than the upstream's shortest
  clock-to-out (fast corner) plus the wire.

The frame format, the hop count, the reply timing and the gap that a read
needs after a coefficient burst are given in the register ring section of
the specification.

Power
=====

The core runs from VDD and VSS, the pad ring from IOVDD and IOVSS. The
timing views cover a core supply of 1.08 to 1.32 V and an IO supply of
3.0 to 3.6 V (the kit's pad Liberty views at the three corners, typical
1.2 V and 3.3 V).

On the workload (eight channels at 192 kHz and -6 dBFS, every pad
switching twice a carrier period) the chip draws 64.22 mW at the typical
corner with ``clk`` at 160 MHz, 63.38 mW in the core and memories and
0.84 mW in the pad cells, and 56.30 mW at 140 MHz, 55.56 mW and 0.74 mW
(release 3.1, sign-off's figures on the routed layout of run 26). The
static drop on the core grid is at most 0.41% at 160 MHz and 0.36% at
140 MHz, with the supply pads as sources.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pairs
     - Sides
   * - Core, VDD and VSS
     - 8
     - West 2, north 3, south 3
   * - IO, IOVDD and IOVSS
     - 10
     - West 5, north 2, south 2, and one pair on the east side between the
       two groups of eight PWM pads

The 16 PWM drivers share the one IO pair on the east side. Place that
pair's decoupling as close to the package pins as you can. In the mute
pattern all sixteen legs switch in the same core cycle, and a fault turns
them all low at once.

The static IR drop on the die, from the supply pads to the cells, may be at
most 3% of the supply on each rail, by the specification. Sign-off computes
it for VDD and VSS with the supply pads as sources. The drop in the package
and on the board adds to it, so keep the supply at the package pins within
the corner voltages.

.. list-table:: Static IR drop on the die
   :header-rows: 1

   * - Rail
     - Limit
     - 160 MHz, run 26
     - 140 MHz, run 26
   * - VDD
     - 3%
     - 0.361%
     - 0.317%
   * - VSS
     - 3%
     - 0.403%
     - 0.353%

Test mode and scan
==================

The tester holds ``test_mode`` high, ``tdm_bclk`` and ``ring_clk`` low, and
clocks every register from the ``clk`` pad at 25 MHz. The reset
synchronizers are bypassed, so ``rst_n`` drives every register's reset. With
``scan_en`` high the three chains shift from ``scan_in[k]`` to
``scan_out[k]``, and with ``scan_en`` low the registers capture. Shift and
capture are both timed at 25 MHz. Each chain's last register reaches its
pad through a gate with ``test_mode``, so ``scan_out`` is 0 in operation.

The tester drives every input between 0 and 10 ns after the ``clk`` edge at
the pads (``rst_n``, ``mute_n``, ``fault_n``, ``scan_en``, ``scan_in``,
``tdm_fsync``, ``tdm_sd`` and ``ring_sdi``) and strobes every output up to
10 ns before the next edge.

The eight SRAM macros are not scanned. The bank data registers load the
macros' outputs, which are unknown until the memories are written, so a
pattern must mask what those registers capture. The scan chain list of the
hand-off views gives every chain's registers in order from its scan input.

Hand-off views
==============

``make views`` builds the views of the closing layout into
``build/views/`` and prints the files that it wrote.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS with seal ring and fill
     - ``pwmc_chip.gds``
     - The layout for the mask shop, the same file that passed DRC and LVS
       in sign-off. Do not fill it again.
   * - LEF abstract
     - ``pwmc_chip.lef``
     - The die's outline and its 72 pad pins by name, for package and
       board tools. Read it with the kit's technology LEF.
   * - Liberty at three corners
     - ``pwmc_chip_CORNER.lib`` for slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C
     - Timing of the pins, such as the arcs from ``clk`` to the PWM pads
       and from ``ring_clk`` to ``ring_sdo``. Each file holds one corner,
       so load only the one that you time. The files are written with the
       160 MHz constraints; their arcs serve both grades, and the
       read-back times them on a board with ``func.sdc``.
   * - Netlist
     - ``pwmc_chip.v`` without fill and tap cells, ``pwmc_chip_fill.v``
       with them
     - Simulation and timing take the first, LVS the second.
   * - SPEF for each corner
     - ``pwmc_chip_CORNER.spef``
     - Parasitics of one extraction, with the capacitance scaled by 1.12 at
       the slow corner (maximum RC), 1.0 at the typical and 0.88 at the fast
       corner (minimum RC).
   * - Constraints of both modes
     - ``func.sdc`` (160 MHz), ``func_140.sdc`` (140 MHz), ``scan.sdc``
     - Operation in each grade and test mode. Leave ``PWMC_TEST_CONTROLS``
       unset, so that the functional constraints time the functional paths
       alone.
   * - Scan chain list
     - ``scan_chains.txt``
     - One line per register: chain, position from the scan input,
       instance.

To time the chip as sign-off does, read the netlist, the Liberty files of
one corner (standard cells, pad cells and both SRAM macros), that corner's
SPEF and the SDC of the mode, then propagate every clock. Note that the
kit's fast SRAM views are characterized at -55 C and stand in for the
fast corner's -40 C.
