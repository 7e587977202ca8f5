# ==============================================================================
# config.mk : layout flow settings of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM               = asap7
export DESIGN_NAME            = vba_top
export DESIGN_NICKNAME        = vba_top
export VERILOG_FILES          = $(sort $(wildcard $(DESIGN_DIR)/../../rtl/*.sv))
export SDC_FILE               = $(DESIGN_DIR)/../../constraints/vba_top.func.sdc

# ------------------------------------------------------------------------------
# Slice abstract
# ------------------------------------------------------------------------------
# The slice's own flow writes these views; the top reads them as a macro.
export SLICE_LEF             ?= $(DESIGN_DIR)/../../build/vba_slice/abstract/vba_slice.lef
export SLICE_SLOW_LIB        ?= $(DESIGN_DIR)/../../build/vba_slice/abstract/vba_slice_slow.lib
export SLICE_FAST_LIB        ?= $(DESIGN_DIR)/../../build/vba_slice/abstract/vba_slice_fast.lib

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT           = RVT LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export SRAM_LIB_FILES         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_FILES) $(SLICE_FAST_LIB)
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(SLICE_LEF)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline follows the slice's size, so it is computed from the slice's LEF.
export DIE_AREA               = $(shell tclsh $(DESIGN_DIR)/outline.tcl die $(SLICE_LEF))
export CORE_AREA              = $(shell tclsh $(DESIGN_DIR)/outline.tcl core $(SLICE_LEF))
export FOOTPRINT_TCL          = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(DESIGN_DIR)/../vba_slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 2.16
export PDN_TCL                = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL           = $(DESIGN_DIR)/stacks.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/fifo_columns.tcl
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(DESIGN_DIR)/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# LVT buffers, as in the slice, and a skew bound that holds the top's
# registers to the slices' insertion delay, which their timing views give.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                                -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(DESIGN_DIR)/../../constraints/vba_top.func.sdc

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 6

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Post-route repair
# ------------------------------------------------------------------------------
# The routed hold margin covers the gap between the layout's extraction and
# that of sign-off.
export ECO_SETUP_MARGIN       = 0
export ECO_HOLD_MARGIN        = 5

# ------------------------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(DESIGN_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY       ?= fakeram_.*
