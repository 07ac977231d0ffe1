# Chegutu-PWMC layout settings

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR := $(KIT_DIR)/sg13g2_sram
SRAM_HISTORY := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_COEFFICIENT := RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_NAME = pwmc_chip
export DESIGN_NICKNAME = pwmc
export PLATFORM = ihp-sg13g2

# Wire estimates and the cuts' resistance for extraction, in place of the platform's
# The platform's file gives each via 2 ohm where the technology LEF gives 20, and it stays
# in the database, so the flow's extraction read a quarter of sign-off's wire resistance.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Inputs
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/pwmc_chip.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export PWMC_TEST_CONTROLS = free
export PAD_RING_RTL = $(PROJECT_DIR)/rtl/pwmc_chip.sv
export RTL_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt

# Libraries, pads and macros
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(SRAM_DIR)/lef/$(SRAM_HISTORY).lef \
                         $(SRAM_DIR)/lef/$(SRAM_COEFFICIENT).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(SRAM_DIR)/gds/$(SRAM_HISTORY).gds \
                        $(SRAM_DIR)/gds/$(SRAM_COEFFICIENT).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_HISTORY)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_COEFFICIENT)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_HISTORY)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_COEFFICIENT)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_2 sg13g2_sdfrbp_2

# Floorplan
# The stock step needs one way to size the core. The outline script replaces its
# result with the core fixed at RTL freeze, 3,346 sites by 425 rows (1,606.08 x
# 1,606.50 um), which held the synthesized area with flops at their scan size at 52%.
# The floorplan check holds the utilization within a point of that.
export CORE_UTILIZATION = 52
export CORE_SITES = 3346
export CORE_ROWS = 425
export CORE_ASPECT_RATIO = 1
export SEAL_RING_AND_BOND_PAD = 140
export IO_LENGTH = 180
export IO_WIDTH = 80
export IO_BONDPAD_SIZE = 70
export IO_BONDPAD_NAME = bondpad_70x70
export CORE_RING_SPACE = 40
export CORE_MARGIN = 360
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export SKIP_LAST_GASP = 1

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export MACRO_KEEP_OUT = 20
export MACRO_PLACE_HALO = $(MACRO_KEEP_OUT) $(MACRO_KEEP_OUT)
export TIER_CHANNEL = 90
export TIER_GAP = 300
export CHANNEL_DENSITY = 30
export BANK_REGION_DEPTH = 100
export REGION_FILL = 0.6

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_straps.tcl
export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/region_cells.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export SETUP_SLACK_MARGIN = 0.0
# Setup repair after the second tree sizes and buffers but moves no cells. With moves
# allowed it carried registers up to 900 um from their clock leaves.
export ROUTED_MOVE_SEQUENCE = unbuffer,sizeup,swap,buffer,clone,split
# The SRAM inputs need up to 1.05 ns of hold at the slow corner, so hold repair keeps a margin.
export HOLD_SLACK_MARGIN = 0.1
export SCAN_CHAINS = 3
# Scan mode times the tester's inputs from the clk edge at their pads, about 2.4 ns short
# of hold at the slow corner, so each goes through a chain of delay cells.
export TEST_INPUT_PADS = u_pad_mute_n u_pad_fault_n u_pad_scan_en u_pad_scan_in0 u_pad_scan_in1 \
                         u_pad_scan_in2 u_pad_tdm_fsync u_pad_tdm_sd0 u_pad_tdm_sd1 u_pad_ring_sdi
export TEST_INPUT_DELAY_CELL = sg13g2_dlygate4sd3_1
export TEST_INPUT_DELAY_CELLS = 5
# rst_n missed removal by 1.08 ns (slow) and 0.44 ns (fast) in scan mode without a chain.
# Its one-period bound in functional mode crosses the die to the reset synchronizers:
# five cells, the last driving that wire, missed it by 3.1 ns. Two cells and a strong
# buffer that drives the wire meet both (run 16).
export RESET_INPUT_PAD = u_pad_rst_n
export RESET_INPUT_DELAY_CELLS = 2
export RESET_INPUT_BUFFER = sg13g2_buf_16

# Clock tree
# The Liberty fanout limit of 8 binds the tree's leaves too. No buffer distance is
# given: at 100 um the tree grew to 38 levels and 1.6 ns of skew.
export CTS_CLUSTER_SIZE = 8
# The memories are clocked this much ahead of their bank registers, through one buffer each.
# The read hop from the macro clock to the bank data binds: +0.015 ns at 6.25 ns on release
# 2.0's layout, with a 0.5 ns lead. Setup into the macro inputs has 2.8 ns or more, so the
# target lead grew to 0.7 ns. The tree reaches 0.46 to 0.70 ns of it at the slow corner.
export MEMORY_CLOCK_LEAD = 0.7
export MEMORY_CLOCK_BUFFER = sg13g2_buf_4
export MEMORY_PIN_BUFFER = sg13g2_buf_4

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MEMORY_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30
export DETAILED_ROUTE_END_ITERATION = 64
# ECO on extracted wires
# The kit's extraction rules are those of sign-off, which scales their capacitance by 1.12
# for the maximum RC of the slow corner and by 0.88 for the minimum RC of the fast one.
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export EXTRACTION_SCALE = slow 1.12 fast 0.88
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.08
# Sign-off's 150 ps at the clock pins at the typical corner, as read at the slow corner.
# On run 16 the worst clock pin read 172 ps at the slow corner and 109 ps at the typical
# one, so 150 ps at typical is about 0.24 ns at slow; 0.2 keeps a margin.
export CLOCK_PIN_SLEW = 0.2

# Fill without decap cells, which break Metal1 spacing next to some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
