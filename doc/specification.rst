=====================================
Chegutu-PWMC design specification
=====================================

Chegutu-PWMC is an eight-channel, naturally sampled PWM controller for
automotive class-D amplifiers. It receives TDM audio from the head unit's
DSP, converts every channel to the time base of a triangle carrier at
1/384 of the core clock, finds where each channel's signal crosses the
carrier, and drives sixteen PWM pads, two for each external full bridge (BD
modulation). The chip is built in IHP SG13G2 as one flat sign-off level, ``pwmc``, with the
top module ``pwmc_chip`` (pad ring and core) and the core module
``pwmc_core``. The core clock ``clk`` runs at 160 MHz or 140 MHz, by speed
grade, on the same layout.

This document is the specification from which the RTL, the reference model
in ``model/`` and the testbench are written. Ports and registers are listed
in the interface description, and the review findings in the design review
record.

Data flow
=========

Data moves from the west edge of the die to the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``tdm_rx``
     - bclk
     - Receives eight 24-bit channels as two lines of four 32-bit slots
       (TDM4) per frame, at 48 to 192 kHz.
   * - ``sample_cdc``
     - bclk to clk
     - Hands each frame's eight samples and the frame event to the core.
   * - ``rate_tracker``
     - clk
     - Timestamps frame events in core cycles, filters the input period and
       gives every output instant its position in the input stream.
   * - ``asrc`` (``asrc_sched``, ``fir_lane`` x LANES, ``bank_xbar``,
       ``hist_bank`` x4, ``coef_bank`` x4)
     - clk
     - 64-tap polyphase filter with 128 phases and linear interpolation
       between adjacent phases, on ``LANES`` lanes (three in this design)
       that share eight SRAM banks.
   * - ``edge_path`` (``cubic_pred``, ``newton_solver``, ``requant``,
       ``edge_gen`` x16)
     - clk
     - Fits a cubic to the last four outputs of each channel, solves its
       crossings with the carrier, requantizes every edge to a clock tick
       and drives the PWM pads.
   * - ``carrier``
     - clk
     - Counts the 384-cycle carrier period.
   * - ``ring_if``
     - ring_clk
     - Register ring interface.
   * - ``reg_file``
     - clk
     - Configuration and status registers, coefficient load port,
       interrupt.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample
     - 24-bit two's complement, full scale 2^23 (Q1.23).
   * - Filter output ``fir_value``
     - 26-bit two's complement on the sample's scale (Q3.23), saturated.
   * - Coefficient
     - 16-bit two's complement, Q2.14. The prototype's peak is about 1.0.
   * - Carrier
     - -2^23 at the trough (count 0), +2^23 at the peak (count 192).

Carrier and output instants
===========================

``carrier_count`` is reset to 0 by the core reset, counts up by one in
every clk cycle and wraps from 383 to 0. All clk units are scheduled on it.
An output instant lies at every trough (count 0, even instants) and every
peak (count 192, odd instants), so each channel has two instants per
carrier period.

The schedule of one instant, in carrier counts from the instant, is:

.. list-table::
   :header-rows: 1

   * - Counts after the instant
     - Step
   * - 0
     - The rate tracker takes the instant's position.
   * - 16 to 191
     - The position is held on ``pos_*``.
   * - 28
     - The filter takes the position.
   * - 96 to 255
     - The lanes compute the instant's eight outputs from count 32 and
       deliver them on ``fir_valid``, ``fir_channel`` and ``fir_value``, at
       most one a cycle. The edge path takes outputs between counts 64 and
       255 as the instant's, so an output outside that window would be
       counted with the wrong instant.
   * - 256 onwards
     - The edge path solves the half-period that ends at the instant before
       this one (see the edge path section).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source port
     - Period
   * - ``clk``
     - ``clk``
     - 6.25 ns (160 MHz) or 7.142 ns (140 MHz) in ``func``, by speed
       grade, 40 ns (25 MHz) in ``scan``
   * - ``bclk``
     - ``tdm_bclk``
     - 40.69 ns (24.576 MHz) at most
   * - ``ring_clk``
     - ``ring_clk``
     - 80 ns (12.5 MHz)

The three clocks are asynchronous to each other. When ``test_mode`` is 1,
the clock muxes ``u_bclk_mux`` and ``u_rclk_mux`` replace bclk and ring_clk
by the ``clk`` pad, so every flop shifts at 25 MHz on one clock. Clock gates
(``pwmc_clock_gate``, built on sg13g2_slgcp_1) take their test enable from
``scan_en``. They stop idle lanes and the solver, and every register group
of eight bits or more that loads under an enable, by that enable, so that
a register that holds its value takes no clock edge.

Speed grades
============

The same layout is signed off at two ``clk`` periods in ``func``. Die,
pinout, outline and function are the same in both grades, and each grade
has its own functional constraints, which differ only in the period. Every
target given in absolute time stays as it is in both grades. Two figures are
counted in core cycles and therefore move with the clock by design: the
carrier frequency and the times of the fault filter.

