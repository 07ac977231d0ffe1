Chip testbench of release 1.1, and the control unit testbench

The chip testbench reads its cases from build/eco/src/tests/cases/, the
patched copy that make eco-source builds, and runs from the project root as
before. A directed check of a new kind, irq (7), holds irq_n at the level
that its argument gives through a window. The fault run uses it for its
interrupt windows. check_checks.py writes its spoiled cases under the same
folder and spoils seven more expectations, in the fault run. The test plan
in tb/README.rst gets the fault run, the interrupt check, and the figures,
speed and mutant results of release 1.1.

The control unit's testbench broke on the patched register file. Its new
input fault_live stayed unconnected there, so every LIVE read returned z
in FAULT_REQ and four of the eleven tests failed. control_node.sv and
tb_control.sv now drive fault_live from an input of its own (program input
8), the unit's register model reads FAULT_REQ from it, and the status test
reads LIVE and STATUS with fault_req and fault_live apart: FAULT_REQ
follows fault_live, and only fault_req sets FAULT.

The unit scripts of the patched copy find the RTL beside themselves, in
build/eco/src/rtl, but take the simulator from tools/tools.mk of their own
root, which the copy does not hold. Run them from the project root with
PWMC_SIM set to the Makefile's SIMULATOR, as python3
build/eco/src/tests/unit/NAME/run.py. The frontend, asrc and edge path unit
testbenches pass on the patched copy unchanged.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 00:14:21.724230437 +0000
+++ b/tb/README.rst	2026-12-22 01:23:03.039438996 +0000
@@ -4,8 +4,10 @@
 
 The testbench ``pwmc_tb`` drives every input pin of ``pwmc_chip`` and checks
 every output pin against the bit-exact chip model. It holds no scenario of
-its own. Each run reads one case file, ``tests/cases/NAME.hex``, that the
-case generator writes from the chip model: clock phases, reset and pin
+its own. Each run reads one case file, ``build/eco/src/tests/cases/NAME.hex``
+in the patched copy of release 1.1 that ``make eco-source`` builds, and the
+bench runs from the project root. The case generator writes each case from
+the chip model: clock phases, reset and pin
 events, the TDM bit stream, the ring bit stream, the expected pads and
 ``irq_n`` in every core cycle, the expected ``ring_sdo`` in every ring clock,
 and the windows of the directed checks and latency fits. You pick a run with ``+test=NAME``.
@@ -79,6 +81,8 @@
    * - Still
      - A leg whose signal lies beyond the carrier for whole halves makes no
        edge at all in the window.
+   * - Interrupt
+     - ``irq_n`` holds the level that the window gives.
    * - Steady state
      - Counts the pad edges that match the model in each carrier period and
        prints the fewest as ``FIGURE edges_per_carrier``. Fewer than 32
@@ -99,7 +103,7 @@
 
 Every run starts with a pad reset. The cycle budget of a run is its length
 plus a margin, and a watchdog ends the run with ``BENCH FAIL`` when the
-budget is spent. The budgets add up to 4.14 million cycles, which is 30 s at
+budget is spent. The budgets add up to 5.29 million cycles, which is 27 s at
 the measured speed.
 
 .. list-table::
@@ -176,6 +180,33 @@
      - R6, case 4, the clarified read hand-off and resync rules
      - 100,033
      - 140,000
+   * - ``fault``
+     - 192 kHz from the start, with the interrupt on fault. ``fault_n`` is
+       low through the power-up reset and rises in core cycle 1, so STATUS
+       reads FAULT. While the table loads, low pulses of 1 to 7 periods
+       (and 1.5, 5.5, 6.5 and 7.5) at 8 phases against clk, none of which
+       may leave the mute pattern, set FAULT or pull ``irq_n`` low, and a
+       LIVE read in a 5-period pulse that shows FAULT_REQ without FAULT.
+       Then 26 pulses of 7.5 to 64 periods that the filter takes, each with
+       every pad low from the tenth clk edge that samples the low until the
+       trough after the filtered release, ``irq_n`` low from the edge after
+       that until FAULT is cleared, and the mute pattern again from that
+       trough. A fault with high pulses of 1 to 7.5 periods in it, a LIVE
+       read in one (FAULT_REQ low, pads low) and a clear of FAULT in
+       another, which FAULT survives. Releases whose filtered fault falls
+       at counts 382, 383 and 0, two of them after faults of 9 periods, and
+       a LIVE read between the pin's release and the filter's. Under audio,
+       bursts of low pulses of up to 7 periods with gaps of one or more clk
+       edges (trains of 6, 6.5 and 7 periods, then 150 random ones) that
+       must leave the audio untouched, and a fault of 10 periods after
+       which the audio plays again from a trough. Last, five core soft
+       resets and two pad resets with ``fault_n`` high, low through them,
+       rising in core cycle 0 or 1, falling in core cycle 1 or low for two
+       periods after them, each with STATUS read, which shows FAULT exactly
+       as the fault filter section of the specification says.
+     - The fault filter (release 1.1), R11
+     - 1,073,990
+     - 1,150,000
 
 All pad edges, ``irq_n`` levels, ``ring_sdo`` bits and directed windows of
 these runs agree with the chip model on the RTL.
