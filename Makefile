# Chegutu-PWMC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

export PWMC_SIM ?= $(SIMULATOR)
CONFIG := signoff/pwmc.toml
CONFIG_140 := signoff/pwmc_140.toml
UNITS := frontend asrc edge_path control

.PHONY: help unit $(addprefix unit-,$(UNITS)) cases function equivalence-placed early-placed cases-current \
  cases-spoiled grade-sdc grade-sdc-current ci

help:
	@echo "make unit      unit benches of the four unit groups"
	@echo "make cases     regenerate the bench's expected vectors"
	@echo "make function  sign-off's function checks (lock, design, bench, mutants) of both grades"
	@echo "make grade-sdc regenerate the 140 MHz grade's constraints from constraints/func.sdc"
	@echo "make ci        everything CI runs"
	@echo "make signoff   every level from a clean checkout to GDS, then the whole sign-off"

# Unit benches
unit: $(addprefix unit-,$(UNITS))

$(addprefix unit-,$(UNITS)): unit-%:
	python3 tests/unit/$*/run.py

# Expected vectors
cases:
	python3 model/gen_cases.py

# Function checks on the RTL, for each grade
function:
	status=0; \
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function || status=1; \
	signoff run $(CONFIG_140) --only lock,design,bench,mutants --out build/signoff/function_140 || status=1; \
	exit $$status


# Equivalence of the last netlist of the placement flow
equivalence-placed: place-global
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(PNR_RESULTS)/3_3_place_gp.v

# Constraints on the placed layout
early-placed: place-global
	signoff run $(CONFIG) --early $(PNR_RESULTS)/3_3_place_gp.def --out build/signoff/early

# Expected vectors are current
cases-current:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# The 160 MHz cases with one expectation spoiled, each of which the bench must fail
SPOIL_WORK ?= build/spoil_cases
cases-spoiled:
	python3 scripts/spoil_cases.py --work $(SPOIL_WORK)

# Constraints of the 140 MHz grade, a copy of constraints/func.sdc at its period
GRADE_SDC ?= constraints/func_140.sdc
grade-sdc:
	python3 scripts/grade_sdc.py --out $(GRADE_SDC)

# The committed copy is current, after the check is seen to fail on a stale one
grade-sdc-current:
	python3 scripts/grade_sdc.py --self-test
	python3 scripts/grade_sdc.py --check --out $(GRADE_SDC)

# Everything CI runs
ci: function cases-current cases-spoiled grade-sdc-current gate-enable gate-enable-selftest synth place-global \
  check-floorplan equivalence-placed early-placed
	@echo "ci: all steps passed"

# Own checks beside sign-off
# The clock report only reports: sign-off judges skew at the port registers.

# Files to check, by default the placed layout
OWN_DB ?= $(PNR_RESULTS)/3_place.odb
OWN_DEF ?= $(PNR_RESULTS)/3_place.def
OWN_NETLIST ?= $(PNR_RESULTS)/3_place.v
OWN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
OWN_SPEF_SLOW ?=
OWN_SPEF_FAST ?=
OWN_CURRENTS ?= VDD=$(PNR_REPORTS)/place_VDD_em.csv VSS=$(PNR_REPORTS)/place_VSS_em.csv
OWN_NOTE ?= build/scripts/bank_paths.rst
OWN_TOOLS = PWMC_LAYOUT="$(LAYOUT)" PWMC_VERILATOR="$(SIM_VERILATE)"

.PHONY: own-checks own-checks-selftest own-scan-shift own-fourstate-netlist own-clock-report own-bank-paths \
  own-current-density own-routing-layers

own-checks: own-scan-shift fourstate own-fourstate-netlist own-bank-paths own-current-density own-routing-layers own-clock-report
	@echo "own-checks: all passed"

own-scan-shift:
	$(OWN_TOOLS) python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS)

own-fourstate-netlist:
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(OWN_NETLIST)

own-clock-report:
	$(OWN_TOOLS) python3 scripts/clock_report.py --design $(OWN_DB) $(if $(OWN_SPEF_SLOW),--spef slow=$(OWN_SPEF_SLOW) --spef fast=$(OWN_SPEF_FAST))

