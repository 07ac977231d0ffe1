Fault filter in the specification and interface description

Describes the filter, its reset behaviour and its bounds at the pins, and
brings the register, edge path, interface and integration sections to it.

diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst	2026-12-22 00:04:22.443515678 +0000
+++ b/doc/integration.rst	2026-12-22 00:05:19.177061871 +0000
@@ -119,7 +119,10 @@
 bounded to one core period (7.142 ns) from its pad to the first flop of its
 synchronizer, and no hold applies. ``mute_n`` and ``fault_n`` pass two-flop
 synchronizers on ``clk``, which read as asserted while the core is in
-reset.
+reset. ``fault_n`` then passes a glitch filter that ignores low pulses of
+6 clk periods (42.9 ns) or shorter and acts on every pulse of 9 periods
+(64.3 ns) or longer. The fault filter section of the specification gives
+the exact bounds.
 
 .. list-table::
    :header-rows: 1
@@ -135,7 +138,7 @@
      - Audio from the next carrier trough, once both halves of the period
        are ready
    * - ``fault_n``
-     - Every PWM pad low at once, behind the synchronizer's two cycles
+     - Every PWM pad low once the filter has seen eight cycles of it
      - Pads follow the period's mode from the next carrier trough
 
 ``test_mode`` and ``scan_en`` must be held low in operation. The functional
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-22 00:04:22.443573332 +0000
+++ b/doc/interface.rst	2026-12-22 00:05:19.175820138 +0000
@@ -85,7 +85,8 @@
      - In
      - sg13g2_IOPadIn
      - Asynchronous
-     - Power stage fault, active low
+     - Power stage fault, active low. Low pulses of 6 clk periods or shorter
+       are ignored.
    * - ``irq_n``
      - North 12
      - Out
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-22 00:04:22.443948375 +0000
+++ b/doc/specification.rst	2026-12-22 01:24:23.419875107 +0000
@@ -172,6 +172,117 @@
 rises. ``carrier_count`` is 0 in the first cycle in which ``core_rst_n``
 is high.
 
+Fault filter
+============
+
+``fault_n`` passes the two-flop synchronizer ``u_fault_sync`` and then the
+glitch filter ``u_fault_filter`` (``pwmc_glitch_filter``), both on clk. In
+the car the pin is the wired-OR of the eight power stages' fault outputs,
+and switching couples low pulses of up to 40 ns onto it. The filter keeps
+those pulses away from the pads.
+
+The filter holds a state and counts the consecutive cycles in which the
+synchronized pin differs from it. In the eighth such cycle the filtered
+fault takes the synchronized value at once, and the state follows from the
+next cycle. A cycle in which the two agree clears the count. The filtered
+fault therefore rises in the eighth consecutive cycle in which the
+synchronized fault is high, and falls in the eighth consecutive cycle in
+which it is low.
+
+The filtered fault is the ``fault`` of the edge path and of the register
+file. It turns every pad low, holds the pads low until a trough, lets them
+follow the period's mode again from a trough, sets the FAULT status bit and,
+through it, asserts ``irq_n``. FAULT_REQ in the LIVE register reads the
+synchronized pin without the filter.
+
+After a core reset
+------------------
+
+Count cycles from cycle 0, the first cycle in which ``core_rst_n`` is high.
+The synchronizer reads a fault in cycles 0 and 1, and the filter's state is a
+fault. With ``fault_n`` high, the synchronized fault is low from cycle 2 and
+the filtered fault falls in cycle 9. The filtered fault therefore reads as a
+fault in cycles 0 to 8, and the pads stay low until the end of the first
+count 383, for the whole first carrier period. The status events are masked
+in the same nine cycles, so a core reset alone never sets FAULT.
+
+The filtered fault falls in cycle 9 only if the synchronizer's first stage
+samples the pin high at each rising edge from the one that begins cycle 1 to
+the one that begins cycle 8. Otherwise it is still high in cycle 9, and
+FAULT is set at the end of cycle 9. This covers three cases:
+
+* ``fault_n`` low through the reset and still low at the edge that begins
+  cycle 1. Without the filter FAULT was set in the same case, two cycles
+  after the reset.
+* ``fault_n`` high through the reset and falling before the edge that begins
+  cycle 1, and staying low.
+* A low pulse of any length that the first stage samples in cycles 1 to 8.
+  Such a pulse merges with the filter's reset state, and the filtered fault
+  falls only in the eighth clear cycle after it.
+
+The last case is the only exception to the rule for short pulses below: a
+short pulse in the first nine cycles after a core reset sets FAULT and
+asserts ``irq_n``. The pads are low for the whole first carrier period in any
+case.
+
+At the pins
+-----------
+
+From cycle 9 after a core reset on, a low pulse of ``fault_n`` is sampled by
+the first synchronizer stage at
+``n`` consecutive clk edges, and the synchronized fault is then high for
+``n`` consecutive cycles. The filter acts when ``n`` is 8 or more. An edge
+can take part only if it falls inside the pulse widened by the first
+stage's setup and hold window and by the difference between the input
+pad's rise and fall delays, together well under 1 ns. Edges come once every
+period ``T`` of 7.142 ns, so:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Low pulse at the pin
+     - Edges that sample it low
+     - Pads, FAULT and ``irq_n``
+   * - 6 periods (42.9 ns) or shorter
+     - 6 or 7 at most
+     - Never change
+   * - 7 periods (50.0 ns)
+     - 7, or 8 when a clk edge falls inside both windows
+     - Changed only in that case
+   * - 8 periods (57.1 ns)
+     - 8 or 9, or 7 when a clk edge falls inside one window
+     - Changed unless only 7 edges sample it
+   * - 9 periods (64.3 ns) or longer
+     - 8 or more
+     - Always changed
+
+In general a pulse up to 7T less the window never acts and a pulse of 8T
+plus the window always acts.
+
+For a pulse that acts, let ``E1`` be the first clk edge that samples the
+low. The filtered fault rises in the cycle after ``E9``, the sixteen pad
+registers take it at ``E10``, and the pads are low the clock-to-out after
+that. ``E1`` comes at most one period plus ``d`` after the falling edge,
+where ``d`` is the pin's delay to the first stage, plus its setup time,
+less the clock insertion delay at that stage. Every pad is therefore low
+within ``10 T + d + t_co`` of the falling edge at the pin, where ``t_co`` is
+the PWM clock-to-out from the clk pad. This meets the 12 cycles (85.7 ns)
+asked for when ``d + t_co`` is at most ``2 T``, 14.28 ns. The port budgets
+alone do not promise that: they allow ``d`` up to 7.142 ns less the insertion
+delay and ``t_co`` up to 12 ns. The layout of release 1.1 meets it at
+the slow corner with ``d`` of 2.84 ns (4.88 ns from the pin to the first
+stage with its setup time, less 2.04 ns of clock insertion) and ``t_co`` of
+7.66 ns, 10.50 ns together, so every pad is low within 81.9 ns (11.5
+periods) of the falling edge. The FAULT bit is set at ``E10`` as well. ``irq_n``
+is a register one cycle behind STATUS, so it goes low at ``E11``, its
+clock-to-out later.
+
+A release is filtered the same way. The filtered fault falls in the eighth
+consecutive cycle in which the synchronized pin is high, and the pads follow
+the period's mode from count 0 after the next count 383 at which the filtered
+fault is low. A high pulse of the pin during a fault is ignored by the same
+rule as a low pulse in operation.
+
 Crossings between domains
 =========================
 
