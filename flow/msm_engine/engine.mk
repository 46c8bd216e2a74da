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
# The views come from the routed slice and its extracted parasitics.
# Each corner's Liberty is written in a session of its own, from
# constraints without set_driving_cell and with propagated clocks.
SLICE_STAGES       ?= $(CURDIR)/build/msm_slice/orfs/results/asap7/msm_slice/base
SLICE_ABSTRACT_DB  ?= $(SLICE_STAGES)/6_final.odb
SLICE_SPEF         ?= $(SLICE_STAGES)/6_final.spef
SLICE_ABSTRACT_SDC  = $(SLICE_ABSTRACT)/msm_slice.sdc

# $(call abstract_run,CORNER,LIBS,EXTRA_SETTINGS)
abstract_run = \
  ABSTRACT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' ABSTRACT_LIBS='$(2)' \
  ABSTRACT_DB=$(SLICE_ABSTRACT_DB) ABSTRACT_SDC=$(SLICE_ABSTRACT_SDC) \
  ABSTRACT_CORNER=$(1) ABSTRACT_LIB=$(SLICE_ABSTRACT)/msm_slice_$(1).lib \
  ABSTRACT_SPEF=$(SLICE_SPEF) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  $(PNR_RUN) $(ENGINE_SCRIPTS)/abstract.tcl > $(SLICE_ABSTRACT)/$(1).log 2>&1

ENGINE_ABSTRACT_INPUTS = $(SLICE_ABSTRACT_DB) $(SLICE_SPEF) constraints/msm_slice.sdc \
  $(ENGINE_SCRIPTS)/abstract.tcl flow/platform.mk
ENGINE_ABSTRACT_CMD = \
  mkdir -p $(SLICE_ABSTRACT) && \
  grep -v '^ *set_driving_cell' constraints/msm_slice.sdc > $(SLICE_ABSTRACT_SDC) && \
  $(call abstract_run,slow,$(SLOW_LIBS),ABSTRACT_LEF=$(SLICE_ABSTRACT)/msm_slice.lef) && \
  $(call abstract_run,fast,$(FAST_LIBS)) && \
  $(call abstract_run,typical,$(TYPICAL_LIBS)) && \
  echo $(SLICE_ABSTRACT_DB) > $(SLICE_ABSTRACT)/source.txt

engine-abstract: slice-final
	$(call stage,engine-abstract,$(ENGINE_STAMPS)/abstract.sha,$(ENGINE_ABSTRACT_INPUTS), \
	  $(SLICE_ABSTRACT_DB),$(ENGINE_ABSTRACT_CMD))
	@echo "slice abstract from $$(cat $(SLICE_ABSTRACT)/source.txt)"

