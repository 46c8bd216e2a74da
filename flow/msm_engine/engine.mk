# ---------------------------------------------------------------------
# engine.mk: engine top layout stages up to placement
# ---------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk and flow/platform.mk,
# and uses its stage macro.

ENGINE_DIR        := $(CURDIR)/build/msm_engine
ENGINE_NETLIST    := $(ENGINE_DIR)/synth/msm_engine.v
ENGINE_FLOORPLAN  := $(ENGINE_DIR)/floorplan
ENGINE_ORFS       := $(ENGINE_DIR)/orfs
ENGINE_RESULTS    := $(ENGINE_ORFS)/results/asap7/msm_engine/base
ENGINE_PLACE      := $(ENGINE_DIR)/place
ENGINE_STAMPS     := $(ENGINE_DIR)/stamps
SLICE_ABSTRACT    := $(ENGINE_DIR)/abstract
ENGINE_SCRIPTS    := flow/msm_engine

.PHONY: engine-abstract engine-floorplan engine-place

# =====================================================================
# Slice abstract
# =====================================================================
# The views come from the placed slice when there is one, else from its
# floorplan. Each corner's Liberty is written in a session of its own.
SLICE_STAGES      ?= $(CURDIR)/build/msm_slice/orfs/results/asap7/msm_slice/base
SLICE_ABSTRACT_DB ?= $(firstword $(wildcard $(SLICE_STAGES)/3_place.odb) \
                       $(SLICE_STAGES)/2_floorplan.odb)
SLICE_ABSTRACT_SDC = $(SLICE_ABSTRACT)/msm_slice.sdc

# $(call abstract_run,CORNER,LIBS,EXTRA_SETTINGS)
abstract_run = \
  ABSTRACT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' ABSTRACT_LIBS='$(2)' \
  ABSTRACT_DB=$(SLICE_ABSTRACT_DB) ABSTRACT_SDC=$(SLICE_ABSTRACT_SDC) \
  ABSTRACT_CORNER=$(1) ABSTRACT_LIB=$(SLICE_ABSTRACT)/msm_slice_$(1).lib \
  PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  $(PNR_RUN) $(ENGINE_SCRIPTS)/abstract.tcl > $(SLICE_ABSTRACT)/$(1).log 2>&1

ENGINE_ABSTRACT_INPUTS = $(SLICE_ABSTRACT_DB) constraints/msm_slice.sdc \
  $(ENGINE_SCRIPTS)/abstract.tcl flow/platform.mk
ENGINE_ABSTRACT_CMD = \
  mkdir -p $(SLICE_ABSTRACT) && \
  grep -v '^ *set_driving_cell' constraints/msm_slice.sdc > $(SLICE_ABSTRACT_SDC) && \
  $(call abstract_run,slow,$(SLOW_LIBS),ABSTRACT_LEF=$(SLICE_ABSTRACT)/msm_slice.lef) && \
  $(call abstract_run,fast,$(FAST_LIBS)) && \
  $(call abstract_run,typical,$(TYPICAL_LIBS)) && \
  echo $(SLICE_ABSTRACT_DB) > $(SLICE_ABSTRACT)/source.txt

engine-abstract:
	$(call stage,engine-abstract,$(ENGINE_STAMPS)/abstract.sha,$(ENGINE_ABSTRACT_INPUTS), \
	  $(SLICE_ABSTRACT_DB),$(ENGINE_ABSTRACT_CMD))
	@echo "slice abstract from $$(cat $(SLICE_ABSTRACT)/source.txt)"

# =====================================================================
# Engine layout (ORFS)
# =====================================================================
ENGINE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ENGINE_SCRIPTS)/config.mk \
  WORK_HOME=$(ENGINE_ORFS) FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(CURDIR) ENGINE_NETLIST=$(ENGINE_NETLIST) \
  ENGINE_FLOORPLAN=$(ENGINE_FLOORPLAN) SLICE_ABSTRACT=$(SLICE_ABSTRACT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ABC_CLOCK_PERIOD_IN_PS=666.7

ENGINE_FLOORPLAN_INPUTS = $(ENGINE_NETLIST) $(ENGINE_STAMPS)/abstract.sha \
  constraints/msm_engine.sdc flow/platform.mk \
  $(addprefix $(ENGINE_SCRIPTS)/,floorplan.py config.mk macros.tcl pins.tcl tapcell.tcl \
    pdn.tcl pdn_check.tcl)
ENGINE_FLOORPLAN_CMD = \
  $(PYTHON) $(ENGINE_SCRIPTS)/floorplan.py --lef $(SLICE_ABSTRACT)/msm_slice.lef \
    --out $(ENGINE_FLOORPLAN) && \
  rm -rf $(ENGINE_ORFS) && \
  $(ENGINE_ORFS_MAKE) do-yosys do-1_synth do-floorplan

engine-floorplan: engine-synth engine-abstract
	$(call stage,engine-floorplan,$(ENGINE_STAMPS)/floorplan.sha,$(ENGINE_FLOORPLAN_INPUTS), \
	  $(LAYOUT_DONT_USE) $(THREADS),$(ENGINE_FLOORPLAN_CMD))

# Placement, then the slow corner's timing and congestion in a session
# that loads that corner alone, and pictures from the DEF
ENGINE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SLICE_ABSTRACT)/msm_slice.lef
ENGINE_PLACE_INPUTS = $(ENGINE_STAMPS)/floorplan.sha \
  $(addprefix $(ENGINE_SCRIPTS)/,place_repair.tcl report.tcl layer_rc.tcl image.tcl) \
  flow/place_checks.tcl
ENGINE_PLACE_CMD = \
  $(ENGINE_ORFS_MAKE) do-place && \
  REPORT_LEFS='$(ENGINE_LEFS)' \
  REPORT_LIBS='$(SLOW_LIBS) $(SLICE_ABSTRACT)/msm_slice_slow.lib' \
  REPORT_DB=$(ENGINE_RESULTS)/3_place.odb REPORT_SDC=$(ENGINE_RESULTS)/3_place.sdc \
  REPORT_DIR=$(ENGINE_PLACE) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) $(ENGINE_SCRIPTS)/report.tcl > $(ENGINE_PLACE)/report.log 2>&1 && \
  QT_QPA_PLATFORM=offscreen ENGINE_GEOMETRY=$(ENGINE_FLOORPLAN)/geometry.tcl \
  IMAGE_LEFS='$(ENGINE_LEFS)' \
  IMAGE_DEF=$(ENGINE_PLACE)/msm_engine.def IMAGE_OUT=$(ENGINE_DIR) \
  openroad -exit -no_init $(ENGINE_SCRIPTS)/image.tcl > $(ENGINE_PLACE)/image.log 2>&1

engine-place: engine-floorplan
	@mkdir -p $(ENGINE_PLACE)
	$(call stage,engine-place,$(ENGINE_STAMPS)/place.sha,$(ENGINE_PLACE_INPUTS),,$(ENGINE_PLACE_CMD))
	@cat $(ENGINE_PLACE)/summary.rpt