diff -ruN a/doc/units/edge_path.rst b/doc/units/edge_path.rst
--- a/doc/units/edge_path.rst	2026-12-22 00:04:22.444213872 +0000
+++ b/doc/units/edge_path.rst	2026-12-22 00:05:19.175520066 +0000
@@ -44,7 +44,7 @@
    * - ``fault``
      - in
      - 1
-     - Synchronized ``fault_n`` pad, high for a fault.
+     - Synchronized and filtered ``fault_n`` pad, high for a fault.
    * - ``scan_en``
      - in
      - 1
@@ -411,7 +411,7 @@
 low, and they stay low until the end of the first count 383 after the reset at
 which ``fault`` is low. The pads then carry the mute pattern, because the rate
 tracker leaves reset unlocked and ``audio_run`` is low. In ``pwmc_core`` the
-fault synchronizer also reads high for its first two cycles, so the pads are low
+fault filter also reads high for its first nine cycles, so the pads are low
 for the whole first carrier period after a core reset.
 
 Verification
diff -ruN a/doc/units/registers.rst b/doc/units/registers.rst
--- a/doc/units/registers.rst	2026-12-22 00:04:22.444401617 +0000
+++ b/doc/units/registers.rst	2026-12-22 00:05:19.174726065 +0000
@@ -112,7 +112,8 @@
 A bit is set by its event and stays set until you write 1 to it. An event in
 the same cycle as the clear wins, so a bit whose condition still holds is set
 again at once. LOCK_LOST, FAULT and CLAMP are not set while the core is in
-reset or in the two cycles after it, while the input synchronizers refill.
+reset or in the nine cycles after it, while the fault synchronizer refills
+and the fault filter settles.
 
 .. list-table::
    :header-rows: 1
@@ -125,7 +126,9 @@
      - the rate tracker leaves lock. A core reset does not set it.
    * - 1
      - FAULT
-     - ``fault_n`` is low.
+     - the filtered fault is high, as the fault filter section of the
+       specification defines it. Low pulses of ``fault_n`` of 6 clk periods
+       or shorter never set it.
    * - 2
      - RING_ERROR
      - a frame for this controller failed its check field, broke off, or
@@ -168,7 +171,8 @@
      - The ``mute_n`` pin is low.
    * - 4
      - FAULT_REQ
-     - The ``fault_n`` pin is low.
+     - The ``fault_n`` pin is low, as its synchronizer reads it, without the
+       fault filter.
    * - 5
      - CORE_RESET
      - The core is in reset.