own-bank-paths:
	$(OWN_TOOLS) python3 scripts/bank_paths.py --design $(OWN_DB) $(if $(OWN_SPEF_SLOW),--spef $(OWN_SPEF_SLOW)) --out $(OWN_NOTE)

own-current-density:
	python3 scripts/current_density.py --def $(OWN_DEF) $(OWN_CURRENTS)

# Stands in for sign-off's top_layer item, which counts the bond pads' TopMetal2
own-routing-layers:
	python3 scripts/routing_layers.py --def $(OWN_DEF)

# Each check on a bad input, where it must fail
own-checks-selftest: fourstate-broken
	$(OWN_TOOLS) python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --self-test \
	  --work build/scripts/scan_shift_selftest
	$(OWN_TOOLS) python3 scripts/bank_paths.py --design $(OWN_DB) --self-test --work build/scripts/bank_paths_selftest \
	  --out build/scripts/bank_paths_selftest/note.rst
	python3 scripts/current_density.py --def $(OWN_DEF) $(OWN_CURRENTS) --self-test
	python3 scripts/routing_layers.py --def $(OWN_DEF) --self-test
	@echo "own-checks-selftest: every check failed on its bad input"

# Clock gate enables in the chip runs, in two and in four states
GATE_ENABLE_DIR ?= build/gate_enable
GATE_ENABLE_RUNS ?=
GATE_ENABLE = PWMC_VERILATOR="$(SIM_VERILATE)" PWMC_SIM="$(GATE_SIM)" python3 tests/gate_enable/run.py --out $(GATE_ENABLE_DIR) \
  $(if $(GATE_ENABLE_RUNS),--runs $(GATE_ENABLE_RUNS))

.PHONY: gate-enable gate-enable-selftest
gate-enable:
	$(GATE_ENABLE) --states 2
	$(GATE_ENABLE) --states 4

# The check on a gate enable stuck at the cell and on a latch open in the wrong phase, where it must fail
gate-enable-selftest:
	$(GATE_ENABLE) --states 2 --self-test
	$(GATE_ENABLE) --states 4 --self-test

# Hand-off views
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_SIGNOFF_140 ?= $(SIGNOFF_OUT_140)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Liberty of each corner, as sign-off reads it, with the cell library first
VIEW_LIBS_slow_1p08V_125C = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
VIEW_LIBS_typ_1p20V_25C = $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast_1p32V_m40C = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

VIEW_INPUTS = $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds $(PNR_DIR)/scan_chains.txt
VIEW_SESSION = env -u PWMC_TEST_CONTROLS VIEW_ODB=$(abspath $(FINAL_DIR)/final.odb) VIEW_DIR=$(abspath $(VIEWS_DIR)) \
  openroad -exit -no_init -no_splash -threads 4
VIEW_CHECK = python3 flow/views_check.py --work $(VIEWS_WORK)
VIEW_CHECK_LIBS = $(foreach corner,$(VIEW_CORNERS),--libs $(corner) "$(VIEW_LIBS_$(corner))")
VIEW_CHECK_SIGNOFF = --views $(VIEWS_DIR) --signoff $(VIEWS_SIGNOFF) --odb $(FINAL_DIR)/final.odb

# Liberty of one corner, in a session of its own
define VIEW_LIBERTY
	VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_SPEF=$(abspath $(VIEWS_DIR))/pwmc_chip_$(1).spef \
	  VIEW_SDC=$(abspath $(VIEWS_WORK))/func_model.sdc $(VIEW_SESSION) flow/views_liberty.tcl \
	  > $(VIEWS_WORK)/liberty_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$(1).log; exit 1; }

endef

.PHONY: views views-check views-signoff views-signoff-140 views-selftest