# =====================================================================
# Engine layout (ORFS)
# =====================================================================
ENGINE_ORFS_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ENGINE_SCRIPTS)/config.mk \
  WORK_HOME=$(ENGINE_ORFS) FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(CURDIR) ENGINE_NETLIST=$(ENGINE_NETLIST) \
  ENGINE_FLOORPLAN=$(ENGINE_FLOORPLAN) SLICE_ABSTRACT=$(SLICE_ABSTRACT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ABC_CLOCK_PERIOD_IN_PS=666.7 \
  CTS_TOOL_ARGS='$(PNR_CTS_ARGS)' HTREE_LAYERS_TCL=$(PNR_HTREE_HOOK) \
  ROUTED_REPAIR_TCL=$(PNR_ROUTED_REPAIR_HOOK) \
  SLICE_GDS=$(CURDIR)/build/msm_slice/final/6_final.gds

ENGINE_FLOORPLAN_INPUTS = $(ENGINE_NETLIST) $(ENGINE_STAMPS)/abstract.sha \
  constraints/msm_engine.sdc flow/platform.mk \
  $(addprefix $(ENGINE_SCRIPTS)/,floorplan.py config.mk macros.tcl pins.tcl tapcell.tcl \
    pdn.tcl pdn_check.tcl scan_swap.tcl)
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
  $(addprefix $(ENGINE_SCRIPTS)/,place_repair.tcl report.tcl layer_rc.tcl image.tcl \
    global_place_post.tcl stream_ports.tcl scan_stitch.tcl) \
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

# =====================================================================
# Engine clock tree and routing (ORFS)
# =====================================================================
ENGINE_CTS          := $(ENGINE_DIR)/cts
ENGINE_GRT          := $(ENGINE_DIR)/grt
ENGINE_ROUTE        := $(ENGINE_DIR)/route
ENGINE_FINAL        := $(ENGINE_DIR)/final
ENGINE_ORFS_REPORTS := $(ENGINE_ORFS)/reports/asap7/msm_engine/base

.PHONY: engine-cts engine-grt engine-route engine-final engine-report

# $(call engine_report,OUT_DIR,DB,SDC,PARASITICS)
engine_report = mkdir -p $(1) && \
  REPORT_DIR=$(1) STAGE_DB=$(ENGINE_RESULTS)/$(2) STAGE_SDC=$(ENGINE_RESULTS)/$(3) \
  PARASITICS=$(4) ORFS_REPORTS=$(ENGINE_ORFS_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIBS='$(SLOW_LIBS) $(SLICE_ABSTRACT)/msm_slice_slow.lib' \
  FAST_LIBS='$(FAST_LIBS) $(SLICE_ABSTRACT)/msm_slice_fast.lib' \
  $(PNR_RUN) $(ENGINE_SCRIPTS)/report_stage.tcl > $(1).log 2>&1

# The top's registers are balanced to the slices' mean register
# arrival, which the routed slice's report gives.
SLICE_ROUTE_SUMMARY := build/msm_slice/route/summary.rpt
SLICE_LATENCY = \
  latency=$$(awk '$$1 == "mean" && $$3 == "to" && $$4 == "flops" { print $$5 }' $(SLICE_ROUTE_SUMMARY)) && \
  test -n "$$latency"
ENGINE_CTS_INPUTS = $(ENGINE_STAMPS)/place.sha $(SLICE_ROUTE_SUMMARY) \
  $(addprefix $(ENGINE_SCRIPTS)/,htree.tcl cts_post.tcl clock_arrival.tcl report_stage.tcl) flow/port_buffers.tcl \
  flow/report_figures.tcl $(PNR_HTREE_HOOK)
ENGINE_CTS_CMD = \
  $(SLICE_LATENCY) && \
  $(ENGINE_ORFS_MAKE) SLICE_CLOCK_LATENCY=$$latency do-cts && \
  $(call engine_report,$(ENGINE_CTS),4_cts.odb,4_cts.sdc,placement)

engine-cts: engine-place
	$(call stage,engine-cts,$(ENGINE_STAMPS)/cts.sha,$(ENGINE_CTS_INPUTS),$(PNR_CTS_ARGS),$(ENGINE_CTS_CMD))
	@cat $(ENGINE_CTS)/summary.rpt

ENGINE_GRT_INPUTS = $(ENGINE_STAMPS)/cts.sha $(ENGINE_SCRIPTS)/grt_pre.tcl \
  $(ENGINE_SCRIPTS)/report_stage.tcl flow/report_figures.tcl
ENGINE_GRT_CMD = \
  rm -f $(ENGINE_ORFS_REPORTS)/congestion*.rpt && \
  $(ENGINE_ORFS_MAKE) do-5_1_grt && \
  $(call engine_report,$(ENGINE_GRT),5_1_grt.odb,5_1_grt.sdc,global_routing)

engine-grt: engine-cts
	$(call stage,engine-grt,$(ENGINE_STAMPS)/grt.sha,$(ENGINE_GRT_INPUTS),,$(ENGINE_GRT_CMD))
	@cat $(ENGINE_GRT)/summary.rpt

# Detailed routing starts only from a global route whose overflow and
# setup WNS at the slow corner are within these bounds, and CI then
# judges the routed figures against signoff/pending. With the stream
# port band at the west end of the spine, global routing left 37 to 78
# tracks of overflow there on some placements, and detailed routing
# cleared 78 of them with no violation (run 013), so the bound is 100.
ENGINE_ROUTE_WNS      ?= -200
ENGINE_ROUTE_OVERFLOW ?= 100
ENGINE_ROUTE_GATE = awk '$$1 == "overflow" { overflow = $$2 } \
  $$1 == "setup" && $$2 == "WNS" && $$3 == "(slow)" { wns = $$4 } \
  END { if (overflow > $(ENGINE_ROUTE_OVERFLOW) || wns < $(ENGINE_ROUTE_WNS)) { \
          print "engine-route: global route has overflow " overflow " and setup WNS " wns " ps"; exit 1 } }' \
  $(ENGINE_GRT)/summary.rpt

ENGINE_ROUTE_INPUTS = $(ENGINE_STAMPS)/grt.sha $(PNR_ROUTED_REPAIR_HOOK) \
  $(addprefix $(ENGINE_SCRIPTS)/,report_stage.tcl route_post.tcl clock_trim.tcl \
    clock_arrival.tcl extract_rc.tcl port_hold_trim.tcl hold_surplus.tcl) \
  flow/report_figures.tcl
ENGINE_ROUTE_CMD = \
  $(ENGINE_ROUTE_GATE) && \
  rm -f $(ENGINE_ORFS_REPORTS)/5_route_drc.rpt && \
  $(ENGINE_ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
  $(call engine_report,$(ENGINE_ROUTE),5_route.odb,5_route.sdc,extracted)

engine-route: engine-grt
	$(call stage,engine-route,$(ENGINE_STAMPS)/route.sha,$(ENGINE_ROUTE_INPUTS),$(ENGINE_ROUTE_WNS) $(ENGINE_ROUTE_OVERFLOW),$(ENGINE_ROUTE_CMD))
	@cat $(ENGINE_ROUTE)/summary.rpt

# Fill, final report and the GDS merged with the slices' GDS
ENGINE_FINAL_INPUTS = $(ENGINE_STAMPS)/route.sha build/msm_slice/final/6_final.gds
ENGINE_FINAL_CMD = \
  $(ENGINE_ORFS_MAKE) do-finish do-gds && \
  mkdir -p $(ENGINE_FINAL) && \
  cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.gds $(ENGINE_RESULTS)/6_final.v \
    $(ENGINE_FINAL)/

engine-final: engine-route slice-final
	$(call stage,engine-final,$(ENGINE_STAMPS)/final.sha,$(ENGINE_FINAL_INPUTS),,$(ENGINE_FINAL_CMD))
	@ls -l $(ENGINE_FINAL)
