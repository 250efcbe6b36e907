# ----------------------------------------------------------------------------
# checks.mk
# Project checks that the sign-off command does not make
# ----------------------------------------------------------------------------

CHECKS_DIR      ?= build/checks
PLACED_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
CHECKS_DATABASE ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(PLACED_DATABASE))
SCAN_CHAIN_DIR  ?= $(FLOW_WORK)/scan
SLVT_LIMIT      ?= 30

# An existing database is checked as it stands. make place runs first only
# when the database is missing, so rerun it after a change to the design.
PLACED_PREREQUISITE   = $(if $(wildcard $(PLACED_DATABASE)),,place)
DATABASE_PREREQUISITE = $(if $(wildcard $(CHECKS_DATABASE)),,place)

CHECK_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: checks checks-fail fourstate fourstate-fails scan-shift scan-shift-fails \
        slvt-share slvt-share-fails bus-stages bus-stages-fails \
        clock-tree clock-tree-fails spare-cells spare-cells-fails

checks: fourstate scan-shift slvt-share bus-stages clock-tree spare-cells

checks-fail: fourstate-fails scan-shift-fails slvt-share-fails bus-stages-fails \
             clock-tree-fails spare-cells-fails

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

fourstate:
	scripts/fourstate.sh $(CHECKS_DIR)/fourstate rtl

# The bench must reject the RTL with the reset of cr_slot_start removed
fourstate-fails:
	rm -rf $(CHECKS_DIR)/fourstate_bad
	mkdir -p $(CHECKS_DIR)/fourstate_bad
	cp -r rtl $(CHECKS_DIR)/fourstate_bad/rtl
	patch -s -d $(CHECKS_DIR)/fourstate_bad -p1 < tests/cases/fourstate_slot_start_no_reset.patch
	if scripts/fourstate.sh $(CHECKS_DIR)/fourstate_bad/work $(CHECKS_DIR)/fourstate_bad/rtl \
	     | tee $(CHECKS_DIR)/fourstate_bad/run.log; then \
	  echo "fourstate-fails: the patched RTL passed"; exit 1; \
	fi
	grep -q '^FAIL clk_core cycle 3: cr_slot_start = [xX]' $(CHECKS_DIR)/fourstate_bad/run.log
	@echo "fourstate-fails: the missing reset was found as expected"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-shift: $(PLACED_PREREQUISITE)
	scripts/scan_shift.sh $(PLACED_DATABASE) $(SCAN_CHAIN_DIR) $(CHECKS_DIR)/scan_shift

# The flush must reject a netlist with positions 600 and 601 of chain 3
# swapped, which keeps the length and the scan output, and with chain 5 open
# at position 700. One simulation serves both.
scan-shift-fails: $(PLACED_PREREQUISITE)
	mkdir -p $(CHECKS_DIR)
	if scripts/scan_shift.sh $(PLACED_DATABASE) $(SCAN_CHAIN_DIR) $(CHECKS_DIR)/scan_shift_bad \
	     tests/cases/scan_cells_swapped.tcl tests/cases/scan_link_broken.tcl \
	     | tee $(CHECKS_DIR)/scan_shift_bad.log; then \
	  echo "scan-shift-fails: the bad chains were not found"; exit 1; \
	fi
	grep -q '^FAIL chain 3 position 60[01] ' $(CHECKS_DIR)/scan_shift_bad.log
	grep -q '^FAIL scan_out\[5\] after 1308 edges: [xz],' $(CHECKS_DIR)/scan_shift_bad.log
	@echo "scan-shift-fails: the swapped cells and the open link were found as expected"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt-share: $(DATABASE_PREREQUISITE)
	SLVT_LIMIT=$(SLVT_LIMIT) CHECK_DATABASE=$(CHECKS_DATABASE) \
	  $(CHECK_OPENROAD) scripts/slvt_share.tcl

# The check must reject the database with every logic cell made SLVT
slvt-share-fails: $(DATABASE_PREREQUISITE)
	mkdir -p $(CHECKS_DIR)
	if SLVT_LIMIT=$(SLVT_LIMIT) CHECK_DATABASE=$(CHECKS_DATABASE) \
	     CHECK_EDIT=tests/cases/slvt_all_swapped.tcl \
	     $(CHECK_OPENROAD) scripts/slvt_share.tcl | tee $(CHECKS_DIR)/slvt_share_bad.log; then \
	  echo "slvt-share-fails: the SLVT database passed"; exit 1; \
	fi
	grep -q '^SLVT SHARE FAIL: ' $(CHECKS_DIR)/slvt_share_bad.log
	@echo "slvt-share-fails: the SLVT database was rejected as expected"

# ----------------------------------------------------------------------------
# Pass-through bus stages
# ----------------------------------------------------------------------------

bus-stages: $(DATABASE_PREREQUISITE)
	CHECK_DATABASE=$(CHECKS_DATABASE) $(CHECK_OPENROAD) scripts/bus_stages.tcl

