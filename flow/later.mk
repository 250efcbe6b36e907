# ----------------------------------------------------------------------------
# later.mk
# Clock tree, routing, GDS and hand-off views
# ----------------------------------------------------------------------------

# Included by the Makefile, whose ORFS, STAGE and FLOW_* settings it uses.
# The later stages read flow/config_later.mk, which includes flow/config.mk.

LATER_CONFIG := flow/config_later.mk
LATER := $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(LATER_CONFIG)

VIEWS_DIR ?= build/views
VIEWS_WORK := $(abspath $(VIEWS_DIR))

CTS_HOOKS := flow/cts_wire_rc.tcl flow/cts_prepare.tcl flow/cts_repair.tcl flow/cts_balance.tcl \
             flow/hold_relocate.tcl \
             flow/scan_restitch.tcl flow/spread_bus_holds.tcl flow/report_grades.tcl

.PHONY: cts global-route route route-repair route-fix finish gds views views-850 views-period-fails

cts: place
	$(STAGE) cts place $(FLOW_RESULTS)/4_cts.odb \
	  $(CTS_HOOKS) constraints/func.sdc constraints/grade.tcl $(LATER_CONFIG)@Clock\ tree \
	  -- $(LATER) do-cts

global-route: cts
	$(STAGE) global-route cts $(FLOW_RESULTS)/5_1_grt.odb \
	  flow/route_sram_pins.tcl flow/route_spread.tcl flow/spread_bus_holds.tcl flow/report_grades.tcl \
	  $(LATER_CONFIG)@Global\ route \
	  -- $(LATER) do-5_1_grt

# The detailed router runs alone at its own thread count, which its
# memory allows (27.3 GB at 10 threads in run G1), and its result depends
# on it. The count is part of each routed stage's command and so of its
# stamp: a stage built at another count is built again.
ROUTE_CORES ?= 10

route: global-route
	$(STAGE) route global-route $(FLOW_RESULTS)/5_3_fillcell.odb \
	  flow/route_fill.tcl flow/route_drt_repair.tcl \
	  $(LATER_CONFIG)@Detailed\ route \
	  -- $(LATER) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Repair on the routed wires' parasitics, as a stage of its own on the
# routed database (flow/route_repair.tcl); it writes 5_route, which the
# finish stage reads
route-repair: route
	$(STAGE) route-repair route $(FLOW_RESULTS)/5_route.odb \
	  flow/route_repair.tcl flow/route_extract.tcl flow/report_grades.tcl \
	  flow/hold_repair.tcl flow/hold_relocate.tcl flow/vt_assign.tcl flow/clock_slew.tcl \
	  constraints/func.sdc constraints/grade.tcl \
	  $(LATER_CONFIG)@Clock\ tree $(LATER_CONFIG)@Detailed\ route $(LATER_CONFIG)@Routed\ repair \
	  -- $(LATER) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl \
	     RUN_LOG_NAME_STEM=5_4_route_repair

# The last violations of the repaired route, fixed by ECO on the routed
# database (flow/route_fix.tcl). It rewrites 5_route only where something
# is violated, so a second run on its own result changes nothing.
route-fix: route-repair
	$(STAGE) route-fix route-repair $(FLOW_RESULTS)/5_route.odb \
	  flow/route_fix.tcl flow/hold_relocate.tcl flow/route_extract.tcl flow/report_grades.tcl \
	  flow/hold_repair.tcl flow/vt_assign.tcl constraints/func.sdc constraints/grade.tcl \
	  $(LATER_CONFIG)@Clock\ tree $(LATER_CONFIG)@Detailed\ route $(LATER_CONFIG)@Routed\ repair \
	  -- $(LATER) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl \
	     RUN_LOG_NAME_STEM=5_5_route_fix

finish: route-fix
	$(STAGE) finish route-fix $(FLOW_RESULTS)/6_final.odb \
	  flow/final_layer_rc.tcl flow/final_corners.tcl flow/report_grades.tcl $(LATER_CONFIG)@Finish \
	  -- $(LATER) do-finish

gds: finish
	$(STAGE) gds finish $(FLOW_RESULTS)/6_final.gds \
	  -- $(LATER) do-gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# ASAP7 ships one extraction rule set, so every corner takes the same SPEF.
# Each timing model is written in a session with its corner alone. Every
# view set names its grade's core period, because the flow itself closes
# at the 850 MHz period of flow/config.mk.
# view_set: folder, results, name, flow command, core period in ps, SDC
# read after the functional constraints (or none). Shift mode clocks both
# clocks at 10 ns at either grade, so only the functional constraints'
# period is checked.
define view_set
	mkdir -p $(1)
	cp $(2)/6_final.gds $(1)/$(3).gds
	cp $(2)/6_final.v $(1)/$(3).v
	for corner in slow typical fast; do \
	  cp $(2)/6_final.spef $(1)/$(3)_$$corner.spef; \
	  $(4) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(abspath $(1)) VIEWS_NAME=$(3) \
	    CORE_PERIOD_PS=$(5) VIEWS_CONTROL_SDC=$(6); \
	done
	for mode in func shift; do \
	  $(4) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    VIEWS_MODE=$$mode VIEWS_DIR=$(abspath $(1)) VIEWS_NAME=$(3) \
	    CORE_PERIOD_PS=$(5) VIEWS_CONTROL_SDC=$(6); \
	done
	for view in $(3).lef $(3)_slow.lib $(3)_typical.lib $(3)_fast.lib \
	            $(3)_func.sdc $(3)_shift.sdc; do \
	  test -s $(1)/$$view || { echo "views: $(1)/$$view was not written"; exit 1; }; \
	done
	$(or $(PYTHON_EXE),python3) scripts/views_period.py $(1)/$(3)_func.sdc $(5)
endef

# The period check on constraints written at the 850 MHz period for a view
# set of the 800 MHz grade
views-period-fails:
	if $(or $(PYTHON_EXE),python3) scripts/views_period.py tests/cases/views_func_wrong_period.sdc 1250; then \
	  echo "views-period-fails: the check passed a view at the wrong period"; exit 1; fi

# The 850 MHz grade is signed off with clk_ctl at the testbench's period
CONTROL_850_SDC := $(CURDIR)/constraints/control_850.sdc

views: gds
	$(call view_set,$(VIEWS_DIR),$(FLOW_RESULTS),arrowroot_sch,$(LATER),1250,none)

views-850: gds
	$(call view_set,$(VIEWS_DIR)_850,$(FLOW_RESULTS),arrowroot_sch_850,$(LATER),1176,$(CONTROL_850_SDC))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

LAYOUT_PICTURE ?= runs/arrowroot_sch_layout.png

.PHONY: layout-picture

layout-picture: gds
	PICTURE_DATABASE=$(FLOW_RESULTS)/6_final.odb PICTURE_BOXES=$(FLOW_WORK)/picture_boxes.txt \
	  openroad -no_init -no_splash -exit flow/final_picture.tcl
	klayout -zz -rd gds=$(FLOW_RESULTS)/6_final.gds -rd boxes=$(FLOW_WORK)/picture_boxes.txt \
	  -rd png=$(LAYOUT_PICTURE) -rd width=600 -rd height=900 \
	  -r flow/final_picture.py