@@ -202,13 +233,18 @@
 Running the bench
 =================
 
-You regenerate the cases with ``python3 model/gen_cases.py [RUN ...]``
-(about two minutes for all four, most of it the ``latency`` run). The script
-is deterministic, and the first line of each case file names it. The
-coefficient files in ``tests/cases`` come from ``model/coefficients.py``.
-
-``python3 tb/run_bench.py`` builds the bench with Verilator and the kit's
-cell and memory models, runs every run of ``design.json`` four at a time and
+You regenerate the cases of release 1.1 with ``python3
+build/eco/src/model/gen_cases.py [RUN ...]`` (about two and a half minutes for all five,
+most of it the ``latency`` run). The script is deterministic, and the first
+line of each case file names it. The coefficient files in ``tests/cases``
+come from ``model/coefficients.py``. Besides the cases, the ``fault`` run
+holds the chip model to the windows that it writes from the fault filter
+section of the specification and to the register values that its reads
+expect, and the script stops with the cycle where the model misses one.
+
+``python3 tb/run_bench.py --design eco/design.json``, the script of release
+1.0 run from the project root, builds the bench with Verilator and the kit's
+cell and memory models, runs every run of the design's JSON four at a time and
 prints each run's verdict, figures, processor time and speed. ``--only
 NAME`` picks runs, and ``--no-build`` reuses the last build. The pad cells
 get simple views there, because the kit's pad models declare the pad pin
@@ -216,23 +252,28 @@
 simulator (``PWMC_SIM``). Every run also passes there, the ``workload`` run
 from power-up with unwritten memories and no unknown pad.
 
-``python3 tb/check_checks.py`` spoils one expectation at a time in a copy of
-the cases (a pad, a ``ring_sdo`` bit before and in test mode, an ``irq_n``
-level, the spread limit, a mute, rail, still or fault window) and expects
-the bench to fail on each. All eleven spoiled cases fail.
+``python3 build/eco/src/tb/check_checks.py --bench BENCH`` spoils one
+expectation at a time in a copy of the cases (a pad, a ``ring_sdo`` bit before
+and in test mode, an ``irq_n`` level, the spread limit, a mute, rail, still or
+fault window, and in the ``fault`` run a fault window that starts at the ninth
+edge or ends a cycle after the trough, a mute window that starts a cycle
+early, and an interrupt window that starts a cycle early or ends a cycle
+late) and expects the bench to fail on each. All eighteen spoiled cases fail.
 
 Speed
 =====
 
-Verilator 5.046 runs the RTL with this bench at 130,000 to 160,000 core
-cycles a second on one core (141,000 over all runs in ``run_bench.py``). A
+Verilator 5.046 runs the RTL with this bench at 160,000 to 250,000 core
+cycles a second on one core. A
 clock on its own costs about 0.65 us a cycle under Verilator's timing, so the
 bench checks the pads only in cycles in which a pad, ``irq_n`` or an
 expectation changes. One
 table load over the ring takes 87,696 ring clocks, 982,313 core cycles or
-about 7 s, so only the two audio runs load the whole table. The sign-off
-bench check measured 24.8 s of processor time for the four runs, 3.85
-million cycles.
+about 5 s, so only the two audio runs and the ``fault`` run load the whole
+table. The ``fault`` run tests the filter at the pins while its table loads,
+between the table's frames. The sign-off bench check measured 25 to 33 s of
+processor time for the five runs, 4.93 million cycles, on a machine shared
+with other work, where the four runs of release 1.0 took 20 to 22 s.
 
 Mutants that no test at the pins can catch
 ==========================================
