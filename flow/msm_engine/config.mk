# ---------------------------------------------------------------------
# config.mk: ORFS settings of the engine top
# ---------------------------------------------------------------------

# engine.mk gives PROJECT_ROOT, ENGINE_NETLIST, ENGINE_FLOORPLAN (the
# folder that floorplan.py writes) and SLICE_ABSTRACT (the folder of
# the slice's LEF and timing views).
export DESIGN_NAME         = msm_engine
export DESIGN_NICKNAME     = msm_engine
export PLATFORM            = asap7

# =====================================================================
# Inputs
# =====================================================================
export SYNTH_NETLIST_FILES = $(ENGINE_NETLIST)
export VERILOG_FILES       = $(ENGINE_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/msm_engine.sdc

export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/msm_slice_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/msm_slice_fast.lib
export ADDITIONAL_LEFS     = $(SLICE_ABSTRACT)/msm_slice.lef
export ADDITIONAL_LIBS     = $(SLICE_ABSTRACT)/msm_slice_slow.lib
export ADDITIONAL_GDS      = $(SLICE_GDS)

# =====================================================================
# Floorplan
# =====================================================================
include $(ENGINE_FLOORPLAN)/geometry.mk

export ENGINE_GEOMETRY     = $(ENGINE_FLOORPLAN)/geometry.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/msm_engine/macros.tcl
export IO_CONSTRAINTS      = $(PROJECT_ROOT)/flow/msm_engine/pins.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/msm_engine/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/msm_engine/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/msm_engine/pdn_check.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/msm_engine/scan_swap.tcl

# Halo of the slices, as the row halo of floorplan.py
export MACRO_PLACE_HALO    = 1.08 1.08

# Pin layers
# Side edges take M4 and M6, the north and south edges M5 and M7. The
# clock pins are placed on M7 by pins.tcl.
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7

# The top's signals and clocks stay at or below M7, under the M8 and
# M9 power mesh that runs over the slices.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# =====================================================================
# Placement
# =====================================================================
# The spine holds the top's cells at about 15% of its rows. A target
# density of 0.75 keeps the stream and port logic near its pins, where
# 0.60 spread it along the spine.
export PLACE_DENSITY       = 0.75
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/msm_engine/place_repair.tcl

# The stream port registers are moved back beside their pins, and the
# top's chains are then stitched by location, grouped by clock gate so
# that few links cross between branches of the tree.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/msm_engine/global_place_post.tcl

# =====================================================================
# Reports
# =====================================================================
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/msm_engine/layer_rc.tcl

# =====================================================================
# Clock tree
# =====================================================================
# htree.tcl builds the clk H-tree to the slice taps and the axil_clk
# trunk by hand, then hands the tree builder only the nets below them.
# cts_post.tcl balances the top's registers to the slices' registers
# and repairs timing once the port budgets follow the tree.
export CTS_BUFFERS          = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                              BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                              BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
                              BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets \
                              -buf_list "$(CTS_BUFFERS)" $(CTS_TOOL_ARGS)
export PRE_CTS_TCL          = $(PROJECT_ROOT)/flow/msm_engine/htree.tcl
export POST_CTS_TCL         = $(PROJECT_ROOT)/flow/msm_engine/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_SDC           = $(PROJECT_ROOT)/constraints/msm_engine.sdc
export HOLD_SLACK_MARGIN    = 5

# =====================================================================
# Routing
# =====================================================================
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/msm_engine/grt_pre.tcl

# On the routed database the axil_clk line is trimmed to the clk
# registers, and the last setup and hold misses are repaired on
# extracted parasitics with incremental routing.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/msm_engine/route_post.tcl
export ROUTED_REPAIR_TCL
export SKIP_REPORT_METRICS  = 1
