# ----------------------------------------------------------------------------
# eco.mk
# Patched sources, physical ECO and sign-off of the ECO revision
# ----------------------------------------------------------------------------

ECO_SOURCES  := build/eco/src
ECO_PATCH    := eco/arrowroot_sch_eco.patch
ECO_FUNCTION := build/signoff/eco_function
ECO_CORES    ?= 3

ECO_RESULTS  := $(FLOW_WORK)/results/asap7/arrowroot_sch/eco
ECO_LOGS     := $(FLOW_WORK)/logs/asap7/arrowroot_sch/eco
ECO_REPORTS  := $(FLOW_WORK)/reports/asap7/arrowroot_sch/eco

.PHONY: eco-rtl eco-bench eco-synth eco-route eco eco-layers views-eco views-eco-850 signoff-eco signoff-eco-checks signoff-eco-run

# rtl/ and tb/ stay frozen so that make still builds the base. The design
# files of both grades name their files from the project root, so the
# copies' entries are moved under the copy after patching.
eco-rtl:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb design.json design_850.json $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(ECO_PATCH) || { echo "eco-rtl: $(ECO_PATCH) does not apply to the current sources"; exit 1; }
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SOURCES)/\1/#g' $(ECO_SOURCES)/design.json $(ECO_SOURCES)/design_850.json

eco-bench: eco-rtl
	signoff run signoff/arrowroot_sch_eco.toml --only lock,design,bench,coverage,mutants \
	  -j $(ECO_CORES) --out $(ECO_FUNCTION)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The patched sources are mapped with the base revision's synthesis settings
# as the flow variant eco. The netlist is the sign-off reference of the ECO
# and the source of the cones that the physical ECO copies. Its constraints
# take the grade from grade.tcl beside them, as the base's do.
ECO_ORFS  = $(ORFS) FLOW_VARIANT=eco
ECO_LATER = $(LATER) FLOW_VARIANT=eco