@@ -240,7 +281,9 @@
 Sign-off draws its mutants from the RTL text, and these survive every run
 because they change no output under any input that the pins can apply. The
 runs catch every other mutant of the draw. Five of the thirty mutants over
-all modules are of this kind, so that draw stays one short of its bar.
+all modules are of this kind, so that draw stays one short of its bar. In
+release 1.1 one mutant of the draw lies in the fault filter (its state
+inverted), and the runs catch it. The survivors are those of release 1.0.
 
 .. list-table:: Mutant check of the last sign-off run
    :header-rows: 1
@@ -264,7 +307,7 @@
    * - Place
      - Change
      - Why no output changes
-   * - ``reg_file.sv:402``
+   * - ``reg_file.sv:403``
      - ``rsp_rdata[2]`` inverted on the way into FETCH
      - FETCH always ends with ``rsp_rdata`` loaded whole (the coefficient
        or 0) before ``rsp_toggle`` flips, and the ring interface reads
@@ -310,6 +353,11 @@
   override parameters, so the schedule at LANES = 4 is left to the filter's
   unit testbench.
 * R7. Pad timing is checked by the timing sign-off, not by simulation.
+* Pulses of ``fault_n`` that a clk edge meets inside the first
+  synchronizer flop's sampling window. The bench drives the pin clear of
+  every clk edge, so a low pulse of 7 periods never acts there and one of 8
+  periods always does, and the pin's delay to that flop is left to the
+  timing sign-off.
 * Three controllers in one ring. The chip stands once in the bench, so hop
   counts stand for the other controllers.
 * An access in the first clk cycle after a core soft reset, a late reply
diff -ruN a/tb/check_checks.py b/tb/check_checks.py
--- a/tb/check_checks.py	2026-12-22 00:14:21.724325862 +0000
+++ b/tb/check_checks.py	2026-12-22 00:30:25.429888392 +0000
@@ -9,10 +9,11 @@
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
+BENCH_CASES = Path("build/eco/src/tests/cases")
 
 SECTION = {"config": 1, "pins": 2, "sdo": 6, "pads": 7, "checks": 8}
 PIN_TEST_MODE = 4
-CHECK_KINDS = {"steady": 2, "rail": 3, "mute": 4, "fault": 5, "still": 6}
+CHECK_KINDS = {"steady": 2, "rail": 3, "mute": 4, "fault": 5, "still": 6, "irq": 7}
 IRQ_N = 1 << 16
 
 
@@ -101,6 +102,25 @@
     return spoil
 
 
+def shift_check(kind, number, start_shift, end_shift, expected, argument=None):
+    """Move the start or end of one window of a kind, counted in file order."""
+    def spoil(words, sections):
+        base, size = sections[SECTION["checks"]]
+        seen = 0
+        for index in range(base, base + size, 2):
+            if words[index] >> 56 != CHECK_KINDS[kind]:
+                continue
+            if argument is not None and (words[index] >> 40) & 0xFFFF != argument:
+                continue
+            if seen == number:
+                words[index] += start_shift
+                words[index + 1] += end_shift
+                return expected
+            seen += 1
+        raise ValueError(f"no {kind} check number {number}")
+    return spoil
+
+
 def widen_rail(words, sections):
     """Hold channel 4's legs to the rail check, though they switch."""
     base, size = sections[SECTION["checks"]]
@@ -133,6 +153,13 @@
     ("latency", "rail on a switching leg", widen_rail),
     ("latency", "still on a switching leg", widen_still),
     ("latency", "fault window over audio", move_check("fault", 3 * 384)),
+    ("fault", "pads", spoil_pads),
+    ("fault", "irq_n", spoil_irq),
+    ("fault", "fault window from the ninth edge", shift_check("fault", 5, -1, 0, "under fault")),
+    ("fault", "fault window past the trough", shift_check("fault", 5, 0, 1, "under fault")),
+    ("fault", "mute window into a fault", shift_check("mute", 5, -1, 0, "the mute pattern")),
+    ("fault", "irq_n low a cycle early", shift_check("irq", 5, -1, 0, "irq_n is", argument=0)),
+    ("fault", "irq_n high a cycle late", shift_check("irq", 5, 0, 1, "irq_n is", argument=0)),
 ]
 
 
@@ -149,7 +176,7 @@
         if args.only and run not in args.only:
             continue
         root = args.out / f"{run}.{what.replace(' ', '_')}"