.. list-table::
   :header-rows: 1

   * - Figure
     - 160 MHz grade
     - 140 MHz grade
   * - ``clk`` period ``T``
     - 6.25 ns
     - 7.142 ns
   * - Carrier, ``clk`` / 384
     - 416.67 kHz
     - 364.583 kHz
   * - Low pulse of ``fault_n`` that never acts (7T less the window)
     - up to 42.75 ns
     - up to 48.99 ns
   * - Margin over the coupled pulses of up to 40 ns
     - 2.75 ns
     - 8.99 ns
   * - Low pulse of ``fault_n`` that always acts (8T plus the window)
     - 51.0 ns or longer
     - 58.14 ns or longer
   * - Fault response, 12 core cycles
     - 75.0 ns
     - 85.7 ns
   * - PWM clock-to-out held by the constraints, ``T`` + 4.858 ns
     - 11.108 ns
     - 12.0 ns
   * - ``irq_n`` from the ``clk`` pad
     - 14.284 ns
     - 14.284 ns

The filter's bounds take the window at its upper bound of 1 ns (see the
fault filter section), so the margins are the least that each grade has.
The PWM outputs keep their output delay of -4.858 ns in both grades, which
holds the clock-to-out 0.892 ns inside the 12 ns target at 160 MHz and
exactly at it at 140 MHz. ``irq_n`` keeps its bound of 14.284 ns, two core
periods only at 140 MHz, because its 4 mA pad alone takes about 8.6 ns into
10 pF at the slow corner.

Resets
======

Each clock domain has its own reset, asserted asynchronously and released
by a two-flop reset synchronizer (``pwmc_reset_sync``). The register file
takes the pad reset through a synchronizer of its own on clk
(``u_pad_rst_sync``), so no soft reset reaches it. In test mode the
synchronizers are bypassed, the soft resets are blocked and ``rst_n``
drives every flop's reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it resets
   * - Pad reset
     - ``rst_n`` low
     - Every flop in every domain, including the register file, the soft
       reset pulse registers and the ring pass-through register.
   * - Core soft reset
     - Register file, fixed-length pulse
     - Every clk flop except the register file and its reset
       synchronizer. See the register file section for what it keeps.
   * - Receiver soft reset
     - Register file, fixed-length pulse
     - Every bclk flop, all of them in ``tdm_rx``, which holds the frame
       and its toggle for the crossing.
   * - Ring break
     - ``ring_sdi`` low for 64 ring clocks
     - The ring interface's frame logic. The pass-through register keeps
       its state.

The core reset is released in the second clk rising edge after its source
rises. ``carrier_count`` is 0 in the first cycle in which ``core_rst_n``
is high.

Fault filter
============

``fault_n`` passes the two-flop synchronizer ``u_fault_sync`` and then the
glitch filter ``u_fault_filter`` (``pwmc_glitch_filter``), both on clk. In
the car the pin is the wired-OR of the eight power stages' fault outputs,
and switching couples low pulses of up to 40 ns onto it. The filter keeps
those pulses away from the pads.

The filter holds a state and counts the consecutive cycles in which the
synchronized pin differs from it. In the eighth such cycle the filtered
fault takes the synchronized value at once, and the state follows from the
next cycle. A cycle in which the two agree clears the count. The filtered
fault therefore rises in the eighth consecutive cycle in which the
synchronized fault is high, and falls in the eighth consecutive cycle in
which it is low.

The filtered fault is the ``fault`` of the edge path and of the register
file. It turns every pad low, holds the pads low until a trough, lets them
follow the period's mode again from a trough, sets the FAULT status bit and,
through it, asserts ``irq_n``. FAULT_REQ in the LIVE register reads the
synchronized pin without the filter.

After a core reset
------------------

Count cycles from cycle 0, the first cycle in which ``core_rst_n`` is high.
The synchronizer reads a fault in cycles 0 and 1, and the filter's state is a
fault. With ``fault_n`` high, the synchronized fault is low from cycle 2 and
the filtered fault falls in cycle 9. The filtered fault therefore reads as a
fault in cycles 0 to 8, and the pads stay low until the end of the first
count 383, for the whole first carrier period. The status events are masked
in the same nine cycles, so a core reset alone never sets FAULT.

The filtered fault falls in cycle 9 only if the synchronizer's first stage
samples the pin high at each rising edge from the one that begins cycle 1 to
the one that begins cycle 8. Otherwise it is still high in cycle 9, and
FAULT is set at the end of cycle 9. This covers three cases:

* ``fault_n`` low through the reset and still low at the edge that begins
  cycle 1. Without the filter FAULT was set in the same case, two cycles
  after the reset.
* ``fault_n`` high through the reset and falling before the edge that begins
  cycle 1, and staying low.
* A low pulse of any length that the first stage samples in cycles 1 to 8.
  Such a pulse merges with the filter's reset state, and the filtered fault
  falls only in the eighth clear cycle after it.

