# ============================================================================
# config.mk : layout flow settings of the slice partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM               = asap7
export DESIGN_NAME            = vba_slice
export DESIGN_NICKNAME        = vba_slice
export VERILOG_FILES          = $(sort $(wildcard $(DESIGN_DIR)/../../rtl/*.sv))
export SDC_FILE               = $(DESIGN_DIR)/../../constraints/vba_slice.func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT           = RVT LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export SRAM_LIB_FILES         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The hook replaces both with the outline fixed at RTL freeze.
export CORE_UTILIZATION       = 63
export CORE_ASPECT_RATIO      = 0.7
export CORE_MARGIN            = 1.08
export PRE_FLOORPLAN_TCL      = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(DESIGN_DIR)/scan_swap.tcl
export IO_CONSTRAINTS         = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(DESIGN_DIR)/macros.tcl

# Rows stop 3.5 um short of each SRAM side, so no cell sits in a pin channel.
export MACRO_ROWS_HALO_X      = 3.5
export MACRO_ROWS_HALO_Y      = 2.16
export PDN_TCL                = $(DESIGN_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/port_registers.tcl
export PRE_RESIZE_TCL         = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(DESIGN_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built of LVT buffers: the 5% derates act on its whole latency,
# and RVT trees came out near 380 ps. A sink cluster spans at most 40 um: with
# the spare cells, one leaf of 36 sinks stood 81 um tall beside the SRAM row
# and reached 95 ps of clock slew at the typical corner (run r98).
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_max_diameter 40 -repair_clock_nets -max_skew 30 \
                                -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------
# The hold margin covers the gap to sign-off's extraction (under 1 ps here)
# and the 4 to 6 ps of hold that a block loses in flat timing at the top.
export ECO_SETUP_MARGIN       = 0
export ECO_HOLD_MARGIN        = 5

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The SRAM models come with LEF views alone, so their cells stay empty.
export GDS_ALLOW_EMPTY        = fakeram_.*
