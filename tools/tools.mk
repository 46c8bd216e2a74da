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
# slice's tree gets a bound under its 60 ps skew limit.
PNR_CTS_ARGS  ?= -max_skew 50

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
