# ----------------------------------------------------------------------------
# config.mk
# OpenROAD flow settings for arrowroot_sch
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM               = asap7
export DESIGN_NAME            = arrowroot_sch
export DESIGN_NICKNAME        = arrowroot_sch

export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The first threshold named gives the flip-flops and clock buffers
export ASAP7_USE_VT           = LVT RVT SLVT

# Synthesis maps at the slow corner, and every later stage times both
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow closes the 850 MHz grade, whose period constraints/grade.tcl
# reads; sign-off times the same database at 800 MHz as well
export CORE_PERIOD_PS         = 1176

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

# The stock full and half adder cells are slow on long carry chains, so
# adders are mapped by ABC with the rest of the logic.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL      = $(PROJECT_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL          = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL    = $(PROJECT_ROOT)/flow/macros.tcl
export PDN_TCL                = $(PROJECT_ROOT)/flow/pdn.tcl

export FLOOR_UTILIZATION      = 0.48
export FLOOR_ASPECT           = 1.5
export CORE_MARGIN            = 2.16

# Outline fixed at RTL freeze, from the frozen netlist at the utilization
# and aspect above. The die is 129.816 x 192.510 um.
export FROZEN_CORE_SIZE       = 125.496 188.190

# Cell area over region area of each bus stage's region (bus_regions.tcl)
export BUS_STAGE_DENSITY      = 0.60

# Rows are cut this far around every SRAM
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 0.54

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/post_global_place.tcl
export SCAN_CHAIN_DIR         = $(WORK_HOME)/scan
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/connect_supplies.tcl

# Spare cells (Design Plan, section 11): 48 clusters of 15 cells on a
# 6 x 8 grid over the core, 720 cells, about 1% of the block's instances
export SPARE_COLUMNS          = 6
export SPARE_ROWS             = 8
export SPARE_MIX              = INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
                                AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 \
                                OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
export SPARE_TIELO            = TIELOx1_ASAP7_75t_L
export SPARE_TIEHI            = TIEHIx1_ASAP7_75t_L
export SPARE_FLOP             = SDFHx1_ASAP7_75t_L
export SPARE_CLEARANCE        = 2

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