# Build the views
# A layout given on the command line (FINAL_DIR=...) is taken as it stands, so
# the layout flow never starts for it.
views: $(if $(filter command line,$(origin FINAL_DIR)),,final)
	@for file in $(VIEW_INPUTS); do test -s $$file || { echo "views: FAIL, $$file is missing"; exit 1; }; done
	rm -rf $(VIEWS_WORK) $(VIEWS_DIR)/pwmc_chip* $(VIEWS_DIR)/*.sdc
	mkdir -p $(VIEWS_WORK)
	VIEW_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules $(VIEW_SESSION) flow/views.tcl \
	  > $(VIEWS_WORK)/views.log 2>&1 || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	grep '^Views:' $(VIEWS_WORK)/views.log
	grep -v '^ *set_driving_cell' constraints/func.sdc > $(VIEWS_WORK)/func_model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call VIEW_LIBERTY,$(corner)))
	cp $(FINAL_DIR)/final.gds $(VIEWS_DIR)/pwmc_chip.gds
	cp constraints/func.sdc constraints/func_140.sdc constraints/scan.sdc $(VIEWS_DIR)/
	$(VIEW_CHECK) scan-list --chains $(PNR_DIR)/scan_chains.txt --netlist $(VIEWS_DIR)/pwmc_chip.v \
	  --out $(VIEWS_DIR)/pwmc_chip_scan_chains.txt
	$(MAKE) --no-print-directory views-check
	@echo "views: $$(ls $(VIEWS_DIR) | grep -v '^work$$' | tr '\n' ' ')"

# Read back each view with the tool that uses it
# The Liberty arcs start from an ideal clk edge, while the full chip sees the
# board's driver at the clk pad. That costs up to 16 ps at the slow corner, so
# 20 ps are allowed.
views-check:
	$(VIEW_CHECK) gds --gds $(VIEWS_DIR)/pwmc_chip.gds --final $(FINAL_DIR)/final.gds --die-def $(FINAL_DIR)/final.def
	$(VIEW_CHECK) lef --lef $(VIEWS_DIR)/pwmc_chip.lef --tech-lef $(PLATFORM_HOME)/lef/sg13g2_tech.lef \
	  --die-def $(FINAL_DIR)/final.def --pads 72 --tool "$(LAYOUT) -no_init -no_splash -exit"
	$(VIEW_CHECK) timing --views $(VIEWS_DIR) $(VIEW_CHECK_LIBS)
	$(VIEW_CHECK) timing --views $(VIEWS_DIR) $(VIEW_CHECK_LIBS) --func-sdc func_140.sdc
	$(VIEW_CHECK) liberty --views $(VIEWS_DIR) $(VIEW_CHECK_LIBS) --tolerance-ps 20
	$(VIEW_CHECK) chains --list $(VIEWS_DIR)/pwmc_chip_scan_chains.txt --netlist $(VIEWS_DIR)/pwmc_chip.v

# Views against a sign-off run of the same layout
views-signoff:
	$(VIEW_CHECK) gds --gds $(VIEWS_DIR)/pwmc_chip.gds --final $(FINAL_DIR)/final.gds --die-def $(FINAL_DIR)/final.def \
	  --report $(VIEWS_SIGNOFF)/report.json
	$(VIEW_CHECK) spef $(VIEW_CHECK_SIGNOFF) --tolerance 0.001
	$(VIEW_CHECK) slacks $(VIEW_CHECK_SIGNOFF) --tolerance-ps 10

# The 140 MHz grade's timing of the views against its own sign-off run
views-signoff-140:
	$(VIEW_CHECK) slacks --views $(VIEWS_DIR) --signoff $(VIEWS_SIGNOFF_140) --odb $(FINAL_DIR)/final.odb \
	  --func-sdc func_140.sdc --tolerance-ps 10

# Each check on a bad input, where it must fail
views-selftest:
	$(VIEW_CHECK) --self-test gds --gds $(VIEWS_DIR)/pwmc_chip.gds --final $(FINAL_DIR)/final.gds \
	  --die-def $(FINAL_DIR)/final.def
	$(VIEW_CHECK) --self-test lef --lef $(VIEWS_DIR)/pwmc_chip.lef --tech-lef $(PLATFORM_HOME)/lef/sg13g2_tech.lef \
	  --die-def $(FINAL_DIR)/final.def --pads 72 --tool "$(LAYOUT) -no_init -no_splash -exit"
	$(VIEW_CHECK) --self-test liberty --views $(VIEWS_DIR) $(VIEW_CHECK_LIBS) --tolerance-ps 20
	$(VIEW_CHECK) --self-test chains --list $(VIEWS_DIR)/pwmc_chip_scan_chains.txt --netlist $(VIEWS_DIR)/pwmc_chip.v
	$(VIEW_CHECK) --self-test spef $(VIEW_CHECK_SIGNOFF) --tolerance 0.001
	$(VIEW_CHECK) --self-test slacks $(VIEW_CHECK_SIGNOFF) $(VIEW_CHECK_LIBS) --tolerance-ps 10
	@echo "views-selftest: every check failed on its bad input"

# Whole sign-off from a clean checkout: the layout to GDS with its hand-off views,
# the sign-off command of each grade and the project's own checks on the final
# layout, the equivalence of the final netlist, the unit benches, the survivor
# proofs, the density report and the kit's extra DRC rules
SIGNOFF_OUT ?= build/signoff/pwmc
SIGNOFF_STATUS = $(SIGNOFF_OUT).status
SIGNOFF_OUT_140 ?= build/signoff/pwmc_140
SIGNOFF_STATUS_140 = $(SIGNOFF_OUT_140).status
SIGNOFF_JOBS_140 ?= 4
FINAL_CHECKS = OWN_DB=$(FINAL_DIR)/final.def OWN_DEF=$(FINAL_DIR)/final.def OWN_NETLIST=$(FINAL_DIR)/final.v \
  OWN_CHAINS=$(PNR_DIR)/scan_chains.txt \
  OWN_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef OWN_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
  OWN_CURRENTS="VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv" \
  OWN_NOTE=$(SIGNOFF_OUT)-bank_paths.rst

# The pad list is checked against the pinout and written beside the reports; doc-pads
# writes the committed one.
PAD_LIST = python3 flow/pad_list.py --def $(FINAL_DIR)/final.def --source "$(PAD_SOURCE)"
PAD_SOURCE ?= the final layout of commit $(shell git rev-parse --short HEAD)

# Results of the steps besides the command, each an exit status
SIGNOFF_STEPS = equivalence unit gates survivors density tm2 extra

.PHONY: signoff signoff-level signoff-level-140 doc-pads
signoff: grade-sdc-current synth final
	$(MAKE) --no-print-directory extra-rules-start EXTRA_NAME=pwmc_extra
	$(MAKE) --no-print-directory views
	-$(MAKE) --no-print-directory fill-reports; echo $$? > build/signoff/pwmc.density
	-$(MAKE) --no-print-directory tm2-wide-space-selftest tm2-wide-space; echo $$? > build/signoff/pwmc.tm2
	-$(MAKE) --no-print-directory -j 2 signoff-level signoff-level-140 SIGNOFF_JOBS=6 SIGNOFF_JOBS_140=5
	-$(MAKE) --no-print-directory survivor-proofs; echo $$? > build/signoff/pwmc.survivors
	-$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FINAL_DIR)/final.v; \
	  echo $$? > build/signoff/pwmc.equivalence
	-$(MAKE) --no-print-directory unit; echo $$? > build/signoff/pwmc.unit
	-$(MAKE) --no-print-directory gate-enable gate-enable-selftest; echo $$? > build/signoff/pwmc.gates
	-$(MAKE) --no-print-directory extra-rules-wait EXTRA_NAME=pwmc_extra; echo $$? > build/signoff/pwmc.extra
	@for step in $(SIGNOFF_STEPS); do echo "signoff: $$step $$(cat build/signoff/pwmc.$$step)"; done
	@echo "signoff: $(SIGNOFF_OUT) (160 MHz): $$(cat $(SIGNOFF_STATUS))"
	@echo "signoff: $(SIGNOFF_OUT_140) (140 MHz): $$(cat $(SIGNOFF_STATUS_140))"
	@grep -qx 'command 0, own checks 0, self-tests 0' $(SIGNOFF_STATUS)
	@grep -qx 'command 0, views 0' $(SIGNOFF_STATUS_140)
	@test "$$(for step in $(SIGNOFF_STEPS); do cat build/signoff/pwmc.$$step; done | tr -d '\n')" = 0000000

# The kit's extra DRC rules, beside the rest of the sign-off
# It runs in the background from the moment the GDS exists, with a pinned number
# of decks at a time (each deck runs on one core); the sign-off waits for it at its
# end. A run fails on a marker unless its rule stands in signoff/pending, and on a
# run that has not ended within EXTRA_HOURS.
EXTRA_JOBS ?= 4
EXTRA_HOURS ?= 5
# wait_for STATUS,LOG,NAME: polls until the STATUS file has content; fails at once if LOG,
# which the start writes first, is missing (never started), and once $$end has passed.
wait_for = while [ ! -s $(1) ]; do \
  if [ ! -e $(2) ]; then echo "$(3): not started, no $(2)"; exit 1; fi; \
  if [ $$(date +%s) -gt $$end ]; then echo "$(3) has not ended in $(EXTRA_HOURS) h"; exit 1; fi; \
  sleep 30; done
.PHONY: extra-rules-start extra-rules-wait extra-rules
extra-rules-start:
	mkdir -p build/signoff
	rm -f build/signoff/$(EXTRA_NAME).command
	: > build/signoff/$(EXTRA_NAME).log
	setsid sh -c 'signoff run signoff/$(EXTRA_NAME).toml --only drc -j $(EXTRA_JOBS) --out build/signoff/$(EXTRA_NAME) \
	  >> build/signoff/$(EXTRA_NAME).log 2>&1; echo $$? > build/signoff/$(EXTRA_NAME).command' </dev/null >/dev/null 2>&1 &
	@echo "extra rules: $(EXTRA_NAME) started at $$(date -u +%H:%M), log build/signoff/$(EXTRA_NAME).log"

extra-rules-wait:
	@end=$$(( $$(date +%s) + $(EXTRA_HOURS) * 3600 )); \
	$(call wait_for,build/signoff/$(EXTRA_NAME).command,build/signoff/$(EXTRA_NAME).log,extra rules: $(EXTRA_NAME))
	@grep -E '^(FAIL|ERROR|SIGNOFF)' build/signoff/$(EXTRA_NAME).log || { echo "extra rules: no verdict in the log"; exit 1; }
	@echo "extra rules: $(EXTRA_NAME) ended with status $$(cat build/signoff/$(EXTRA_NAME).command)"
	@test "$$(cat build/signoff/$(EXTRA_NAME).command)" = 0

# In the foreground, on a layout already built
extra-rules:
	$(MAKE) --no-print-directory extra-rules-start EXTRA_NAME=pwmc_extra
	$(MAKE) --no-print-directory extra-rules-wait EXTRA_NAME=pwmc_extra

# Density of each filled layer on the final GDS; the report's own exit status counts
.PHONY: fill-reports
fill-reports:
	mkdir -p build/signoff
	$(PYTHON_EXE) flow/density_report.py --gds $(FINAL_DIR)/final.gds --threads 4 --label "(final layout)" \
	  --json build/signoff/pwmc-density.json > build/signoff/pwmc-density.txt
	cat build/signoff/pwmc-density.txt

# The kit's recommended rule TM2.bR on the final GDS, which sign-off's drc does not report here;
# the self-test must catch two lines 3 um apart and pass a pair 5 um apart
.PHONY: tm2-wide-space tm2-wide-space-selftest
tm2-wide-space:
	$(PYTHON_EXE) scripts/tm2_wide_space.py --gds $(FINAL_DIR)/final.gds --work build/signoff/tm2_wide_space

tm2-wide-space-selftest:
	$(PYTHON_EXE) scripts/tm2_wide_space.py --self-test --work build/signoff/tm2_wide_space_selftest

# Proofs of the mutant survivors, on sign-off's mutant report of each grade
.PHONY: survivor-proofs
survivor-proofs:
	python3 scripts/survivors/run.py --report $(SIGNOFF_OUT)/mutants --work build/survivors
	python3 scripts/survivors/run.py --report $(SIGNOFF_OUT_140)/mutants --work build/survivors_140

# One level: the command, then every own check and its self-test on the level's layout
# make signoff gives the two grades 6 and 5 cores, since the extra rules hold four more beside them.
SIGNOFF_JOBS ?= 12
signoff-level:
	mkdir -p build/signoff
	-signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_OUT).command
	-{ $(MAKE) --no-print-directory own-checks $(FINAL_CHECKS) && \
	   $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DIR)/final.def && \
	   $(PAD_LIST) --out $(SIGNOFF_OUT)-pads.rst && \
	   $(MAKE) --no-print-directory views-signoff VIEWS_SIGNOFF=$(SIGNOFF_OUT); }; echo $$? > $(SIGNOFF_OUT).own
	-{ $(MAKE) --no-print-directory own-checks-selftest $(FINAL_CHECKS) && \
	   $(MAKE) --no-print-directory views-selftest VIEWS_SIGNOFF=$(SIGNOFF_OUT); }; echo $$? > $(SIGNOFF_OUT).selftest
	echo "command $$(cat $(SIGNOFF_OUT).command), own checks $$(cat $(SIGNOFF_OUT).own), self-tests $$(cat $(SIGNOFF_OUT).selftest)" \
	  > $(SIGNOFF_STATUS)
	@echo "signoff: $(CONFIG): $$(cat $(SIGNOFF_STATUS))"

# The 140 MHz grade on the same layout: the command with its own constraints and runs,
# and the views' timing against it
# The other own checks hold the layout, its views and its currents, which the 160 MHz
# level checks at the shorter period and the higher power. The two commands run
# side by side, sharing the cores that the extra rules leave.
signoff-level-140:
	mkdir -p build/signoff
	-signoff run $(CONFIG_140) -j $(SIGNOFF_JOBS_140) --record --out $(SIGNOFF_OUT_140); echo $$? > $(SIGNOFF_OUT_140).command
	-$(MAKE) --no-print-directory views-signoff-140; echo $$? > $(SIGNOFF_OUT_140).views
	echo "command $$(cat $(SIGNOFF_OUT_140).command), views $$(cat $(SIGNOFF_OUT_140).views)" > $(SIGNOFF_STATUS_140)
	@echo "signoff: $(CONFIG_140): $$(cat $(SIGNOFF_STATUS_140))"

doc-pads: $(FINAL_DIR)/final.def
	$(PAD_LIST) --out doc/pads.rst

# Time from a fault at the pin to every PWM pad low, on the final layout and a sign-off run's parasitics,
# at the period of each grade's SDC
# A layout given on the command line (FINAL_DIR=...) is taken as it stands.
FAULT_SDC ?= constraints/func.sdc
FAULT_SDC_140 ?= constraints/func_140.sdc
FAULT_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
FAULT_WORK ?= build/scripts/fault_response
FAULT_THREADS ?= 4
FAULT_LAYOUT = $(if $(filter command line,$(origin FINAL_DIR)),,$(FINAL_DIR)/final.def)
FAULT_RESPONSE = $(OWN_TOOLS) python3 scripts/fault_response.py --design $(FINAL_DIR)/final.def --spef $(FAULT_SPEF) \
  --threads $(FAULT_THREADS)

.PHONY: fault-response fault-response-selftest
fault-response: $(FAULT_LAYOUT)
	$(FAULT_RESPONSE) --sdc $(FAULT_SDC) --work $(FAULT_WORK)/$(basename $(notdir $(FAULT_SDC)))
	@test -f $(FAULT_SDC_140) || { echo "fault-response: FAIL, the 140 MHz constraints $(FAULT_SDC_140) are missing"; exit 1; }
	$(FAULT_RESPONSE) --sdc $(FAULT_SDC_140) --work $(FAULT_WORK)/$(basename $(notdir $(FAULT_SDC_140)))

# The report on altered copies of the SDC, which must stop it or miss
fault-response-selftest: $(FAULT_LAYOUT)
	$(FAULT_RESPONSE) --sdc $(FAULT_SDC) --work $(FAULT_WORK)/selftest --self-test
	@echo "fault-response-selftest: every altered SDC stopped the report or missed"

# Cells that the layout's repair resized or added, with their power in each grade's sign-off run
.PHONY: repair-report
repair-report:
	python3 scripts/repair_report.py --synthesized $(SYNTH_DIR)/pwmc_chip.v --final $(FINAL_DIR)/final.v \
	  --instances $(SIGNOFF_OUT)/power/instances.tsv
	python3 scripts/repair_report.py --synthesized $(SYNTH_DIR)/pwmc_chip.v --final $(FINAL_DIR)/final.v \
	  --instances $(SIGNOFF_OUT_140)/power/instances.tsv
