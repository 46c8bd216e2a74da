# ---------------------------------------------------------------------
# config.mk: ORFS settings of the slice partition
# ---------------------------------------------------------------------

# The top Makefile gives PROJECT_ROOT, SLICE_NETLIST and
# SLICE_FLOORPLAN (the folder that floorplan.py writes).
export DESIGN_NAME              = msm_slice
export DESIGN_NICKNAME          = msm_slice
export PLATFORM                 = asap7

# =====================================================================
# Inputs
# =====================================================================
export SYNTH_NETLIST_FILES      = $(SLICE_NETLIST)
export VERILOG_FILES            = $(SLICE_NETLIST)
export SDC_FILE                 = $(PROJECT_ROOT)/constraints/msm_slice.sdc

export ASAP7_USE_VT             = LVT RVT SLVT
export CORNER                   = WC
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS          = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS          = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# =====================================================================
# Floorplan
# =====================================================================
include $(SLICE_FLOORPLAN)/floorplan.mk

export MACRO_PLACEMENT_TCL      = $(SLICE_FLOORPLAN)/macros.tcl
export IO_CONSTRAINTS           = $(SLICE_FLOORPLAN)/pins.tcl
export PDN_TCL                  = $(SLICE_FLOORPLAN)/pdn.tcl
export POST_FLOORPLAN_TCL       = $(PROJECT_ROOT)/flow/msm_slice/scan_swap.tcl

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M6

# =====================================================================
# Placement
# =====================================================================
export PLACE_DENSITY            = 0.62
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export TNS_END_PERCENT          = 100
export POST_DETAIL_PLACE_TCL    = $(PROJECT_ROOT)/flow/msm_slice/place_repair.tcl

# Chains are stitched by location once the cells have places.
# SCAN_STITCH=0 leaves the scan inputs open, which check_setup then
# reports as unconstrained endpoints.
ifeq ($(SCAN_STITCH),1)
export POST_GLOBAL_PLACE_TCL    = $(PROJECT_ROOT)/flow/msm_slice/scan_stitch.tcl
endif

# =====================================================================
# Clock tree
# =====================================================================
# Options of the router's own for the tree, such as its skew bound,
# are kept in tools/tools.mk (PNR_CTS_ARGS) and given as CTS_TOOL_ARGS.
# Timing is repaired in cts_post.tcl once the port budgets follow the
# tree.
# The HB delay cells are free for hold repair but kept out of the tree,
# where one of them made a branch 60 ps late.
export CTS_BUFFERS              = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                                  BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                                  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
                                  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -buf_list "$(CTS_BUFFERS)" $(CTS_TOOL_ARGS)
export PRE_CTS_TCL              = $(PROJECT_ROOT)/flow/msm_slice/cts_pre.tcl
export POST_CTS_TCL             = $(PROJECT_ROOT)/flow/msm_slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export SLICE_SDC                = $(PROJECT_ROOT)/constraints/msm_slice.sdc

# Both corners are repaired. Hold keeps 8 ps, of which about 5 ps is
# lost to routing on input paths into late gated branches, and the rest
# is for the top's flat timing.
export HOLD_SLACK_MARGIN        = 8

# =====================================================================
# Routing
# =====================================================================
export PRE_GLOBAL_ROUTE_TCL     = $(PROJECT_ROOT)/flow/msm_slice/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/msm_slice/grt_post.tcl
export SKIP_REPORT_METRICS      = 1
