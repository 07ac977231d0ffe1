=====================================
Chegutu-PWMC design specification
=====================================

Chegutu-PWMC is an eight-channel, naturally sampled PWM controller for
automotive class-D amplifiers. It receives TDM audio from the head unit's
DSP, converts every channel to the time base of a 364.583 kHz triangle
carrier, finds where each channel's signal crosses the carrier, and drives
sixteen PWM pads, two for each external full bridge (BD modulation). The
chip is built in IHP SG13G2 as one flat sign-off level, ``pwmc``, with the
top module ``pwmc_chip`` (pad ring and core) and the core module
``pwmc_core``. The core clock ``clk`` runs at 140 MHz.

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
peak (count 192, odd instants), so each channel has 768 instants per
millisecond, twice the carrier rate.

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
     - 7.142 ns (140 MHz) in ``func``, 40 ns (25 MHz) in ``scan``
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
``scan_en``.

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
