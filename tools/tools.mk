# ---------------------------------------------------------------------
# tools.mk: names and options of the team's EDA tools
# ---------------------------------------------------------------------

THREADS       ?= 4

# =====================================================================
# Synthesis (gatesyn)
# =====================================================================
SYNTH_EXE     := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl

# Leakage price of the leakiest flavour, as a share of cell area.
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_DERATE     ?= 0

# $(call synth_run,TOP,OUT_DIR,PARAMS,BLACKBOXES,RESETS,SDC)
synth_run = TMPDIR=/tmp \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_PARAMS='$(3)' \
  SYNTH_BLACKBOXES='$(4)' SYNTH_RESETS='$(5)' SYNTH_SDC='$(6)' \
  SYNTH_RTL_DIR=rtl SYNTH_THREADS=$(THREADS) \
  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_DERATE=$(SYNTH_DERATE) \
  SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  $(SYNTH_EXE) --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1

# =====================================================================
# Place and route (laypnr)
# =====================================================================
# The stock flow runs on laypnr in place of openroad; laypnr's own
# databases are read back only by laypnr, so layouts leave as DEF.
PNR_EXE       := $(shell command -v laypnr)
PNR_RUN       := $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# The tree builder spends skew on timing unless it is bounded, so the
# slice's tree gets a bound under its 60 ps skew limit. At 50 ps the
# SRAMs' own buffers came on top and the routed slice read 61 ps.
PNR_CTS_ARGS  ?= -max_skew 35

# The H-tree's nets are held to M6 and M7 by the router's own per-net
# layer setting.
PNR_HTREE_HOOK := $(CURDIR)/tools/hooks/htree_layers.tcl

# The top's ECO on the routed database: the router's own repair on
# extracted parasitics, after detailed routing and before fill.
PNR_ROUTED_REPAIR_HOOK := $(CURDIR)/tools/hooks/routed_repair.tcl

# =====================================================================
# Simulation (poppy) and equivalence (eqcheck)
# =====================================================================
SIM_EXE       := poppy
EQUIV_EXE     := eqcheck

# Four-state smoke run: the test fails if a control output of the engine
# is unknown once both resets have acted, which two-state runs can't see.
.PHONY: sim-four-state
sim-four-state:
	$(SIM_EXE) sim -f tests/unit/msm_engine_smoke.f --top msm_engine_smoke_tb --seed 1

# Scan shift through every chain of a routed netlist. The top netlist
# comes first in SCAN_NETLISTS, then that of the slice.
SCAN_NETLISTS ?= build/msm_slice/final/6_final.v
SCAN_OUT      ?= build/scan_shift/msm_slice
SCAN_SEED     ?= 1

.PHONY: scan-shift
scan-shift:
	mkdir -p $(SCAN_OUT)
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLISTS) \
	  --models $(SIM_OWN_MODELS) $(SIM_CELL_MODELS) --own-models $(SIM_OWN_MODELS) \
	  --testbench tests/scan/scan_shift_tb.sv --out $(SCAN_OUT)
	$(SIM_EXE) sim -nospecify --threads $(THREADS) -f $(SCAN_OUT)/files.f \
	  --top scan_shift_tb --seed $(SCAN_SEED) > $(SCAN_OUT)/sim.log 2>&1 || \
	  { grep -A1 ERROR $(SCAN_OUT)/sim.log | head -n 40; exit 1; }
	$(PYTHON) scripts/scan_shift.py judge --out $(SCAN_OUT) --log $(SCAN_OUT)/sim.log

# =====================================================================
# Flat timing across both levels
# =====================================================================
# The router's timer runs the OpenROAD Tcl of flat_timing.tcl, one mode
# and corner a session. FLAT_TIMER='sta -no_splash -exit' runs the same
# sessions in OpenSTA, about 35 times slower.
FLAT_TIMER ?= $(PNR_RUN)

# $(call flat_timing_run,MODE,CORNER,LIBS,TOP_OUT,SLICE_OUT,OUT_DIR)
flat_timing_run = mkdir -p $(6) && \
  FLAT_LIBS='$(3)' \
  FLAT_TOP_NETLIST=$(4)/layout/final.v FLAT_TOP_SPEF=$(4)/parasitics/$(2).spef \
  FLAT_SLICE_NETLIST=$(5)/layout/final.v FLAT_SLICE_SPEF=$(5)/parasitics/$(2).spef \
  FLAT_SDC=constraints/msm_engine_$(1).sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_OUT=$(6)/$(1)_$(2) \
  $(FLAT_TIMER) scripts/flat_timing.tcl > $(6)/$(1)_$(2).log 2>&1