-        cases = root / "tests" / "cases"
+        cases = root / BENCH_CASES
         if root.exists():
             shutil.rmtree(root)
         cases.mkdir(parents=True)
diff -ruN a/tb/pwmc_tb.sv b/tb/pwmc_tb.sv
--- a/tb/pwmc_tb.sv	2026-12-22 00:14:21.724382017 +0000
+++ b/tb/pwmc_tb.sv	2026-12-22 00:22:52.454245834 +0000
@@ -81,6 +81,7 @@
   localparam int CHECK_MUTE = 4;
   localparam int CHECK_FAULT = 5;
   localparam int CHECK_STILL = 6;
+  localparam int CHECK_IRQ = 7;
 
   localparam int CARRIER = 384;
   localparam int HALF = 192;
@@ -198,7 +199,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
       period_ns = 7.142;
     end
-    case_path = {"tests/cases/", test_name, ".hex"};
+    case_path = {"build/eco/src/tests/cases/", test_name, ".hex"};
     case_words[0] = 64'd0;
     $readmemh(case_path, case_words);
     if (case_words[0] !== CASE_MAGIC) begin
@@ -577,6 +578,12 @@
           end
         end
       end
+      CHECK_IRQ: begin
+        if (irq_n !== check_argument[index][0]) begin
+          fail($sformatf("cycle %0d: irq_n is %b, it must be %b from cycle %0d to %0d", cycle, irq_n,
+                         check_argument[index][0], check_start[index], check_end[index]));
+        end
+      end
       default: begin
         fail($sformatf("unknown check kind %0d", check_kind[index]));
       end
diff -ruN a/tests/unit/control/control_node.sv b/tests/unit/control/control_node.sv
--- a/tests/unit/control/control_node.sv	2026-12-22 00:14:21.726685910 +0000
+++ b/tests/unit/control/control_node.sv	2026-12-22 00:20:45.379560895 +0000
@@ -15,6 +15,7 @@
   input  logic [7:0]  clamp_status,
   input  logic        mute_req,
   input  logic        fault_req,
+  input  logic        fault_live,
   output logic        core_rst_n,
   output logic        ring_rst_n,
   output logic        core_soft_reset,
@@ -117,6 +118,7 @@
     .clamp_status    (clamp_status),
     .mute_req        (mute_req),
     .fault_req       (fault_req),
+    .fault_live      (fault_live),
     .irq_n           (irq_n)
   );
 
diff -ruN a/tests/unit/control/run.py b/tests/unit/control/run.py
--- a/tests/unit/control/run.py	2026-12-22 00:14:21.726729400 +0000
+++ b/tests/unit/control/run.py	2026-12-22 00:20:45.381291548 +0000
@@ -46,7 +46,7 @@
 OP_CHECK_IRQ = 0x11
 
 INPUTS = {"locked": 0, "history_ready": 1, "period_status": 2, "edge_live": 3,
-          "clamp_status": 4, "mute_req": 5, "fault_req": 6, "port_stall": 7}
+          "clamp_status": 4, "mute_req": 5, "fault_req": 6, "port_stall": 7, "fault_live": 8}
 
 # Field of the reply status in a one-word read frame
 STATUS_FIELD_ONE_WORD = 2 + ring.TURNAROUND_FIELDS + 1
@@ -127,7 +127,7 @@
             return self.irq_enable, 0
         if address == ring.LIVE:
             bits = [self.inputs["locked"], self.inputs["history_ready"], self.inputs["edge_live"],
-                    self.inputs["mute_req"], self.inputs["fault_req"], int(self.core_in_reset)]
+                    self.inputs["mute_req"], self.inputs["fault_live"], int(self.core_in_reset)]
             return sum(bit << i for i, bit in enumerate(bits)), 0
         if address == ring.PERIOD:
             return self.inputs["period_status"], 0
@@ -345,10 +345,19 @@
     program.idle(10)
     program.write(node, ring.STATUS, [ring.FAULT])
     program.read(node, ring.STATUS, 1)
+    program.read(node, ring.LIVE, 1)
     program.set_input(node, "fault_req", 0)
     program.write(node, ring.STATUS, [ring.FAULT])
     program.read(node, ring.STATUS, 1)
 
