# ---------------------------------------------------------------------
# analysis.mk: routed top against sign-off, hold buffers, clock arrivals
# ---------------------------------------------------------------------
# Included by the Makefile after engine.mk. The first two read the
# routed top of make engine-final. The correlation also reads the
# parasitics of a sign-off run of that layout (a run with --only slack
# will do), and the clock arrivals read a sign-off run alone.

ANALYSIS_DIR     ?= $(BUILD)/analysis
ANALYSIS_SIGNOFF ?= $(SIGNOFF_OUT)/msm_engine
ANALYSIS_DB      := $(ENGINE_RESULTS)/6_final.odb
ANALYSIS_SLOW    := $(SLOW_LIBS) $(SLICE_ABSTRACT)/msm_slice_slow.lib
ANALYSIS_TYPICAL := $(TYPICAL_LIBS) $(SLICE_ABSTRACT)/msm_slice_typical.lib
ANALYSIS_FAST    := $(FAST_LIBS) $(SLICE_ABSTRACT)/msm_slice_fast.lib
RC_COUNT         ?= 20
RC_BOUND         ?= 1

.PHONY: engine-rc-correlation engine-hold-classes engine-clock-arrivals

# =====================================================================
# Flow extraction against sign-off's
# =====================================================================
# Each session times the func mode on one corner's parasitics: the
# flow's scaled extraction, or sign-off's SPEF. A second sign-off session
# reads the port budgets' reference pins that the flow chose, so that
# the extraction is compared apart from that choice.
# $(call rc_session,NAME,LIBS,SPEF,EXTRACT_TCL,SDC)
rc_session = \
  RC_OUT=$(ANALYSIS_DIR)/rc/$(1) RC_LIBS='$(2)' RC_DB=$(ANALYSIS_DB) RC_SPEF=$(strip $(3)) \
  RC_EXTRACT_TCL='$(strip $(4))' RC_SDC=$(strip $(5)) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) $(ENGINE_SCRIPTS)/rc_correlation.tcl > $(ANALYSIS_DIR)/rc/$(1).log 2>&1

RC_EXTRACT := $(CURDIR)/$(ENGINE_SCRIPTS)/extract_rc.tcl
RC_FUNC    := $(CURDIR)/constraints/msm_engine_func.sdc
RC_TABLE    = $(PYTHON) scripts/rc_correlation.py --count $(RC_COUNT) --bound $(RC_BOUND)

engine-rc-correlation:
	@test -f $(ANALYSIS_SIGNOFF)/parasitics/SS.spef && test -f $(ANALYSIS_SIGNOFF)/parasitics/FF.spef \
	  || { echo "engine-rc-correlation: no sign-off parasitics in $(ANALYSIS_SIGNOFF)"; exit 2; }
	mkdir -p $(ANALYSIS_DIR)/rc
	$(call rc_session,flow_SS,$(ANALYSIS_SLOW),,$(RC_EXTRACT),$(RC_FUNC))
	$(call rc_session,signoff_SS,$(ANALYSIS_SLOW),$(ANALYSIS_SIGNOFF)/parasitics/SS.spef,,$(RC_FUNC))
	$(call rc_session,signoff_SS_flow_reference,$(ANALYSIS_SLOW), \
	  $(ANALYSIS_SIGNOFF)/parasitics/SS.spef,,$(ANALYSIS_DIR)/rc/flow_SS/constraints.sdc)
	$(call rc_session,flow_FF,$(ANALYSIS_FAST),,$(RC_EXTRACT),$(RC_FUNC))
	$(call rc_session,signoff_FF,$(ANALYSIS_FAST),$(ANALYSIS_SIGNOFF)/parasitics/FF.spef,,$(RC_FUNC))
	@status=0; \
	echo "== setup SS, each session's own reference pins"; \
	$(RC_TABLE) $(ANALYSIS_DIR)/rc/flow_SS/setup_ends.rpt \
	  $(ANALYSIS_DIR)/rc/signoff_SS/setup_ends.rpt || status=1; \
	echo "== setup SS, the flow's reference pins in both"; \
	$(RC_TABLE) $(ANALYSIS_DIR)/rc/flow_SS/setup_ends.rpt \
	  $(ANALYSIS_DIR)/rc/signoff_SS_flow_reference/setup_ends.rpt || status=1; \
	echo "== hold FF"; \
	$(RC_TABLE) $(ANALYSIS_DIR)/rc/flow_FF/hold_ends.rpt \
	  $(ANALYSIS_DIR)/rc/signoff_FF/hold_ends.rpt || status=1; \
	exit $$status

# =====================================================================
# Hold buffers by path class
# =====================================================================
# One session a corner, on the flow's extraction and written constraints
# $(call hold_session,CORNER,LIBS)
hold_session = \
  HOLD_OUT=$(ANALYSIS_DIR)/hold/$(1) HOLD_CORNER=$(1) HOLD_LIBS='$(2)' HOLD_DB=$(ANALYSIS_DB) \
  HOLD_SDC=$(ENGINE_RESULTS)/6_final.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) $(ENGINE_SCRIPTS)/hold_classes.tcl > $(ANALYSIS_DIR)/hold/$(1).log 2>&1

engine-hold-classes:
	mkdir -p $(ANALYSIS_DIR)/hold
	$(call hold_session,FF,$(ANALYSIS_FAST))
	$(call hold_session,SS,$(ANALYSIS_SLOW))
	$(PYTHON) scripts/hold_classes.py $(ANALYSIS_DIR)/hold/FF/hold_buffers.tsv \
	  $(ANALYSIS_DIR)/hold/SS/hold_buffers.tsv

# =====================================================================
# Clock arrivals by register group
# =====================================================================
# One session a corner on the sign-off run's layout and parasitics, with
# the slice timed by its Liberty view of the same corner. Sign-off
# writes its database in a schema that the router can't read, so the
# session reads the DEF exported beside it.
ARRIVAL_DIR     ?= $(ANALYSIS_DIR)/clock
ARRIVAL_LIBS_SS := $(ANALYSIS_SLOW)
ARRIVAL_LIBS_TT := $(ANALYSIS_TYPICAL)
ARRIVAL_LIBS_FF := $(ANALYSIS_FAST)

# $(call arrival_session,CORNER)
arrival_session = \
  ARRIVAL_OUT=$(ARRIVAL_DIR)/$(1) ARRIVAL_CORNER=$(1) ARRIVAL_LIBS='$(ARRIVAL_LIBS_$(1))' \
  ARRIVAL_LEFS='$(ENGINE_LEFS)' ARRIVAL_DEF=$(ANALYSIS_SIGNOFF)/layout/final.def \
  ARRIVAL_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/$(1).spef \
  ARRIVAL_SDC=$(CURDIR)/constraints/msm_engine_func.sdc \
  $(PNR_RUN) $(ENGINE_SCRIPTS)/clock_tables.tcl > $(ARRIVAL_DIR)/$(1).log 2>&1 || \
  { tail -n 3 $(ARRIVAL_DIR)/$(1).log; echo "engine-clock-arrivals: $(1) failed, see $(ARRIVAL_DIR)/$(1).log"; exit 1; }

engine-clock-arrivals:
	mkdir -p $(ARRIVAL_DIR)
	rm -f $(ARRIVAL_DIR)/arrivals.txt
	$(call arrival_session,SS)
	$(call arrival_session,TT)
	$(call arrival_session,FF)
	$(PYTHON) scripts/clock_tables.py $(ARRIVAL_DIR)/SS $(ARRIVAL_DIR)/TT $(ARRIVAL_DIR)/FF \
	  --out $(ARRIVAL_DIR)/arrivals.txt
