# The 140 MHz grade, on the layout of the 160 MHz grade (signoff/pwmc.toml)
include = "signoff/pwmc.limits.toml"
design = "design_140.json"
patience = 3

[vars]
layout = "build/flow/final"
netlist = "build/synth/pwmc_chip.v"

[files]
synth = "$netlist"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# As in release 2.0: at least 15% less than release 1.2's 71.47 mW (run 19) on
# the same workload at the typical corner
[[goal]]
figure = "power_mw"
max = 60.75

# Pad cells, in every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, ports and scan
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "irq_n"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[timing.macro_pin]]
name = ["u_pad_pwm_a0/pad", "u_pad_pwm_a1/pad", "u_pad_pwm_a2/pad", "u_pad_pwm_a3/pad", "u_pad_pwm_a4/pad", "u_pad_pwm_a5/pad", "u_pad_pwm_a6/pad", "u_pad_pwm_a7/pad", "u_pad_pwm_b0/pad", "u_pad_pwm_b1/pad", "u_pad_pwm_b2/pad", "u_pad_pwm_b3/pad", "u_pad_pwm_b4/pad", "u_pad_pwm_b5/pad", "u_pad_pwm_b6/pad", "u_pad_pwm_b7/pad", "u_pad_irq_n/pad", "u_pad_ring_sdo/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad"]
reason = "the board loads every output pad with 10 pF, above its Liberty limit and inside its delay tables"

# The kit's extra DRC rules run on one core for over an hour at this size;
# the main rules and the density rules run on every sign-off
[decks]
extra_rules = false

# Power over the steady state of the workload
[power]
workload = "test=workload"
from_ns = "steady_start_ns"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mute_n", "fault_n"]
to = ["u_core.u_mute_sync.stage", "u_core.u_fault_sync.stage"]
reason = "asynchronous pad inputs by the specification, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tdm_rx.frame_toggle", "u_core.u_ring_if.req_toggle", "u_core.u_reg_file.rsp_toggle"]
reason = "toggles of the held-word handshakes between bclk, ring_clk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_rst_sync.stage", "u_core.u_pad_rst_sync.stage", "u_core.u_ring_rst_sync.stage", "u_core.u_rx_rst_sync.stage"]
modes = ["func"]
reason = "the pad reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.rx_soft_reset", "u_core.u_ring_rst_sync.stage[1]", "u_core.u_rx_rst_sync.stage[1]"]
reason = "the receiver soft reset into the bclk reset synchronizer, and each sender's reset into the receiver's reset copy"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm_rx.frame_data"]
to = ["u_core.u_sample_cdc.frame_samples"]
reason = "frame samples held in bclk registers and taken under the synchronized frame toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.req_write", "u_core.u_ring_if.req_addr", "u_core.u_ring_if.req_wdata"]
to = ["u_core.u_reg_file.command_write", "u_core.u_reg_file.command_addr", "u_core.u_reg_file.command_data"]
reason = "ring request held in ring_clk registers and taken under the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.rsp_rdata", "u_core.u_reg_file.rsp_status"]
to = ["u_core.u_ring_if.buffer", "u_core.u_ring_if.reply_core_reset", "u_core.u_ring_if.reply_unmapped"]
reason = "read reply held in clk registers and taken under the synchronized response toggle"

# Branches that no input at the pins reaches, with three lanes and a 12.5 MHz ring
[[coverage.exclude]]
module = "reg_file"
text = ["if (coef_drop_now) begin"]
reason = "a coefficient word completes only in a request, and requests reach the register file at least 3 ring clocks (33 clk cycles) apart, while the core leaves a soft reset 18 cycles after the write that starts it; the pad reset resets the register file as well"

[[coverage.exclude]]
module = "reg_file"
text = ["end else if (execute) begin"]
reason = "with three lanes every coefficient bank is free at least every fourth cycle, so the filter takes a completed word within a few cycles and the next request, 33 cycles later, never finds it waiting"

[[coverage.exclude]]
module = "reg_file"
text = ["if (fetch_abort) begin"]
reason = "only a SOFT_RESET write or the pad reset starts a core reset; the sequencer carries out that write between requests, never during a coefficient fetch, and the pad reset resets the register file itself"

[[coverage.exclude]]
module = "ring_if"
text = ["if (start_bit && respond && is_data"]
reason = "with three lanes a 16-word write job ends about 50 ring clocks after its frame, and the first reply word of a read that follows at once is due 72 ring clocks after that frame, so no reply word is late"

[[coverage.exclude]]
module = "ring_if"
text = ["slot_pending) begin"]
reason = "the engine hands on a buffered word every 3 ring clocks and a data field takes 18, so a following frame never reaches a buffer slot that the previous frame has yet to send"

[[coverage.exclude]]
module = "ring_if"
text = ["if (sdi_bit) begin"]
reason = "the parser enters HOLD on the 64th low bit and the line_break branch takes every further low bit, so HOLD only ever sees a high bit"