+    # FAULT_REQ reads the unfiltered pin, which sets no STATUS bit
+    program.set_input(node, "fault_live", 1)
+    program.idle(10)
+    program.read(node, ring.LIVE, 1)
+    program.read(node, ring.STATUS, 1)
+    program.set_input(node, "fault_live", 0)
+    program.read(node, ring.LIVE, 1)
+
     # Clamp bits per channel
     program.set_input(node, "clamp_status", 0x05)
     program.idle(4)
diff -ruN a/tests/unit/control/tb_control.sv b/tests/unit/control/tb_control.sv
--- a/tests/unit/control/tb_control.sv	2026-12-22 00:14:21.726789444 +0000
+++ b/tests/unit/control/tb_control.sv	2026-12-22 00:20:45.380554831 +0000
@@ -48,6 +48,7 @@
   logic [NODES-1:0]  edge_live = '0;
   logic [NODES-1:0]  mute_req = '0;
   logic [NODES-1:0]  fault_req = '0;
+  logic [NODES-1:0]  fault_live = '0;
   logic [15:0]       period_status [NODES];
   logic [7:0]        clamp_status [NODES];
 
@@ -77,7 +78,7 @@
     .port_stall (port_stall[0]), .ring_sdi (link[0]), .ring_sdo (link[1]),
     .locked (locked[0]), .history_ready (history_ready[0]), .period_status (period_status[0]),
     .edge_live (edge_live[0]), .clamp_status (clamp_status[0]), .mute_req (mute_req[0]),
-    .fault_req (fault_req[0]), .core_rst_n (core_rst_n[0]), .ring_rst_n (ring_rst_n[0]),
+    .fault_req (fault_req[0]), .fault_live (fault_live[0]), .core_rst_n (core_rst_n[0]), .ring_rst_n (ring_rst_n[0]),
     .core_soft_reset (core_soft_reset[0]), .rx_soft_reset (rx_soft_reset[0]),
     .cfg_mute (cfg_mute[0]), .table_loaded (table_loaded[0]), .irq_n (irq_n[0]),
     .req_toggle (req_toggle[0]), .coef_wr_valid (coef_wr_valid[0])
@@ -88,7 +89,7 @@
     .port_stall (port_stall[1]), .ring_sdi (link[1]), .ring_sdo (link[2]),
     .locked (locked[1]), .history_ready (history_ready[1]), .period_status (period_status[1]),
     .edge_live (edge_live[1]), .clamp_status (clamp_status[1]), .mute_req (mute_req[1]),
-    .fault_req (fault_req[1]), .core_rst_n (core_rst_n[1]), .ring_rst_n (ring_rst_n[1]),
+    .fault_req (fault_req[1]), .fault_live (fault_live[1]), .core_rst_n (core_rst_n[1]), .ring_rst_n (ring_rst_n[1]),
     .core_soft_reset (core_soft_reset[1]), .rx_soft_reset (rx_soft_reset[1]),
     .cfg_mute (cfg_mute[1]), .table_loaded (table_loaded[1]), .irq_n (irq_n[1]),
     .req_toggle (req_toggle[1]), .coef_wr_valid (coef_wr_valid[1])
@@ -99,7 +100,7 @@
     .port_stall (port_stall[2]), .ring_sdi (link[2]), .ring_sdo (link[3]),
     .locked (locked[2]), .history_ready (history_ready[2]), .period_status (period_status[2]),
     .edge_live (edge_live[2]), .clamp_status (clamp_status[2]), .mute_req (mute_req[2]),
-    .fault_req (fault_req[2]), .core_rst_n (core_rst_n[2]), .ring_rst_n (ring_rst_n[2]),
+    .fault_req (fault_req[2]), .fault_live (fault_live[2]), .core_rst_n (core_rst_n[2]), .ring_rst_n (ring_rst_n[2]),
     .core_soft_reset (core_soft_reset[2]), .rx_soft_reset (rx_soft_reset[2]),
     .cfg_mute (cfg_mute[2]), .table_loaded (table_loaded[2]), .irq_n (irq_n[2]),
     .req_toggle (req_toggle[2]), .coef_wr_valid (coef_wr_valid[2])
@@ -507,6 +508,7 @@
             4'd4: clamp_status[node] = argument[7:0];
             4'd5: mute_req[node] = argument[0];
             4'd6: fault_req[node] = argument[0];
+            4'd8: fault_live[node] = argument[0];
             default: port_stall[node] = argument[0];
           endcase
         end
