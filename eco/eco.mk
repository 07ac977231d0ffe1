# Functional ECO 1: fault filter on the 1.0 layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/pwmc_eco1.toml
ECO_SOURCES := $(shell git ls-files rtl tb model tests doc 2>/dev/null)

.PHONY: eco-source eco-synth eco-function eco-cases-current

# Patched copy of the frozen sources
$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests doc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	touch $@

eco-source: $(ECO_SRC)/patched

# Synthesis of the patched RTL
ECO_NETLIST := $(ECO_DIR)/synth/pwmc_chip.v

$(ECO_DIR)/synth.done: $(ECO_SRC)/patched tools/synth.tcl constraints/func.sdc
	rm -rf $(ECO_DIR)/synth
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$$(echo $(ECO_SRC)/rtl/*.sv)"
	touch $@

eco-synth: $(ECO_DIR)/synth.done

# Function checks on the patched copy
eco-function: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco1-function

# The same without mutants, as CI runs them
.PHONY: eco-function-ci
eco-function-ci: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-ci

# Expected vectors of the patched copy are current
eco-cases-current: $(ECO_SRC)/patched
	rm -rf $(ECO_DIR)/cases_check
	cp -r $(ECO_SRC) $(ECO_DIR)/cases_check
	python3 $(ECO_DIR)/cases_check/model/gen_cases.py
	diff -r -q $(ECO_SRC)/tests/cases $(ECO_DIR)/cases_check/tests/cases

# New cells, from the two synthesized netlists
$(ECO_DIR)/new_cells.tcl: $(ECO_DIR)/synth.done $(SYNTH_DIR)/pwmc_chip.v eco/new_cells.py
	python3 eco/new_cells.py --patched $(ECO_NETLIST) --frozen $(SYNTH_DIR)/pwmc_chip.v --out $@

# ECO stage on the routed 1.0 database
# The stage reads a copy of the frozen database and writes its result under the
# frozen stage's name in a folder of its own, so the 1.0 rules for the final
# DEF, database and GDS serve the ECO unchanged.
ECO_PNR_DIR := $(LAYOUT_ROOT)/build/eco/floorplan
ECO_RESULTS := $(ECO_PNR_DIR)/results/ihp-sg13g2/pwmc/base
ECO_FINAL_DIR := $(LAYOUT_ROOT)/build/eco/flow
ECO_PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(ECO_PNR_DIR)
ECO_STAGE_ENV = FLOW_SCRIPTS=$(LAYOUT_ROOT)/flow ECO_CELLS=$(abspath $(ECO_DIR)/new_cells.tcl) \
  FROZEN_CHAINS=$(PNR_DIR)/scan_chains.txt ECO_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt \
  ECO_WINDOW_X=20 ECO_WINDOW_ROWS=3 ECO_MAX_MOVE=60 ECO_PATH_SETUP=0.6 ECO_MAX_WIRE=300

# The rules stand only in the make that builds 1.0, since the 1.0 rules that this
# make calls for the ECO's folders have the same targets.
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))
$(ECO_RESULTS)/6_eco.odb: $(PNR_RESULTS)/6_eco.odb $(ECO_DIR)/new_cells.tcl eco/layout.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(PNR_RESULTS)/6_eco.odb $(ECO_RESULTS)/6_eco_frozen.odb
	cp $(PNR_RESULTS)/6_eco.sdc $(ECO_RESULTS)/6_eco_frozen.sdc
	$(ECO_STAGE_ENV) $(ECO_PNR_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/eco/layout.tcl RUN_LOG_NAME_STEM=6_eco1

# Final DEF, database, GDS and picture of the ECO, by the 1.0 rules
ECO_FINAL = $(addprefix $(ECO_FINAL_DIR)/,final.odb final.def final.gds routed.png)

# The make below takes the stage's database as old (-o), so the folder is
# emptied first and every file is written from the new database.
$(ECO_DIR)/final.done: $(ECO_RESULTS)/6_eco.odb
	rm -rf $(ECO_FINAL_DIR)
	$(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) FINAL_DIR=$(ECO_FINAL_DIR) \
	  -o $(ECO_RESULTS)/6_eco.odb $(ECO_FINAL)
	touch $@
endif

.PHONY: eco-layout eco-final
eco-layout: $(ECO_RESULTS)/6_eco.odb
eco-final: $(ECO_DIR)/final.done

# File list of the four-state bench on the patched copy
.PHONY: eco-fourstate-list
eco-fourstate-list: $(ECO_SRC)/patched
	mkdir -p $(ECO_DIR)/fourstate
	python3 tb/run_bench.py --design eco/design.json --file-list $(ECO_DIR)/fourstate/chip.f --out $(ECO_DIR)/fourstate

# Equivalence of the ECO's final netlist to the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/synth.done
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_FINAL_DIR)/final.v SYNTH_DIR=$(ECO_DIR)/synth \
	  RTL_FILES="$$(echo $(ECO_SRC)/rtl/*.sv)"

# Unit benches of the patched copy
.PHONY: eco-unit
eco-unit: $(ECO_SRC)/patched
	for unit in $(UNITS); do python3 $(ECO_SRC)/tests/unit/$$unit/run.py || exit 1; done

# Proofs of the mutant survivors, on sign-off's mutant report of the ECO
.PHONY: eco-survivor-proofs
eco-survivor-proofs: $(ECO_SRC)/patched
	python3 scripts/survivors/run.py --rtl $(ECO_SRC)/rtl --report build/signoff/pwmc_eco1/mutants \
	  --work $(ECO_DIR)/survivors
