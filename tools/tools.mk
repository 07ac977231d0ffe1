# Tool commands, included by the Makefile

SYNTHESIS    := gatesyn
LAYOUT       := laypnr
SIMULATOR    := poppy sim
SIM_VERILATE := poppy verilate
EQUIVALENCE  := eqcheck

# Clock tree options of the layout tool, read by the clock tree stage
export CTS_TOOL_OPTIONS := $(abspath tools/cts_options.tcl)

# Synthesis, with the lane count of the RTL unless LANES is given
LANES     ?=
SYNTH_DIR ?= build/synth
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

.PHONY: synth equivalence

synth: $(SYNTH_DIR)/pwmc_chip.v

$(SYNTH_DIR)/pwmc_chip.v: tools/synth.tcl constraints/func.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp LANES=$(LANES) $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^synth:|\[FLOW-04[02]\]' $(SYNTH_DIR)/synth.log

# Equivalence of a netlist, by default the synthesized one, against the RTL
EQUIVALENCE_NETLIST ?= $(SYNTH_DIR)/pwmc_chip.v

equivalence: $(SYNTH_DIR)/pwmc_chip.v
	python3 tools/equivalence.py $(EQUIVALENCE_NETLIST) --rtl $(RTL_FILES) --lanes "$(LANES)" \
	  --stages $(SYNTH_DIR)/stages --work $(SYNTH_DIR)/equivalence \
	  --synthesis "$(SYNTHESIS)" --equivalence "$(EQUIVALENCE)"

# Four-state check of the control outputs, on the RTL or on FOURSTATE_NETLIST
FOURSTATE_DIR ?= build/scripts/fourstate
FOURSTATE_NETLIST ?=
FOURSTATE_CYCLES ?= 6000
FOURSTATE_BROKEN ?= tests/cases/fourstate_ring_sdo_no_reset.patch
FOURSTATE_SIM = timeout 900 $(SIMULATOR) -f $(1) -DFUNCTIONAL -nospecify --top fourstate_tb +cycles=$(FOURSTATE_CYCLES)

# Chip bench runs on the cell models in four states, for the gate-enable check
GATE_SIM = $(SIMULATOR) -DFUNCTIONAL -nospecify --top pwmc_tb

.PHONY: fourstate fourstate-broken

$(FOURSTATE_DIR)/chip.f: design.json tb/run_bench.py
	mkdir -p $(FOURSTATE_DIR)
	python3 tb/run_bench.py --file-list $@ --out $(FOURSTATE_DIR)

FOURSTATE_LIST = $(FOURSTATE_DIR)/$(if $(FOURSTATE_NETLIST),netlist,rtl).f

fourstate: $(FOURSTATE_DIR)/chip.f
	grep -v -e '/tb/pwmc_tb.sv$$' $(if $(FOURSTATE_NETLIST),-e '/rtl/') $< > $(FOURSTATE_LIST)
	$(if $(FOURSTATE_NETLIST),echo $(abspath $(FOURSTATE_NETLIST)) >> $(FOURSTATE_LIST))
	echo $(abspath tests/fourstate_tb.sv) >> $(FOURSTATE_LIST)
	@echo "fourstate: $(if $(FOURSTATE_NETLIST),netlist $(FOURSTATE_NETLIST),RTL) in four states"
	$(call FOURSTATE_SIM,$(FOURSTATE_LIST)) 2>&1 | tee $(FOURSTATE_LIST:.f=.log); test $${PIPESTATUS[0]} -eq 0
	grep -q '^FOURSTATE PASS' $(FOURSTATE_LIST:.f=.log)

# The same check on a copy of the RTL with a bad input, which must fail
fourstate-broken: $(FOURSTATE_DIR)/chip.f
	rm -rf $(FOURSTATE_DIR)/broken
	mkdir -p $(FOURSTATE_DIR)/broken
	cp -r rtl $(FOURSTATE_DIR)/broken/
	patch -s -p1 -d $(FOURSTATE_DIR)/broken < $(FOURSTATE_BROKEN)
	grep -v '/tb/pwmc_tb.sv$$' $< | sed 's|^$(CURDIR)/rtl/|$(abspath $(FOURSTATE_DIR))/broken/rtl/|' > $(FOURSTATE_DIR)/broken.f
	echo $(abspath tests/fourstate_tb.sv) >> $(FOURSTATE_DIR)/broken.f
	@echo "fourstate-broken: RTL with $(FOURSTATE_BROKEN), which must fail"
	@$(call FOURSTATE_SIM,$(FOURSTATE_DIR)/broken.f) > $(FOURSTATE_DIR)/broken.log 2>&1; \
	  status=$$?; grep -e '^fourstate: cycle' -e 'unknown control output' $(FOURSTATE_DIR)/broken.log | head -4; \
	  if [ $$status -ne 0 ] && grep -q 'have an unknown control output' $(FOURSTATE_DIR)/broken.log; then \
	    echo "fourstate-broken: the check failed on the broken RTL, as it must"; \
	  else \
	    echo "fourstate-broken: FAIL, the simulator exited with $$status and found no unknown output"; exit 1; \
	  fi
