# ----------------------------------------------------------------------------
# config_later.mk
# OpenROAD flow settings from clock tree to GDS
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/flow/config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/cts_wire_rc.tcl

# Leaf clusters are sized for the 60 ps clock-pin slew limit at TT (plan,
# Clocking and resets). Smaller buffers serve the leaves, BUFx12 the trunk.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 20
export SRAM_CLOCK_BUFFER      = BUFx12_ASAP7_75t_L

# Level nets of the tree get a buffer every 40 um of wire. In run F11 one
# BUFx12 drove the south half of the gate tree's first level, 13 leaf
# buffers and four clock gates over 59 fF of wire, and its far pins saw
# 124 to 139 ps of slew at TT.
export CTS_BUF_DISTANCE       = 40

# A leaf's registers lie within this many um (Manhattan) of their leaf
# buffer, or the leaf is split (cts_repair.tcl)
export CTS_LEAF_REACH         = 20

# Balance of the gated subtrees after the tree (cts_balance.tcl): chains of
# BUFx4 (about 29 ps each at SS) set each group of registers within 15 ps
# of the target, half a chain buffer; a late gate may move to a point of
# the tree up to 40 um away.
export CTS_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE  = 15
export CTS_BALANCE_STEP       = 30
export CTS_BALANCE_DISTANCE   = 40
export CTS_BALANCE_ROUNDS     = 4

# Buffers on the wire from the clk_core pin to the tree's root
export ROOT_BUFFER            = BUFx12_ASAP7_75t_L
export ROOT_BUFFER_STEP       = 50

# The stock repair after the tree runs before the port budgets can refer
# to the built tree, so it is skipped and run again from the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_repair.tcl
export TREE_SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc
export SCAN_TREE_DIR          = $(WORK_HOME)/scan_tree

# Setup at sign-off read 48 ps below the flow's global-route estimate on
# the first routed pass (-11.9 against +36.5 ps), so repair aims higher.
# Its worst hold slack fell 7.1 ps from the tree stage to sign-off (+13.4
# to +6.3 ps), so the hold margin is that drift and 2.9 ps more (plan,
# Clocking and resets).
export SETUP_SLACK_MARGIN     = 30
export HOLD_SLACK_MARGIN      = 10

# Hold delay cells on D of this many worst setup endpoints move to the
# short branch (hold_relocate.tcl)
export HOLD_RELOCATE_ENDPOINTS = 200

# Delay cells that hold repair after the tree may use (cts_repair.tcl)
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* \
                                HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Design repair here and after global routing aims 15% under the slew and
# capacitance limits. With none, the routed first pass had 23 pins up to
# 39 ps over the 320 ps limit at SS.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/route_sram_pins.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/route_spread.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/route_fill.tcl

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The router saves the guides of its final routes (-save_guide_updates;
# the other arguments are the stock ones), so that the repair in its
# closing hook can route the nets that it changed in the same session.
export DETAILED_ROUTE_ARGS    = -droute_end_iter 64 -save_guide_updates \
                                -verbose 1 -drc_report_iter_step 5
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/route_drt_repair.tcl

# Repair on parasitics extracted from the routed wires: the first routed
# pass missed setup by 11.9 ps and slew on 25 pins, all met at global route.
# It is off in the router's session. Its second detailed route repeats the
# router's whole pin-access pass, and the sign-off round for ECOs (read the
# routed database and sign-off's parasitics, repair, route the changed nets)
# serves the same purpose as a stage of its own.
export ROUTE_REPAIR_IN_SESSION   = 0
export ROUTE_REPAIR_SETUP_MARGIN = 10
export ROUTE_REPAIR_HOLD_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Threshold swaps keep every wire, so the repair and route-fix stages swap
# first and buffer only what is still short. The base keeps SLVT at or
# below 30% (plan, section 9), so the swaps stop at 28%.
export VT_SLVT_LIMIT          = 28

# The route-fix stage swaps up to this setup slack at the flow's period,
# above the detailed router's spread of about 5 ps between runs
export ROUTE_FIX_SETUP_TARGET = 8

# Clock nets over this transition at SS get a larger driver in the repair
# stage, 10 ps under the tree limit of 120 ps (plan, section 12.4)
export CLOCK_SLEW_TARGET      = 110

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_ROOT)/flow/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/final_corners.tcl

# The register-file macros have no layout, so the merge keeps them empty
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Liberty of the typical corner, for the TT timing model
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
