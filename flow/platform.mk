# ---------------------------------------------------------------------
# platform.mk: ASAP7 views and cell choices for every stage
# ---------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# =====================================================================
# Threshold flavours
# =====================================================================
# LVT comes first, as the layout flow takes flops, clock buffers and
# tap cells from the first flavour named.
VT_FLAVOURS  := LVT RVT SLVT
VT_TAGS      := L R SL

# =====================================================================
# Liberty
# =====================================================================
# Slow corner (SS, 0.63 V, 100 C) for synthesis and setup, fast corner
# (FF, 0.77 V, 25 C) for hold. The SRAM has one typical view, which
# serves both corners under its own derate.
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SRAM_LIB     := $(LIB_DIR)/fakeram_256x64.lib
SLOW_LIBS    := $(strip $(call corner_libs,SS)) $(SRAM_LIB)
FAST_LIBS    := $(strip $(call corner_libs,FF)) $(SRAM_LIB)
TYPICAL_LIBS := $(strip $(call corner_libs,TT)) $(SRAM_LIB)

# =====================================================================
# LEF
# =====================================================================
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_LEF     := $(LEF_DIR)/fakeram_256x64.lef

# =====================================================================
# Cells kept out
# =====================================================================
# The platform's list (fractional drives such as x1p5 and xp33, scan
# flops and clock gates), and flops that have no scan twin: DFFHQx4 has Q only,
# and the negative-edge, set-reset and latch cells have no SDFH form.
# Synthesis also bars the SDFH cells, which it could take for enable
# flops. Layout frees them again, so that the swapped flops can be
# sized.
#
# Layout also frees the HB delay cells (HB1xp67 to HB4xp67), which the
# platform's *xp* pattern bars. Hold repair with buffers alone took
# 7.3% of the slice's cell area, over the 7% allowed.
FRACTIONAL      := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                   N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
BASE_DONT_USE   := ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE  := $(BASE_DONT_USE) *x1p*_ASAP7* *xp*_ASAP7* SDF*
LAYOUT_DONT_USE := $(BASE_DONT_USE) $(FRACTIONAL) SDFL*

# =====================================================================
# Simulation models
# =====================================================================
# The kit's behavioural models cover RVT alone, and its dff.v would
# define the flops a second time, so it is left out. The project's own
# clock gate and SRAM models replace the kit's modules of those names.
SIM_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                     asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_OWN_MODELS  := sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v
