# Layout flow to placement

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_DIR ?= $(LAYOUT_ROOT)/build/floorplan
# Take the netlist from the synthesis rule when the Makefile has one
SYNTH_NETLIST ?= $(if $(SYNTH_DIR),$(SYNTH_DIR)/pwmc_chip.v,$(LAYOUT_ROOT)/build/synth/pwmc_chip.v)
FLOW_SDC ?= $(LAYOUT_ROOT)/constraints/func.sdc
NUM_CORES ?= 4
OPENROAD_EXE ?= $(if $(LAYOUT),$(shell command -v $(firstword $(LAYOUT))))
export SYNTH_NETLIST FLOW_SDC NUM_CORES OPENROAD_EXE

PNR_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/pwmc/base
PNR_REPORTS := $(PNR_DIR)/reports/ihp-sg13g2/pwmc/base
PNR_STAMPS := $(PNR_DIR)/stamps
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(PNR_DIR) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# The stock flow tracks its own scripts, so each stage whose hooks or settings
# changed is removed here and rebuilt, with everything after it.
FLOORPLAN_HOOKS := $(addprefix $(LAYOUT_ROOT)/flow/,floorplan.tcl pad_order.tcl pads.tcl tracks.tcl routing.tcl scan_swap.tcl) \
  $(LAYOUT_ROOT)/rtl/pwmc_chip.sv
MACRO_HOOKS := $(addprefix $(LAYOUT_ROOT)/flow/,macros.tcl rows.tcl)
GRID_HOOKS := $(addprefix $(LAYOUT_ROOT)/flow/,pdn.tcl pad_straps.tcl)
PLACE_HOOKS := $(addprefix $(LAYOUT_ROOT)/flow/,regions.tcl scan_stitch.tcl region_cells.tcl region_lift.tcl)

.PHONY: layout-tools floorplan place place-global place-report check-floorplan

layout-tools:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -x "$(OPENROAD_EXE)" || { echo "No layout tool: set OPENROAD_EXE or LAYOUT"; exit 1; }

$(PNR_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_ROOT)/flow/config.mk $(LAYOUT_ROOT)/flow/layer_rc.tcl
	mkdir -p $(PNR_RESULTS) $(PNR_STAMPS)
	rm -f $(PNR_RESULTS)/1_synth.odb
	cp $(SYNTH_NETLIST) $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.odb
	cp $(FLOW_SDC) $@

$(PNR_STAMPS)/floorplan: $(FLOORPLAN_HOOKS)
	mkdir -p $(PNR_STAMPS)
	rm -f $(PNR_RESULTS)/2_1_floorplan.odb
	touch $@

$(PNR_STAMPS)/macros: $(MACRO_HOOKS)
	mkdir -p $(PNR_STAMPS)
	rm -f $(PNR_RESULTS)/2_2_floorplan_macro.odb
	touch $@

$(PNR_STAMPS)/grid: $(GRID_HOOKS)
	mkdir -p $(PNR_STAMPS)
	rm -f $(PNR_RESULTS)/2_4_floorplan_pdn.odb
	touch $@