eco-synth: eco-rtl
	$(STAGE) eco-netlist - $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_SOURCES)/rtl/*.sv flow/config.mk@Design flow/config.mk@Synthesis \
	  -- $(ECO_ORFS) RTL_FILES="$$(echo $(CURDIR)/$(ECO_SOURCES)/rtl/*.sv)" \
	     do-yosys-canonicalize do-yosys
	cp constraints/grade.tcl $(ECO_RESULTS)/grade.tcl

# ----------------------------------------------------------------------------
# Physical ECO
# ----------------------------------------------------------------------------

# The two clock-gate enables that the patch changes. Their fan-in cones are
# copied from the patched netlist onto the routed base.
ECO_PINS := u_match.u_pointer_gate.u_icg/ENA u_match.u_configuration_gate.u_icg/ENA

# Start database, by its name among the base revision's results
ECO_START ?= 6_final

# The router reads the whole block again, so it gets the base route's cores
ECO_ROUTE_CORES ?= $(ROUTE_CORES)

# metal: the cones are built from the base's spare cells by rewiring, and
# only metal and via layers change (eco/eco_metal.tcl). placed: release
# 1.1's stage, which places new cells for the cones (eco/eco_route.tcl);
# it still runs on the spare-cell base, but the sign-off configuration's
# goals of no added cell then fail.
ECO_METHOD ?= metal
ECO_SCRIPT := $(if $(filter placed,$(ECO_METHOD)),eco/eco_route.tcl,eco/eco_metal.tcl)

# Spare clusters, nearest first, whose setup slack the metal change compares
ECO_CANDIDATES ?= 3

eco-route: eco-synth finish
	$(STAGE) eco-cones eco-netlist $(ECO_RESULTS)/eco_cones.txt \
	  eco/eco_cones.tcl \
	  -- $(ECO_LATER) run RUN_SCRIPT=$(CURDIR)/eco/eco_cones.tcl \
	     RUN_LOG_NAME_STEM=eco_cones ECO_PINS="$(ECO_PINS)"
	$(STAGE) eco-route finish $(ECO_RESULTS)/6_1_fill.odb \
	  $(ECO_SCRIPT) $(ECO_RESULTS)/eco_cones.txt $(LATER_CONFIG)@Detailed\ route \
	  -- $(ECO_LATER) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) \
	     RUN_LOG_NAME_STEM=eco_route ECO_START=$(ECO_START) ECO_CANDIDATES=$(ECO_CANDIDATES)

# The stock final report and GDS merge, as the base's finish runs them
eco: eco-route
	$(STAGE) eco-finish eco-route $(ECO_RESULTS)/6_final.odb \
	  flow/final_layer_rc.tcl flow/final_corners.tcl $(LATER_CONFIG)@Finish \
	  -- $(ECO_LATER) do-6_report
	$(STAGE) eco-gds eco-finish $(ECO_RESULTS)/6_final.gds \
	  -- $(ECO_LATER) do-gds

# The GDS layers and masks that the ECO revision changes against the base
# (a report for the Integration Notes; the sign-off frozen check judges)
ECO_LAYERS_REPORT ?= build/eco/layers.txt
eco-layers: eco
	$(or $(PYTHON_EXE),python3) scripts/gds_layer_diff.py $(FLOW_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/6_final.gds $(ECO_LAYERS_REPORT)

# Hand-off views of the ECO revision at both grades, as the base's
views-eco: eco
	$(call view_set,$(VIEWS_DIR)/eco,$(ECO_RESULTS),arrowroot_sch_eco,$(ECO_LATER),1250,none)

views-eco-850: eco
	$(call view_set,$(VIEWS_DIR)_850/eco,$(ECO_RESULTS),arrowroot_sch_eco_850,$(ECO_LATER),1176,$(CONTROL_850_SDC))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

ECO_SIGNOFF_OUT ?= build/signoff/arrowroot_sch_eco
ECO_DATABASE    := $(ECO_RESULTS)/6_final.odb

# The project's own checks on the ECO database, with the patched RTL for
# the four-state simulation and the ECO's SLVT limit. Their logs go to a
# folder of their own.
ECO_SLVT_LIMIT ?= 32
signoff-eco-checks: eco
	rm -f $(CHECKS_DIR)/eco_status.txt
	mkdir -p $(CHECKS_DIR)
	scripts/fourstate.sh $(CHECKS_DIR)/eco/fourstate $(ECO_SOURCES)/rtl \
	  || echo fourstate >> $(CHECKS_DIR)/eco_status.txt
	$(MAKE) --no-print-directory -k scan-shift slvt-share bus-stages clock-tree \
	  CHECKS_DIR=$(CHECKS_DIR)/eco CHECKS_DATABASE=$(ECO_DATABASE) \
	  PLACED_DATABASE=$(ECO_DATABASE) SCAN_CHAIN_DIR=$(FLOW_WORK)/scan_tree \
	  SLVT_LIMIT=$(ECO_SLVT_LIMIT) || echo checks >> $(CHECKS_DIR)/eco_status.txt
	$(MAKE) --no-print-directory check-floorplan FLOW_VARIANT=eco \
	  CHECK_DATABASE=$(ECO_DATABASE) || echo check-floorplan >> $(CHECKS_DIR)/eco_status.txt
	test ! -s $(CHECKS_DIR)/eco_status.txt

# Both grades of the ECO database, side by side
signoff-eco-run: eco
	mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	status=0; \
	signoff run signoff/arrowroot_sch_eco.toml -D results=$(ECO_RESULTS) -D base=$(FLOW_RESULTS) \
	  --record -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1 & slow_grade=$$!; \
	signoff run signoff/arrowroot_sch_eco_850.toml -D results=$(ECO_RESULTS) -D base=$(FLOW_RESULTS) \
	  --record -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT)_850 > $(ECO_SIGNOFF_OUT)_850.log 2>&1 & fast_grade=$$!; \
	wait $$slow_grade || status=1; \
	wait $$fast_grade || status=1; \
	tail -n 2 $(ECO_SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT)_850.log; \
	exit $$status

signoff-eco: eco
	rm -f $(CHECKS_DIR)/eco_signoff_status.txt
	mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory signoff-eco-checks || echo checks >> $(CHECKS_DIR)/eco_signoff_status.txt
	$(MAKE) --no-print-directory signoff-eco-run || echo sign-off >> $(CHECKS_DIR)/eco_signoff_status.txt
	test ! -s $(CHECKS_DIR)/eco_signoff_status.txt