The last case is the only exception to the rule for short pulses below: a
short pulse in the first nine cycles after a core reset sets FAULT and
asserts ``irq_n``. The pads are low for the whole first carrier period in any
case.

At the pins
-----------

From cycle 9 after a core reset on, a low pulse of ``fault_n`` is sampled by
the first synchronizer stage at
``n`` consecutive clk edges, and the synchronized fault is then high for
``n`` consecutive cycles. The filter acts when ``n`` is 8 or more. An edge
can take part only if it falls inside the pulse widened by the first
stage's setup and hold window and by the difference between the input
pad's rise and fall delays, together well under 1 ns. Edges come once every
clk period ``T``, so:

.. list-table::
   :header-rows: 1

   * - Low pulse at the pin
     - At 160 MHz
     - At 140 MHz
     - Edges that sample it low
     - Pads, FAULT and ``irq_n``
   * - 6 periods or shorter
     - 37.5 ns
     - 42.9 ns
     - 6 or 7 at most
     - Never change
   * - 7 periods
     - 43.75 ns
     - 50.0 ns
     - 7, or 8 when a clk edge falls inside both windows
     - Changed only in that case
   * - 8 periods
     - 50.0 ns
     - 57.1 ns
     - 8 or 9, or 7 when a clk edge falls inside one window
     - Changed unless only 7 edges sample it
   * - 9 periods or longer
     - 56.25 ns
     - 64.3 ns
     - 8 or more
     - Always changed

In general a pulse up to 7T less the window never acts and a pulse of 8T
plus the window always acts. The speed grades section gives both bounds of
each grade in ns. Note that at 160 MHz a coupled pulse of 40 ns is longer
than 6 periods, so only the bound of 7T less the window keeps it out.

For a pulse that acts, let ``E1`` be the first clk edge that samples the
low. The filtered fault rises in the cycle after ``E9``, the sixteen pad
registers take it at ``E10``, and the pads are low the clock-to-out after
that. ``E1`` comes at most one period plus ``d`` after the falling edge,
where ``d`` is the pin's delay to the first stage, plus its setup time,
less the clock insertion delay at that stage. Every pad is therefore low
within ``10 T + d + t_co`` of the falling edge at the pin, where ``t_co`` is
the PWM clock-to-out from the clk pad. This meets the 12 cycles asked for
when ``d + t_co`` is at most ``2 T``, 12.5 ns at 160 MHz and 14.28 ns at
140 MHz. The port budgets alone do not promise that: they allow ``d`` up to
one period less the insertion delay and ``t_co`` up to ``T`` + 4.858 ns. The
layout of release 3.1 meets it in both grades at the slow corner with ``d``
of 2.79 ns (5.03 ns from the pin to the first stage with its setup time,
less 2.24 ns of clock insertion) and ``t_co`` of 8.10 ns, 10.89 ns together,
so every pad is low within 73.4 ns (11.74 periods) of the falling edge at
160 MHz, against 75.0 ns, and within 82.3 ns (11.52 periods) at 140 MHz,
against 85.7 ns (``make fault-response`` on that layout's slow-corner
parasitics, run 26). ``make fault-response`` reports the bound at the period of each grade's
constraints, and stops on constraints whose clk period it cannot read
exactly. The FAULT bit is set at ``E10`` as well. ``irq_n`` is a register
one cycle behind STATUS, so it goes low at ``E11``, its clock-to-out later.

A release is filtered the same way. The filtered fault falls in the eighth
consecutive cycle in which the synchronized pin is high, and the pads follow
the period's mode from count 0 after the next count 383 at which the filtered
fault is low. A high pulse of the pin during a fault is ignored by the same
rule as a low pulse in operation.

Crossings between domains
=========================

Every transfer between domains is a held word and a toggle. The sender
flips the toggle once the word is stable and keeps the word until the next
flip. The receiver synchronizes the toggle and the sender's reset, and
takes a word when the synchronized toggle differs from its reference.
These rules make a reset of either side alone safe:

* The synchronized toggle passes through two more receiver flops than the
  synchronized copy of the sender's reset, so a toggle change that the
  sender's reset causes always arrives while the reset copy is asserted.
* The receiver ignores the toggle while the reset copy is asserted.
* When the receiver leaves its own reset, or the reset copy is released,
  it loads its reference from the synchronized toggle, so only a fresh
  toggle counts as a transfer.

RTL freeze
==========

The RTL is frozen at commit 942f691. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed with it, from the
synthesis of the frozen RTL at 52% utilization (the physical design section
gives the derivation).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 1,606.08 x 1,606.50 um
   * - Die
     - 2,326.08 x 2,332.26 um
   * - ``die_area_um2``
     - 5,425,023, at most 5,425,100 by the locked limits
   * - ``core_area_um2``
     - 2,580,168

.. include:: units/frontend.rst

.. include:: units/asrc.rst

.. include:: units/edge_path.rst

.. include:: units/control.rst

.. include:: units/physical.rst