# The check must reject bit 100 with stage 2 bypassed, and stage 1 moved to
# the east edge
bus-stages-fails: $(DATABASE_PREREQUISITE)
	mkdir -p $(CHECKS_DIR)
	if CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_EDIT=tests/cases/bus_stage_bypassed.tcl \
	     $(CHECK_OPENROAD) scripts/bus_stages.tcl | tee $(CHECKS_DIR)/bus_bypassed.log; then \
	  echo "bus-stages-fails: the bypassed stage passed"; exit 1; \
	fi
	grep -qF 'FAIL stage 1 of bus_in_data[100] (u_bus_stage1.out_data[100]$$_DFF_P_) reaches port bus_out_data[100]' \
	  $(CHECKS_DIR)/bus_bypassed.log
	if CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_EDIT=tests/cases/bus_stage1_moved.tcl \
	     $(CHECK_OPENROAD) scripts/bus_stages.tcl | tee $(CHECKS_DIR)/bus_moved.log; then \
	  echo "bus-stages-fails: the moved stage passed"; exit 1; \
	fi
	grep -q '^FAIL stage 1 lies at 0\.9' $(CHECKS_DIR)/bus_moved.log
	@echo "bus-stages-fails: the bypassed and the moved stage were rejected as expected"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The grid, mix and masters are the flow's settings in flow/config.mk
SPARE_SETTINGS = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' flow/config.mk | \
                   sed -n 's/^export \(SPARE_[A-Z_]*\) *= *\(.*\)$$/\1="\2"/p')
SPARE_REACH ?= 25

spare-cells: $(DATABASE_PREREQUISITE)
	$(SPARE_SETTINGS) SPARE_REACH=$(SPARE_REACH) CHECK_DATABASE=$(CHECKS_DATABASE) \
	  $(CHECK_OPENROAD) scripts/spare_cells.tcl

# The check must reject the database with one spare NAND2 driving a scan link
spare-cells-fails: $(DATABASE_PREREQUISITE)
	mkdir -p $(CHECKS_DIR)
	if $(SPARE_SETTINGS) SPARE_REACH=$(SPARE_REACH) CHECK_DATABASE=$(CHECKS_DATABASE) \
	     CHECK_EDIT=tests/cases/spare_output_loaded.tcl \
	     $(CHECK_OPENROAD) scripts/spare_cells.tcl | tee $(CHECKS_DIR)/spare_cells_bad.log; then \
	  echo "spare-cells-fails: the loaded spare passed"; exit 1; \
	fi
	grep -q '^FAIL spare_c3_r4_nand2x1_0/Y drives ' $(CHECKS_DIR)/spare_cells_bad.log
	@echo "spare-cells-fails: the loaded spare output was rejected as expected"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The parasitics are read from the SPEF of the same name beside the database,
# so a placed database fails for want of them. make finish runs first only
# when no database exists.
CLOCK_TREE_PREREQUISITE = $(if $(wildcard $(CHECKS_DATABASE)),,finish)

clock-tree: $(CLOCK_TREE_PREREQUISITE)
	FLOW_HOME=$(FLOW_HOME) CHECK_DATABASE=$(CHECKS_DATABASE) \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl

# The check must reject the database with four hold buffers in front of the
# rclk driver of the first SRAM, which arrives last, at SS and at FF, and the
# database whose busiest register leaf is driven by a delay cell
CLOCK_TREE_LATE_PIN = g_lane\[0\]\.g_half\[0\]\.u_qtable\.u_table\.g_depth128\.u_macro/rclk

clock-tree-fails: $(CLOCK_TREE_PREREQUISITE)
	mkdir -p $(CHECKS_DIR)
	if FLOW_HOME=$(FLOW_HOME) CHECK_DATABASE=$(CHECKS_DATABASE) \
	     CHECK_MODES=func CHECK_CORNERS="SS FF" CHECK_EDIT=tests/cases/clock_tree_sram_late.tcl \
	     $(CHECK_OPENROAD) scripts/clock_tree.tcl | tee $(CHECKS_DIR)/clock_tree_bad.log; then \
	  echo "clock-tree-fails: the late SRAM clock passed"; exit 1; \
	fi
	grep -qx 'FAIL clk_core func SS skew [0-9.]* ps is over the limit of 100 ps, earliest .*, latest $(CLOCK_TREE_LATE_PIN)' \
	  $(CHECKS_DIR)/clock_tree_bad.log
	grep -qx 'FAIL clk_core func FF skew [0-9.]* ps is over the limit of 60 ps, earliest .*, latest $(CLOCK_TREE_LATE_PIN)' \
	  $(CHECKS_DIR)/clock_tree_bad.log
	if FLOW_HOME=$(FLOW_HOME) CHECK_DATABASE=$(CHECKS_DATABASE) \
	     CHECK_MODES=func CHECK_CORNERS=SS CHECK_EDIT=tests/cases/clock_tree_leaf_weak.tcl \
	     $(CHECK_OPENROAD) scripts/clock_tree.tcl | tee $(CHECKS_DIR)/clock_tree_weak.log; then \
	  echo "clock-tree-fails: the weak leaf driver passed"; exit 1; \
	fi
	grep -q '^FAIL clk_core func SS slew [0-9.]* ps at .* is over the limit of 120 ps, [0-9]* tree pins over' \
	  $(CHECKS_DIR)/clock_tree_weak.log
	@echo "clock-tree-fails: the late SRAM clock and the weak leaf driver were rejected as expected"

# Cell area per 10 um bin, read before detailed routing
.PHONY: density-map
density-map:
	CHECK_DATABASE=$(CHECKS_DATABASE) $(CHECK_OPENROAD) scripts/density_map.tcl
