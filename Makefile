# ---------------------------------------------------------------------
# Makefile: checks, synthesis and layout stages of both levels
# ---------------------------------------------------------------------

include flow/platform.mk
include tools/tools.mk

PYTHON       ?= python3
BUILD        := build
SLICE        := $(BUILD)/msm_slice
ENGINE       := $(BUILD)/msm_engine
STAMPS       := $(SLICE)/stamps

SLICE_PARAMS ?= LANES=2
SCAN_STITCH  ?= 1
RTL          := $(sort $(wildcard rtl/*.sv))

.PHONY: check synth slice-synth engine-synth slice-floorplan slice-place slice-check \
        slice-picture

include tests/unit/slice.mk
include tests/unit/engine.mk

# =====================================================================
# Checks run by CI
# =====================================================================
# Each step stops make on a failure. The flow runs at full size through
# detailed routing and GDS at both levels, the last netlists are proved
# equal to the RTL, and the sign-off command judges the sources and the
# placed layouts' constraints. The function checks of both levels run
# beside the flow. The top's layout needs the routed slice's views, so
# only the top's synthesis runs beside the slice's layout.
SIGNOFF      ?= signoff
SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_FUNC ?= lock,design,bench,coverage,mutants
CHECK_JOBS   ?= 4

.PHONY: check check-model check-units check-function check-function-slice \
        check-function-engine check-flow check-early engine-check

check: check-model check-units
	$(SIGNOFF) lock
	$(MAKE) --no-print-directory -j $(CHECK_JOBS) --output-sync=target \
	  check-function-slice check-function-engine check-flow
	$(MAKE) --no-print-directory check-early
	@echo "check: 5 passed, 0 failed"

check-model:
	$(PYTHON) -m pytest -q tests

check-units: slice-lint engine-lint slice-test engine-smoke sim-four-state

check-function: check-function-slice check-function-engine

check-function-slice:
	$(SIGNOFF) run signoff/msm_slice.toml --only $(SIGNOFF_FUNC) -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/msm_slice.function

check-function-engine:
	$(SIGNOFF) run signoff/msm_engine.toml --only $(SIGNOFF_FUNC) -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/msm_engine.function

check-flow: slice-check engine-check slice-final engine-final
	$(PYTHON) scripts/flow_gate.py msm_slice $(SLICE_PLACE)/summary.rpt
	$(PYTHON) scripts/flow_gate.py msm_engine $(ENGINE)/place/summary.rpt
	$(PYTHON) scripts/flow_gate.py --stage route msm_slice $(SLICE)/route/summary.rpt
	$(PYTHON) scripts/flow_gate.py --stage route msm_engine $(ENGINE)/route/summary.rpt
	$(PYTHON) flow/msm_engine/check_engine.py --def $(ENGINE)/place/msm_engine.def \
	  --slice-lef $(SLICE_ABSTRACT)/msm_slice.lef --config flow/msm_engine/config.mk \
	  --routed-def $(ENGINE)/final/6_final.def
	$(MAKE) --no-print-directory slice-equiv engine-equiv-chain

# Run after check-flow, which writes both placed DEFs
check-early:
	$(SIGNOFF) run signoff/msm_slice.toml --early $(SLICE_PLACE)/msm_slice.def -j $(THREADS)
	$(SIGNOFF) run signoff/msm_engine.toml --early $(ENGINE)/place/msm_engine.def -j $(THREADS)

# =====================================================================
# Stages by content
# =====================================================================
# A stage runs again only when the sha256 of its input files or of its
# settings changes; dates do not count. A stage that fails leaves no
# stamp, so the next call runs it again.
# $(call stage,NAME,STAMP,INPUT_FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(dir $(2))
	@sum=$$( { echo '$(strip $(4))'; sha256sum $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ "$$(cat $(2))" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(2); echo "$(1): running"; \
	  $(5) && echo "$$sum" > $(2); \
	fi
endef

# =====================================================================
# Synthesis
# =====================================================================
synth: slice-synth engine-synth

SYNTH_INPUTS        = $(RTL) $(SYNTH_SCRIPT) tools/tools.mk flow/platform.mk $(SLOW_LIBS)
SLICE_SYNTH_INPUTS  = $(SYNTH_INPUTS) constraints/msm_slice.sdc
SLICE_SYNTH_CMD     = mkdir -p $(SLICE)/synth && \
  $(call synth_run,msm_slice,$(SLICE)/synth,$(SLICE_PARAMS),,rst_n,constraints/msm_slice.sdc)

slice-synth:
	$(call stage,slice-synth,$(STAMPS)/synth.sha,$(SLICE_SYNTH_INPUTS), \
	  $(SLICE_PARAMS) $(SYNTH_LEAK_PRICE) $(SYNTH_DERATE),$(SLICE_SYNTH_CMD))
	@cat $(SLICE)/synth/counts.rpt

# The slice is a black box at the top: it is hardened on its own.
ENGINE_SYNTH_INPUTS = $(SYNTH_INPUTS) constraints/msm_engine.sdc
ENGINE_SYNTH_CMD    = mkdir -p $(ENGINE)/synth && \
  $(call synth_run,msm_engine,$(ENGINE)/synth,,msm_slice,rst_n axil_rst_n,constraints/msm_engine.sdc)

engine-synth:
	$(call stage,engine-synth,$(ENGINE)/stamps/synth.sha,$(ENGINE_SYNTH_INPUTS), \
	  $(SYNTH_LEAK_PRICE) $(SYNTH_DERATE),$(ENGINE_SYNTH_CMD))
	@cat $(ENGINE)/synth/counts.rpt

# =====================================================================
# Slice layout (ORFS)
# =====================================================================
SLICE_NETLIST   := $(CURDIR)/$(SLICE)/synth/msm_slice.v
SLICE_FLOORPLAN := $(CURDIR)/$(SLICE)/floorplan
SLICE_ORFS      := $(CURDIR)/$(SLICE)/orfs
SLICE_RESULTS   := $(SLICE_ORFS)/results/asap7/msm_slice/base
SLICE_PLACE     := $(SLICE)/place

# The platform sets DONT_USE_CELLS with '=', which only the command
# line overrides. The stock flow's targets are not ordered for a
# parallel make, so it runs with one job under make check's -j.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/msm_slice/config.mk \
  WORK_HOME=$(SLICE_ORFS) FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(CURDIR) SLICE_NETLIST=$(SLICE_NETLIST) \
  SLICE_FLOORPLAN=$(SLICE_FLOORPLAN) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SCAN_STITCH=$(SCAN_STITCH) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

FLOORPLAN_INPUTS = $(SLICE_NETLIST) constraints/msm_slice.sdc \
  flow/msm_slice/floorplan.py flow/msm_slice/config.mk \
  flow/msm_slice/scan_swap.tcl flow/platform.mk tools/tools.mk
FLOORPLAN_CMD = \
  $(PYTHON) flow/msm_slice/floorplan.py --netlist $(SLICE_NETLIST) \
    --lef $(CELL_LEFS) $(SRAM_LEF) --out $(SLICE_FLOORPLAN) && \
  rm -rf $(SLICE_ORFS) && \
  $(ORFS) do-yosys do-1_synth do-floorplan

slice-floorplan: slice-synth
	$(call stage,slice-floorplan,$(STAMPS)/floorplan.sha,$(FLOORPLAN_INPUTS), \
	  $(THREADS),$(FLOORPLAN_CMD))

PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/msm_slice/place_repair.tcl \
  flow/msm_slice/scan_stitch.tcl flow/msm_slice/report_place.tcl flow/place_checks.tcl
PLACE_CMD = \
  $(ORFS) do-place && \
  REPORT_DIR=$(SLICE_PLACE) PLACED_DB=$(SLICE_RESULTS)/3_place.odb \
  SDC=constraints/msm_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
  $(PNR_RUN) flow/msm_slice/report_place.tcl > $(SLICE_PLACE).log 2>&1

slice-place: slice-floorplan
	@mkdir -p $(SLICE_PLACE)
	$(call stage,slice-place,$(STAMPS)/place.sha,$(PLACE_INPUTS),$(SCAN_STITCH),$(PLACE_CMD))
	@cat $(SLICE_PLACE)/summary.rpt

slice-check: slice-place
	$(PYTHON) flow/msm_slice/check_slice.py --def $(SLICE_PLACE)/msm_slice.def \
	  --plan $(SLICE_FLOORPLAN)/floorplan.json --pdn $(SLICE_FLOORPLAN)/pdn.tcl \
	  --config flow/msm_slice/config.mk --lef $(CELL_LEFS) $(SRAM_LEF)

# The router's databases are not read by openroad, so the picture is
# drawn from the placed DEF.
slice-picture: slice-place
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
	SRAM_LEF=$(SRAM_LEF) DEF=$(SLICE_PLACE)/msm_slice.def PNG=$(SLICE_PLACE)/msm_slice.png \
	  openroad -exit -gui -no_splash flow/msm_slice/picture.tcl > $(SLICE_PLACE)/picture.log 2>&1

# =====================================================================
# Slice clock tree and routing (ORFS)
# =====================================================================
SLICE_CTS          := $(SLICE)/cts
SLICE_GRT          := $(SLICE)/grt
SLICE_ROUTE        := $(SLICE)/route
SLICE_ORFS_REPORTS := $(SLICE_ORFS)/reports/asap7/msm_slice/base

.PHONY: slice-cts slice-grt slice-route slice-report

# $(call slice_report,OUT_DIR,DB,SDC,PARASITICS)
slice_report = mkdir -p $(1) && \
  REPORT_DIR=$(1) STAGE_DB=$(SLICE_RESULTS)/$(2) STAGE_SDC=$(SLICE_RESULTS)/$(3) \
  PARASITICS=$(4) ORFS_REPORTS=$(SLICE_ORFS_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
  $(PNR_RUN) flow/msm_slice/report_route.tcl > $(1).log 2>&1

CTS_INPUTS = $(STAMPS)/place.sha flow/msm_slice/cts_pre.tcl flow/port_buffers.tcl \
  flow/msm_slice/cts_post.tcl flow/msm_slice/report_route.tcl flow/report_figures.tcl
CTS_CMD = \
  $(ORFS) CTS_TOOL_ARGS='$(PNR_CTS_ARGS)' do-cts && \
  $(call slice_report,$(SLICE_CTS),4_cts.odb,4_cts.sdc,placement)

slice-cts: slice-place
	$(call stage,slice-cts,$(STAMPS)/cts.sha,$(CTS_INPUTS),$(SCAN_STITCH) $(PNR_CTS_ARGS),$(CTS_CMD))
	@cat $(SLICE_CTS)/summary.rpt

GRT_INPUTS = $(STAMPS)/cts.sha flow/msm_slice/grt_pre.tcl flow/msm_slice/pin_vias.tcl \
  flow/msm_slice/grt_post.tcl flow/port_buffers.tcl \
  flow/msm_slice/report_route.tcl flow/report_figures.tcl
GRT_CMD = \
  rm -f $(SLICE_ORFS_REPORTS)/congestion*.rpt && \
  $(ORFS) do-5_1_grt && \
  $(call slice_report,$(SLICE_GRT),5_1_grt.odb,5_1_grt.sdc,global_routing)

slice-grt: slice-cts
	$(call stage,slice-grt,$(STAMPS)/grt.sha,$(GRT_INPUTS),$(SCAN_STITCH),$(GRT_CMD))
	@cat $(SLICE_GRT)/summary.rpt

# Detailed routing starts only from a global route without overflow
# whose setup is within SLICE_ROUTE_WNS of met at the slow corner.
SLICE_ROUTE_WNS ?= -25
ROUTE_GATE = awk '$$1 == "overflow" { overflow = $$2 } \
  $$1 == "setup" && $$2 == "WNS" && $$3 == "(slow)" { wns = $$4 } \
  END { if (overflow != 0 || wns < $(SLICE_ROUTE_WNS)) { \
          print "slice-route: global route has overflow " overflow " and setup WNS " wns " ps"; exit 1 } }' \
  $(SLICE_GRT)/summary.rpt

ROUTE_INPUTS = $(STAMPS)/grt.sha flow/msm_slice/report_route.tcl flow/report_figures.tcl
ROUTE_CMD = \
  $(ROUTE_GATE) && \
  rm -f $(SLICE_ORFS_REPORTS)/5_route_drc.rpt && \
  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
  $(call slice_report,$(SLICE_ROUTE),5_route.odb,5_route.sdc,extracted)

slice-route: slice-grt
	$(call stage,slice-route,$(STAMPS)/route.sha,$(ROUTE_INPUTS),$(SCAN_STITCH) $(SLICE_ROUTE_WNS),$(ROUTE_CMD))
	@cat $(SLICE_ROUTE)/summary.rpt

# Fill, final report and the GDS streamed with the SRAMs' layouts
SLICE_FINAL  := $(SLICE)/final
FINAL_INPUTS = $(STAMPS)/route.sha
FINAL_CMD = \
  $(ORFS) do-finish do-gds && \
  mkdir -p $(SLICE_FINAL) && \
  cp $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v \
    $(SLICE_FINAL)/

.PHONY: slice-final
slice-final: slice-route
	$(call stage,slice-final,$(STAMPS)/final.sha,$(FINAL_INPUTS),,$(FINAL_CMD))
	@ls -l $(SLICE_FINAL)

# Summaries of the stages that have run
slice-report:
	@for dir in $(SLICE_PLACE) $(SLICE_CTS) $(SLICE_GRT) $(SLICE_ROUTE); do \
	  if [ -f $$dir/summary.rpt ]; then echo "$$dir"; cat $$dir/summary.rpt; echo; fi; \
	done

# =====================================================================
# Engine layout
# =====================================================================
include flow/msm_engine/engine.mk
include flow/msm_engine/analysis.mk
include flow/power.mk

# Equivalence of the last netlist of the flow with the RTL, both levels
include tools/equiv.mk

# Hand-off views of both levels and pictures of the routed layouts
include flow/views.mk

# The README's picture is generated by this rule from the routed top
# and committed.
readme-picture: engine-final
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(ENGINE_LEFS)' \
	IMAGE_DEF=$(ENGINE_DIR)/final/6_final.def IMAGE_OUT=doc/images/msm_engine_routed.png \
	  openroad -exit -no_init $(ENGINE_SCRIPTS)/picture_routed.tcl > $(ENGINE_DIR)/readme_image.log 2>&1

engine-check: engine-place
	$(PYTHON) flow/msm_engine/check_engine.py --def $(ENGINE)/place/msm_engine.def \
	  --slice-lef $(SLICE_ABSTRACT)/msm_slice.lef --config flow/msm_engine/config.mk

# =====================================================================
# Sign-off (outside CI)
# =====================================================================
# Every level is rebuilt to GDS, the sign-off command judges the slice
# and then the top, and the project's own checks follow: flat timing
# across both levels with the parasitics that sign-off extracted, the
# area shares, and scan shift through every chain. Every step runs,
# and the target fails at the end if any of them failed.
FLAT_DIR        := $(SIGNOFF_OUT)/flat
FLAT_TOP_OUT    ?= $(SIGNOFF_OUT)/msm_engine
FLAT_SLICE_OUT  ?= $(SIGNOFF_OUT)/msm_slice
PENDING         := signoff/pending

.PHONY: signoff signoff-slice signoff-engine signoff-flat signoff-shares signoff-scan

# SIGNOFF_ARGS takes --release and --record for a release run
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=

signoff-slice: slice-final
	$(SIGNOFF) run signoff/msm_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-engine: engine-final
	$(SIGNOFF) run signoff/msm_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-flat:
	$(call flat_timing_run,func,SS,$(SLOW_LIBS),$(FLAT_TOP_OUT),$(FLAT_SLICE_OUT),$(FLAT_DIR))
	$(call flat_timing_run,func,FF,$(FAST_LIBS),$(FLAT_TOP_OUT),$(FLAT_SLICE_OUT),$(FLAT_DIR))
	$(call flat_timing_run,shift,SS,$(SLOW_LIBS),$(FLAT_TOP_OUT),$(FLAT_SLICE_OUT),$(FLAT_DIR))
	$(call flat_timing_run,shift,FF,$(FAST_LIBS),$(FLAT_TOP_OUT),$(FLAT_SLICE_OUT),$(FLAT_DIR))
	$(call flat_timing_run,free,SS,$(SLOW_LIBS),$(FLAT_TOP_OUT),$(FLAT_SLICE_OUT),$(FLAT_DIR))
	$(call flat_timing_run,free,FF,$(FAST_LIBS),$(FLAT_TOP_OUT),$(FLAT_SLICE_OUT),$(FLAT_DIR))
	$(PYTHON) scripts/flat_timing.py --runs $(FLAT_DIR) --rst $(FLAT_DIR)/flat_timing.rst \
	  --pending $(PENDING)

signoff-shares:
	$(PYTHON) scripts/check_shares.py --level slice --def $(FLAT_SLICE_OUT)/layout/final.def \
	  --lef $(CELL_LEFS) $(SRAM_LEF) --pending $(PENDING)
	$(PYTHON) scripts/check_shares.py --level engine --def $(FLAT_TOP_OUT)/layout/final.def \
	  --lef $(CELL_LEFS) --slice-lef $(SLICE_ABSTRACT)/msm_slice.lef --pending $(PENDING)

signoff-scan: slice-final engine-final
	$(MAKE) --no-print-directory scan-shift SCAN_NETLISTS=$(SLICE)/final/6_final.v \
	  SCAN_OUT=$(BUILD)/scan_shift/msm_slice
	$(MAKE) --no-print-directory scan-shift \
	  SCAN_NETLISTS="$(ENGINE)/final/6_final.v $(SLICE)/final/6_final.v" \
	  SCAN_OUT=$(BUILD)/scan_shift/msm_engine

signoff:
	@failed=""; \
	for step in signoff-slice signoff-engine signoff-flat signoff-shares signoff-scan \
	            sim-four-state; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