$(PNR_STAMPS)/place: $(PLACE_HOOKS)
	mkdir -p $(PNR_STAMPS)
	rm -f $(PNR_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

PNR_INPUTS := layout-tools $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc \
  $(PNR_STAMPS)/floorplan $(PNR_STAMPS)/macros $(PNR_STAMPS)/grid $(PNR_STAMPS)/place

PNR_EXPORT = $(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/export_def.tcl RUN_LOG_NAME_STEM=export_def

floorplan: $(PNR_INPUTS)
	$(PNR_MAKE) floorplan
	EXPORT_ODB=$(PNR_RESULTS)/2_floorplan.odb EXPORT_DEF=$(PNR_RESULTS)/2_floorplan.def $(PNR_EXPORT)

place-global: $(PNR_INPUTS)
	$(PNR_MAKE) 3_3_place_gp
	EXPORT_ODB=$(PNR_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$(PNR_RESULTS)/3_3_place_gp.def \
	  EXPORT_VERILOG=$(PNR_RESULTS)/3_3_place_gp.v $(PNR_EXPORT)
	$(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks

place: $(PNR_INPUTS)
	$(PNR_MAKE) place
	EXPORT_ODB=$(PNR_RESULTS)/3_place.odb EXPORT_DEF=$(PNR_RESULTS)/3_place.def \
	  EXPORT_VERILOG=$(PNR_RESULTS)/3_place.v $(PNR_EXPORT)

place-report: place
	$(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_RESULTS)/3_place.def PICTURE_FILE=$(PNR_DIR)/placed.png \
	  $(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE=$(shell command -v openroad)

# Check the global placement, the detailed one with CHECK_STAGE=3_place, or any DEF with CHECK_DEF
CHECK_STAGE ?= 3_3_place_gp
CHECK_DEF ?= $(PNR_RESULTS)/$(CHECK_STAGE).def

check-floorplan:
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --config $(LAYOUT_ROOT)/flow/config.mk \
	  --def $(CHECK_DEF) --netlist $(SYNTH_NETLIST) --chains $(PNR_DIR)/scan_chains.txt

# Layout flow from placement to GDS

FINAL_DIR ?= $(LAYOUT_ROOT)/build/flow
PLATFORM_HOME := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
SRAM_CELLS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_HOME)/lef/sg13g2_tech.lef $(PLATFORM_HOME)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_HOME)/lef/sg13g2_io.lef $(PLATFORM_HOME)/lef/bondpad_70x70.lef \
  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)
LAYOUT_GDS := $(PLATFORM_HOME)/gds/sg13g2_stdcell.gds $(PLATFORM_HOME)/gds/sg13g2_io.gds \
  $(PLATFORM_HOME)/gds/bondpad_70x70.gds \
  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/gds/$(cell).gds)
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

STAGE_SCRIPTS := $(addprefix $(LAYOUT_ROOT)/flow/,config.mk stage_report.tcl region_cells.tcl region_lift.tcl \
  memory_pins.tcl)
PNR_STAGE = $(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: cts global-route route eco gds final

# Placement, rebuilt only when the stock flow finds it out of date
$(PNR_RESULTS)/3_place.odb: $(filter-out layout-tools,$(PNR_INPUTS)) | layout-tools
	$(PNR_MAKE) place

# Clock tree, with hold repaired at the fast corner
$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(LAYOUT_ROOT)/flow/cts.tcl $(STAGE_SCRIPTS) $(FLOW_SDC) \
  $(CTS_TOOL_OPTIONS)
	$(call PNR_STAGE,cts,4_cts)

# Global route, memory diodes and antenna repair
$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(LAYOUT_ROOT)/flow/grt.tcl $(STAGE_SCRIPTS) \
  $(addprefix $(LAYOUT_ROOT)/flow/,routing.tcl global_route.tcl)
	$(call PNR_STAGE,grt,5_1_grt)

# Detailed route and fill cells
$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb $(LAYOUT_ROOT)/flow/drt.tcl $(STAGE_SCRIPTS)
	$(call PNR_STAGE,drt,5_2_route)

# Repair on extracted wires
$(PNR_RESULTS)/6_eco.odb: $(PNR_RESULTS)/5_route.odb $(LAYOUT_ROOT)/flow/eco.tcl $(STAGE_SCRIPTS)
	$(call PNR_STAGE,eco,6_eco)

# Final DEF and netlist
$(FINAL_DIR)/final.def: $(PNR_RESULTS)/6_eco.odb
	mkdir -p $(FINAL_DIR)
	EXPORT_ODB=$< EXPORT_DEF=$@ EXPORT_VERILOG=$(FINAL_DIR)/final.v $(PNR_EXPORT)

# Final database, written by OpenROAD itself
# Sign-off reads final.odb when it is there, and OpenROAD cannot read the router's own database.
$(FINAL_DIR)/final.odb: $(FINAL_DIR)/final.def $(LAYOUT_ROOT)/flow/final_odb.tcl
	FINAL_DEF=$< FINAL_ODB=$@ $(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/final_odb.tcl \
	  RUN_LOG_NAME_STEM=final_odb OPENROAD_EXE=$(shell command -v openroad)

# Seal ring on the die outline
# The kit's seal ring runs its width along y and its height along x.
$(FINAL_DIR)/seal_ring.gds: $(FINAL_DIR)/final.def
	@echo "Seal ring: die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<) um"
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_SCRIPTS)/sealring.py -rd output=$@ \
	  -rd width=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $<) -rd height=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $<)

# Stream without fill, then fill and stream again
# stream_from streams the final DEF of the folder given; the fill XOR streams release 1.1's fill with it too.
stream_from = $(PYTHON_EXE) $(LAYOUT_ROOT)/flow/stream_gds.py --def $(1)/final.def --lef $(LAYOUT_LEFS) \
  --gds $(LAYOUT_GDS) --map $(PLATFORM_HOME)/sg13g2.map
STREAM = $(call stream_from,$(FINAL_DIR))

$(FINAL_DIR)/cells.gds: $(FINAL_DIR)/final.def $(LAYOUT_ROOT)/flow/stream_gds.py
	$(STREAM) --out $@

$(FINAL_DIR)/fill.gds: $(FINAL_DIR)/cells.gds $(FINAL_DIR)/seal_ring.gds $(LAYOUT_ROOT)/flow/fill_gds.py
	$(PYTHON_EXE) $(LAYOUT_ROOT)/flow/fill_gds.py --gds $< --seal-ring $(FINAL_DIR)/seal_ring.gds --out $@

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/cells.gds $(FINAL_DIR)/seal_ring.gds $(FINAL_DIR)/fill.gds
	$(STREAM) --add $(FINAL_DIR)/seal_ring.gds $(FINAL_DIR)/fill.gds --out $@

# Picture of the routed chip
$(FINAL_DIR)/routed.png: $(FINAL_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  $(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=routed_picture \
	  OPENROAD_EXE=$(shell command -v openroad)

# The README's small picture of the routed chip, committed as doc/layout.png
.PHONY: doc-picture
doc-picture: $(FINAL_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(LAYOUT_ROOT)/doc/layout.png PICTURE_WIDTH=560 \
	  $(PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=doc_picture \
	  OPENROAD_EXE=$(shell command -v openroad)

cts: $(PNR_RESULTS)/4_cts.odb
global-route: $(PNR_RESULTS)/5_1_grt.odb
route: $(PNR_RESULTS)/5_route.odb
eco: $(PNR_RESULTS)/6_eco.odb
gds: $(FINAL_DIR)/final.gds
final: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds $(FINAL_DIR)/routed.png
