# ----------------------------------------------------------------------------
# Makefile
# Build, flow and check targets of arrowroot_sch
# ----------------------------------------------------------------------------

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
FLOW_DIR   ?= build/flow
FLOW_CORES ?= 8
RTL_FILES  ?= rtl/*.sv
RTL_SOURCES := $(sort $(wildcard $(RTL_FILES)))

FLOW_WORK    := $(abspath $(FLOW_DIR))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/arrowroot_sch/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/arrowroot_sch/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps

# The platform resets DONT_USE_CELLS after the design settings are read, so
# the list is given on the command line. DFFHQx4 has no scan equivalent.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own make is called by name, not through $(MAKE), so that
# make -n prints the flow's stages instead of running them.
FLOW_MAKE ?= make
ORFS := $(FLOW_MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        FLOW_HOME=$(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        PROJECT_ROOT=$(CURDIR) \
        WORK_HOME=$(FLOW_WORK) \
        NUM_CORES=$(FLOW_CORES) \
        RTL_FILES="$(abspath $(RTL_SOURCES))" \
        DONT_USE_CELLS="$(DONT_USE_CELLS)"

STAGE := flow/stage.sh $(FLOW_STAMPS)

FLOOR_HOOKS := flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
               flow/post_floorplan.tcl flow/bus_regions.tcl \
               flow/pdn.tcl flow/scan_swap.tcl

.PHONY: netlist synth floorplan global-place place synth-count

netlist:
	$(STAGE) netlist - $(FLOW_RESULTS)/1_2_yosys.v \
	  $(RTL_SOURCES) flow/config.mk@Design flow/config.mk@Synthesis \
	  -- $(ORFS) do-yosys-canonicalize do-yosys

# The constraints join the netlist here, so that a change to them alone
# does not repeat the mapping.
synth: netlist
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	cp constraints/grade.tcl $(FLOW_RESULTS)/grade.tcl
	$(STAGE) synth netlist $(FLOW_RESULTS)/1_synth.odb \
	  constraints/func.sdc constraints/grade.tcl flow/config.mk@Design \
	  -- $(ORFS) do-1_synth

floorplan: synth
	$(STAGE) floorplan synth $(FLOW_RESULTS)/2_floorplan.odb \
	  $(FLOOR_HOOKS) flow/config.mk@Design flow/config.mk@Floorplan \
	  -- $(ORFS) do-floorplan

global-place: floorplan
	$(STAGE) global-place floorplan $(FLOW_RESULTS)/3_3_place_gp.odb \
	  flow/post_global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
	  flow/config.mk@Design flow/config.mk@Placement \
	  -- $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	$(STAGE) place global-place $(FLOW_RESULTS)/3_place.odb \
	  flow/connect_supplies.tcl flow/config.mk@Design flow/config.mk@Placement \
	  -- $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Per-unit instance count from a hierarchical mapping of the same sources
synth-count: netlist
	cd $(FLOW_WORK) && \
	  LIB_FILES="$$($(ORFS) -s print-LIB_FILES | sed 's/^LIB_FILES: //')" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  CANONICAL=$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  yosys -q -c $(CURDIR)/flow/synth_count.tcl -l synth_count.log

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

CHECK_RUN := $(ORFS) run CHECK_SYNTH_DATABASE=$(FLOW_RESULTS)/1_synth.odb

.PHONY: ci-flow check-placed check-floorplan check-floorplan-fails

# Synthesis through global placement, then the flow and floorplan checks
ci-flow: global-place
	$(MAKE) --no-print-directory -k check-placed check-floorplan \
	  CHECK_DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_LEGALIZE=1

CHECK_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
CHECK_LEGALIZE ?= 0

check-placed:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_DATABASE=$(CHECK_DATABASE) \
	  CHECK_LEGALIZE=$(CHECK_LEGALIZE)

check-floorplan:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$(CHECK_DATABASE) \
	  CHECK_LEGALIZE=$(CHECK_LEGALIZE)

# The check must reject a database with one arrival pin on the east edge
check-floorplan-fails:
	if $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	     RUN_LOG_NAME_STEM=check_floorplan_fails CHECK_DATABASE=$(CHECK_DATABASE) \
	     CHECK_EDIT=$(CURDIR)/tests/cases/pin_on_wrong_edge.tcl; then \
	  echo "check-floorplan-fails: the moved pin was not found"; exit 1; \
	fi
	grep -q 'FAIL port arr_valid\[0\] is on the east edge, not west' \
	  $(FLOW_LOGS)/check_floorplan_fails.log
	if $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	     RUN_LOG_NAME_STEM=check_floorplan_outline CHECK_DATABASE=$(CHECK_DATABASE) \
	     FROZEN_CORE_SIZE="125.550 188.190"; then \
	  echo "check-floorplan-fails: the wrong frozen outline was not found"; exit 1; \
	fi
	grep -q 'FAIL core 125.496 x 188.190 um, frozen outline 125.550 x 188.190 um' \
	  $(FLOW_LOGS)/check_floorplan_outline.log
	if $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	     RUN_LOG_NAME_STEM=check_floorplan_macro CHECK_DATABASE=$(CHECK_DATABASE) \
	     CHECK_EDIT=$(CURDIR)/tests/cases/macro_off_track.tcl; then \
	  echo "check-floorplan-fails: the register file off its tracks was not found"; exit 1; \
	fi
	grep -qF 'FAIL macro g_lane[1].u_link.u_link.g_depth128.u_macro has its M4 pins off the M4 tracks' \
	  $(FLOW_LOGS)/check_floorplan_macro.log
	if $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	     RUN_LOG_NAME_STEM=check_floorplan_bus_pins CHECK_DATABASE=$(CHECK_DATABASE) \
	     CHECK_EDIT=$(CURDIR)/tests/cases/bus_pins_adjacent.tcl; then \
	  echo "check-floorplan-fails: the bus pin beside its neighbour was not found"; exit 1; \
	fi
	grep -qE 'FAIL bus pins on the west edge stand 0.0[0-9]+ um apart on M[46]' \
	  $(FLOW_LOGS)/check_floorplan_bus_pins.log
	@echo "check-floorplan-fails: the moved pin, the wrong outline, the off-track register file and the crowded bus pin were rejected as expected"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

.PHONY: report-placed ir-estimate report-critical

# Setup at SS, hold at FF, the five worst paths and the threshold mix
report-placed:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed CHECK_DATABASE=$(CHECK_DATABASE)

# Hold delay cells on the D inputs of the worst setup endpoints at both
# grades, on a routed database with its SPEF
report-critical:
	$(LATER) run RUN_SCRIPT=$(CURDIR)/scripts/critical_d_cells.tcl \
	  RUN_LOG_NAME_STEM=critical_d_cells CHECK_DATABASE=$(FINAL_DATABASE)

# Static drop of the grid with 6.4 mW on every register file
ir-estimate:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=ir_estimate CHECK_DATABASE=$(CHECK_DATABASE)

# ----------------------------------------------------------------------------
# Clock tree, routing and sign-off
# ----------------------------------------------------------------------------

# Each later stage starts from 3_place.odb through flow/stage.sh in the same
# way, with its hooks and its section of the settings as inputs.
include flow/later.mk

include flow/checks.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# From a clean checkout this builds the level to GDS, runs the project's own
# checks on the final database and then the sign-off command at both grades
# side by side, whose figures go to runs/signoff.csv. The ECO revision
# follows on the routed base (eco/eco.mk). A failing own check or revision
# does not stop the others; each miss is written to the status file, and the
# last line fails if there is one. No recipe line that runs a tool also
# calls $(MAKE), since make -n runs such lines.
SIGNOFF_CORES  ?= 7
SIGNOFF_DIR    ?= build/signoff
SIGNOFF_OUT    ?= $(SIGNOFF_DIR)/arrowroot_sch
SIGNOFF_STATUS := $(SIGNOFF_DIR)/status.txt
FINAL_DATABASE := $(FLOW_RESULTS)/6_final.odb

.PHONY: signoff signoff-checks signoff-base signoff-status

signoff-checks: gds
	rm -f $(SIGNOFF_DIR)/checks_status.txt
	mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory -k checks clock-tree \
	  CHECKS_DATABASE=$(FINAL_DATABASE) PLACED_DATABASE=$(FINAL_DATABASE) \
	  SCAN_CHAIN_DIR=$(FLOW_WORK)/scan_tree || echo checks >> $(SIGNOFF_DIR)/checks_status.txt
	$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(FINAL_DATABASE) \
	  || echo check-floorplan >> $(SIGNOFF_DIR)/checks_status.txt
	test ! -s $(SIGNOFF_DIR)/checks_status.txt

# Both grades of the base database, side by side
signoff-base: gds
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/arrowroot_sch.toml -D results=$(FLOW_RESULTS) --record \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & slow_grade=$$!; \
	signoff run signoff/arrowroot_sch_850.toml -D results=$(FLOW_RESULTS) --record \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)_850 > $(SIGNOFF_OUT)_850.log 2>&1 & fast_grade=$$!; \
	wait $$slow_grade || status=1; \
	wait $$fast_grade || status=1; \
	tail -n 2 $(SIGNOFF_OUT).log $(SIGNOFF_OUT)_850.log; \
	exit $$status

signoff: gds
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-checks || echo "own checks of the base" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-base || echo "sign-off of the base" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-eco || echo "ECO revision" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-status

signoff-status:
	if [ -s $(SIGNOFF_STATUS) ]; then echo "make signoff failed:"; cat $(SIGNOFF_STATUS); exit 1; fi

# ----------------------------------------------------------------------------
# Function and models
# ----------------------------------------------------------------------------

.PHONY: bench model

bench:
	signoff run signoff/arrowroot_sch.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function

# Murphi models, outside CI (Debian package rumur)
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

ci:
	scripts/ci.sh
