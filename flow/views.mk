# ---------------------------------------------------------------------
# views.mk: hand-off views of both levels and routed pictures
# ---------------------------------------------------------------------
# Included by the Makefile after flow/msm_engine/engine.mk. The views
# are written from the routed databases and sign-off's parasitics as
# they stand. No stage is rebuilt, and a missing input stops the
# target before anything is written.

VIEWS_DIR         ?= $(CURDIR)/$(BUILD)/views
VIEWS_SPEF_SLICE  ?= $(CURDIR)/$(SIGNOFF_OUT)/msm_slice/parasitics
VIEWS_SPEF_ENGINE ?= $(CURDIR)/$(SIGNOFF_OUT)/msm_engine/parasitics
VIEWS_PYTHON      ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_LOGS         = $(VIEWS_DIR)/logs
VIEWS_WORK         = $(VIEWS_DIR)/work

# One run name for all that a call of make writes
ifndef VIEWS_RUN
VIEWS_RUN := views-$(shell date -u +%Y%m%dT%H%M%SZ)
endif

.PHONY: views views-start views-inputs views-sdc views-sdc-check views-gds views-physical \
        views-liberty views-spef views-check pictures

# =====================================================================
# Inputs
# =====================================================================
VIEWS_SLICE_RESULTS  ?= $(SLICE_RESULTS)
VIEWS_ENGINE_RESULTS ?= $(ENGINE_RESULTS)
VIEWS_SLICE_ABSTRACT ?= $(SLICE_ABSTRACT)
VIEWS_SLICE_DB        = $(VIEWS_SLICE_RESULTS)/6_final.odb
VIEWS_SLICE_DEF       = $(VIEWS_SLICE_RESULTS)/6_final.def
VIEWS_SLICE_GDS       = $(VIEWS_SLICE_RESULTS)/6_final.gds
VIEWS_ENGINE_DB       = $(VIEWS_ENGINE_RESULTS)/6_final.odb
VIEWS_ENGINE_DEF      = $(VIEWS_ENGINE_RESULTS)/6_final.def
VIEWS_ENGINE_GDS      = $(VIEWS_ENGINE_RESULTS)/6_final.gds

# Sign-off extracts every corner of the kit, SS, TT and FF, and times
# the top with the slice's Liberty view of the same corner.
VIEWS_CORNERS    := SS TT FF
views_libs        = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter FF,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
views_slice_lib   = $(VIEWS_SLICE_ABSTRACT)/msm_slice_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib

VIEWS_INPUTS = $(VIEWS_SLICE_DB) $(VIEWS_SLICE_DEF) $(VIEWS_SLICE_GDS) \
  $(VIEWS_ENGINE_DB) $(VIEWS_ENGINE_DEF) $(VIEWS_ENGINE_GDS) \
  $(VIEWS_SIGNOFF_DB_SLICE) $(VIEWS_SIGNOFF_DB_ENGINE) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_slice_lib,$(corner)) \
    $(VIEWS_SPEF_SLICE)/$(corner).spef $(VIEWS_SPEF_ENGINE)/$(corner).spef)

# Physical-only cells, the SRAM that the kit gives without a layout,
# and the layers of the engine's supply pins
VIEWS_PHYSICAL      := TAPCELL* FILLER* DECAP*
VIEWS_NO_LAYOUT     := fakeram_256x64
VIEWS_ENGINE_SUPPLY := M8 M9

# $(call views_session,STEP,SETTINGS,SCRIPT[,TOOL])
views_session = $(2) $(or $(4),$(PNR_RUN)) $(3) > $(VIEWS_LOGS)/$(1).log 2>&1 || \
  { tail -n 15 $(VIEWS_LOGS)/$(1).log; echo "views: $(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }

# $(call views_script,STEP,ARGUMENTS)
views_script = $(VIEWS_PYTHON) scripts/views.py $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; \
  status=$$?; cat $(VIEWS_LOGS)/$(1).log; \
  if [ $$status -ne 0 ]; then echo "views: $(1) failed"; exit 1; fi

# $(call views_record,STEP,ENTRIES)
views_record = $(VIEWS_PYTHON) scripts/views.py record --dir $(VIEWS_DIR) --step $(1) \
  --run $(VIEWS_RUN) $(2)

# A fresh run leaves no earlier view, record or manifest behind.
views-start:
	rm -f $(VIEWS_DIR)/MANIFEST.csv $(VIEWS_LOGS)/*.json \
	  $(addprefix $(VIEWS_DIR)/msm_*.,gds lef v lib spef sdc txt)

views-inputs:
	@missing=""; \
	for file in $(VIEWS_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "views: missing inputs:"; for file in $$missing; do echo "  $$file"; done; \
	  echo "views: route both levels and run the sign-off command first; this target rebuilds nothing"; \
	  exit 1; \
	fi
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)

# =====================================================================
# SDC by mode and corner
# =====================================================================
# Each mode file is read on sign-off's database of its routed level
# with one corner's libraries, sign-off's parasitics of that corner and
# the tree taken as built, so that its port budgets find their
# reference pins through sign-off's SDC helper, and the timer writes
# the result back as plain SDC. A fresh session at the same corner
# reads the written file alone, and the views stop unless it gives
# every clock's worst setup and hold slack, and every port's, within
# VIEWS_SDC_PS of the mode file's. The top is timed with the slice's
# Liberty view of the same corner, as sign-off times it. The timing
# views take the project's constraints without set_driving_cell.
#
# Every corner gets its own file from sessions that load that corner
# alone, because the register near the mean clock arrival that the
# helper picks differs by corner.
#
# These sessions run in openroad, as sign-off's do. The helper takes
# another way through the router's timer, and on the slice there it
# chose a register whose budgets gave 3.0 ps less setup slack at SS
# than sign-off's own choice.
VIEWS_SIGNOFF_DB_SLICE  ?= $(CURDIR)/$(SIGNOFF_OUT)/msm_slice/layout/final.odb
VIEWS_SIGNOFF_DB_ENGINE ?= $(CURDIR)/$(SIGNOFF_OUT)/msm_engine/layout/final.odb
VIEWS_SDC_CORNERS       := $(VIEWS_CORNERS)
VIEWS_SDC_PS            ?= 0.01
VIEWS_SDC_TIMER         ?= openroad -exit -no_init -no_splash -threads $(THREADS)
VIEWS_SDC_CHECKED        = read alone and compared with the mode file at its own corner: worst setup and hold slack of every clock and port within $(VIEWS_SDC_PS) ps, no source line

views_sdc_libs_msm_slice   = $(call views_libs,$(1))
views_sdc_libs_msm_engine  = $(call views_libs,$(1)) $(call views_slice_lib,$(1))
views_sdc_db_msm_slice     = $(VIEWS_SIGNOFF_DB_SLICE)
views_sdc_db_msm_engine    = $(VIEWS_SIGNOFF_DB_ENGINE)
views_sdc_spef_msm_slice   = $(VIEWS_SPEF_SLICE)/$(1).spef
views_sdc_spef_msm_engine  = $(VIEWS_SPEF_ENGINE)/$(1).spef

# $(call views_sdc_each,FUNCTION)
views_sdc_each = $(foreach level,msm_slice msm_engine,$(foreach mode,func shift,$(foreach \
  corner,$(VIEWS_SDC_CORNERS),$(call $(1),$(level),$(mode),$(corner)))))

# $(call views_sdc_design,LEVEL,CORNER)
views_sdc_design = VIEWS_CORNER=$(2) VIEWS_LIBS='$(call views_sdc_libs_$(1),$(2))' \
  VIEWS_DB=$(views_sdc_db_$(1)) VIEWS_SPEF=$(call views_sdc_spef_$(1),$(2))

# $(call views_sdc_write,LEVEL,MODE,CORNER)
define views_sdc_write
	$(call views_session,sdc_$(1)_$(2)_$(3)_mode, \
	  $(call views_sdc_design,$(1),$(3)) VIEWS_KIND=mode VIEWS_SDC=$(CURDIR)/constraints/$(1)_$(2).sdc \
	  VIEWS_WRITTEN=$(VIEWS_WORK)/$(1)_$(2)_$(3).written.sdc \
	  VIEWS_SLACK=$(VIEWS_WORK)/$(1)_$(2)_$(3).mode.slack, \
	  flow/views/read_sdc.tcl,$(VIEWS_SDC_TIMER))
	$(call views_script,sdc_$(1)_$(2)_$(3),standalone --written $(VIEWS_WORK)/$(1)_$(2)_$(3).written.sdc \
	  --mode-file constraints/$(1)_$(2).sdc --corner $(3) --layout $(views_sdc_db_$(1)) \
	  --spef $(call views_sdc_spef_$(1),$(3)) --out $(VIEWS_DIR)/$(1)_$(2)_$(3).sdc)

endef

# $(call views_sdc_alone,LEVEL,MODE,CORNER)
define views_sdc_alone
	$(call views_session,sdc_$(1)_$(2)_$(3)_alone, \
	  $(call views_sdc_design,$(1),$(3)) VIEWS_KIND=alone VIEWS_SDC=$(VIEWS_DIR)/$(1)_$(2)_$(3).sdc \
	  VIEWS_SLACK=$(VIEWS_WORK)/$(1)_$(2)_$(3).alone.slack, \
	  flow/views/read_sdc.tcl,$(VIEWS_SDC_TIMER))

endef

# $(call views_sdc_compare,LEVEL)
views_sdc_compare = $(call views_script,sdc_check_$(1),sdc-check --level $(1) --limit $(VIEWS_SDC_PS) \
  --table $(VIEWS_DIR)/$(1)_sdc_standalone.txt \
  $(foreach mode,func shift,$(foreach corner,$(VIEWS_SDC_CORNERS), \
    --check $(mode) $(corner) $(VIEWS_DIR)/$(1)_$(mode)_$(corner).sdc \
    $(VIEWS_WORK)/$(1)_$(mode)_$(corner).mode.slack $(VIEWS_WORK)/$(1)_$(mode)_$(corner).alone.slack)))

define views_sdc_check
	$(call views_sdc_each,views_sdc_alone)
	$(call views_sdc_compare,msm_slice)
	$(call views_sdc_compare,msm_engine)
endef

# $(call views_sdc_entries,LEVEL,MODE,CORNER)
views_sdc_entries = --entry $(1)_$(2)_$(3).sdc $(1) sdc "$(2) $(3)" \
  constraints/$(1)_$(2).sdc constraints/$(1).sdc $(views_sdc_db_$(1)) $(call views_sdc_spef_$(1),$(3)) \
  $(filter-out $(call views_libs,$(3)),$(call views_sdc_libs_$(1),$(3))) \
  --note $(1)_$(2)_$(3).sdc "standalone: port budgets name the register clock pin that at_mean_arrival chose on sign-off's database at $(3)"

views-sdc: views-inputs
	$(call views_sdc_each,views_sdc_write)
	$(call views_script,sdc_msm_slice_model,sdc --mode-file constraints/msm_slice.sdc \
	  --drop set_driving_cell --out $(VIEWS_WORK)/msm_slice_model.sdc)
	$(call views_script,sdc_msm_engine_model,sdc --mode-file constraints/msm_engine.sdc \
	  --drop set_driving_cell --out $(VIEWS_WORK)/msm_engine_model.sdc)
	$(views_sdc_check)
	$(call views_record,sdc, \
	  $(call views_sdc_each,views_sdc_entries) \
	  $(foreach level,msm_slice msm_engine, \
	    --entry $(level)_sdc_standalone.txt $(level) check "$(VIEWS_SDC_CORNERS)" \
	      $(foreach mode,func shift,$(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS_DIR)/$(level)_$(mode)_$(corner).sdc)) \
	    --note $(level)_sdc_standalone.txt "mode SDCs $(VIEWS_SDC_CHECKED)"))

# The written SDCs of VIEWS_DIR again, against the mode files' slacks
# that views-sdc left in its work folder
views-sdc-check: views-inputs
	$(views_sdc_check)

# =====================================================================
# GDS
# =====================================================================
# The flow merges the slices' layout into the engine's GDS. The check
# merges it only where that copy is missing, and fails where it
# differs from the slice's own GDS.
views-gds: views-inputs
	$(call views_script,gds_msm_slice,gds --top msm_slice --gds $(VIEWS_SLICE_GDS) \
	  --out $(VIEWS_DIR)/msm_slice.gds --empty $(VIEWS_NO_LAYOUT))
	$(call views_script,gds_msm_engine,gds --top msm_engine --gds $(VIEWS_ENGINE_GDS) \
	  --out $(VIEWS_DIR)/msm_engine.gds --macro msm_slice $(VIEWS_SLICE_GDS) --empty $(VIEWS_NO_LAYOUT))
	$(call views_record,gds, \
	  --entry msm_slice.gds msm_slice gds - $(VIEWS_SLICE_GDS) \
	  --entry msm_engine.gds msm_engine gds - $(VIEWS_ENGINE_GDS) $(VIEWS_SLICE_GDS) \
	  --note msm_slice.gds "$(VIEWS_NO_LAYOUT) is an empty cell: the kit gives it as LEF and Liberty only" \
	  --note msm_engine.gds "slice layout merged in; $(VIEWS_NO_LAYOUT) is an empty cell: the kit gives it as LEF and Liberty only")

# =====================================================================
# LEF and netlists
# =====================================================================
# $(call views_physical_run,LEVEL,DB)
views_physical_run = $(call views_session,physical_$(1), \
  VIEWS_DB=$(2) VIEWS_LEF=$(VIEWS_DIR)/$(1).lef VIEWS_PHYSICAL='$(VIEWS_PHYSICAL)' \
  VIEWS_NETLIST=$(VIEWS_DIR)/$(1).v VIEWS_NETLIST_PHYSICAL=$(VIEWS_DIR)/$(1)_physical.v, \
  flow/views/physical.tcl)

views-physical: views-inputs
	$(call views_physical_run,msm_slice,$(VIEWS_SLICE_DB))
	$(call views_script,lef_msm_slice,lef --lef $(VIEWS_DIR)/msm_slice.lef --def $(VIEWS_SLICE_DEF))
	$(call views_physical_run,msm_engine,$(VIEWS_ENGINE_DB))
	$(call views_script,lef_msm_engine,lef --lef $(VIEWS_DIR)/msm_engine.lef --def $(VIEWS_ENGINE_DEF) \
	  --power-layers $(VIEWS_ENGINE_SUPPLY))
	$(call views_record,physical, \
	  --entry msm_slice.lef msm_slice lef - $(VIEWS_SLICE_DB) \
	  --entry msm_slice.v msm_slice netlist - $(VIEWS_SLICE_DB) \
	  --entry msm_slice_physical.v msm_slice netlist_physical - $(VIEWS_SLICE_DB) \
	  --entry msm_engine.lef msm_engine lef - $(VIEWS_ENGINE_DB) \
	  --entry msm_engine.v msm_engine netlist - $(VIEWS_ENGINE_DB) \
	  --entry msm_engine_physical.v msm_engine netlist_physical - $(VIEWS_ENGINE_DB) \
	  --note msm_slice.v "without $(VIEWS_PHYSICAL)" --note msm_engine.v "without $(VIEWS_PHYSICAL)" \
	  --note msm_slice_physical.v "with $(VIEWS_PHYSICAL)" --note msm_engine_physical.v "with $(VIEWS_PHYSICAL)")

# =====================================================================
# Liberty
# =====================================================================
# One corner a session. The engine's view is written from the flat
# engine by default, both netlists with sign-off's SPEF of each level.
# With VIEWS_ENGINE_TIMING = hierarchical it is written from the routed
# top, which times the slices as hard macros by their own views. On the
# layouts of run 011 that view put the top's clock 2.1 ps (SS) later
# than flat timing does, all of it at the H-tree buffers that drive the
# slices' clk pins, and its stream port arcs missed flat timing's by up
# to 3.6 ps.
VIEWS_ENGINE_TIMING ?= flat

# $(call views_model_run,LEVEL,CORNER,LIBS,DESIGN,SPEF)
views_model_run = $(call views_session,liberty_$(1)_$(2), \
  VIEWS_LIBS='$(3)' $(4) VIEWS_SPEF=$(5) VIEWS_SDC=$(VIEWS_WORK)/$(1)_model.sdc \
  VIEWS_CELL=$(1) VIEWS_LIBRARY=$(1)_$(2) VIEWS_LIB=$(VIEWS_DIR)/$(1)_$(2).lib \
  VIEWS_ANNOTATION=$(VIEWS_WORK)/$(1)_$(2).annotation.rpt, \
  flow/views/timing_model.tcl)

ifeq ($(VIEWS_ENGINE_TIMING),flat)
views_engine_libs   = $(call views_libs,$(1))
views_engine_design = VIEWS_NETLISTS='$(VIEWS_DIR)/msm_engine.v $(VIEWS_DIR)/msm_slice.v' \
  VIEWS_SLICE_SPEF=$(VIEWS_SPEF_SLICE)/$(1).spef
views_engine_note   = written from the flat engine: both netlists with sign-off's SPEF of each level
views_engine_source = $(VIEWS_DIR)/msm_engine.v $(VIEWS_DIR)/msm_slice.v \
  $(VIEWS_SPEF_ENGINE)/$(1).spef $(VIEWS_SPEF_SLICE)/$(1).spef
else
views_engine_libs   = $(call views_libs,$(1)) $(VIEWS_DIR)/msm_slice_$(1).lib
views_engine_design = VIEWS_DB=$(VIEWS_ENGINE_DB)
views_engine_note   = slices timed inside as hard macros by msm_slice_$(1).lib and not flat
views_engine_source = $(VIEWS_ENGINE_DB) $(VIEWS_SPEF_ENGINE)/$(1).spef $(VIEWS_DIR)/msm_slice_$(1).lib
endif

views-liberty: views-sdc views-physical
	$(call views_model_run,msm_slice,SS,$(SLOW_LIBS),VIEWS_DB=$(VIEWS_SLICE_DB),$(VIEWS_SPEF_SLICE)/SS.spef)
	$(call views_model_run,msm_slice,TT,$(TYPICAL_LIBS),VIEWS_DB=$(VIEWS_SLICE_DB),$(VIEWS_SPEF_SLICE)/TT.spef)
	$(call views_model_run,msm_slice,FF,$(FAST_LIBS),VIEWS_DB=$(VIEWS_SLICE_DB),$(VIEWS_SPEF_SLICE)/FF.spef)
	$(call views_model_run,msm_engine,SS,$(call views_engine_libs,SS),$(call views_engine_design,SS),$(VIEWS_SPEF_ENGINE)/SS.spef)
	$(call views_model_run,msm_engine,TT,$(call views_engine_libs,TT),$(call views_engine_design,TT),$(VIEWS_SPEF_ENGINE)/TT.spef)
	$(call views_model_run,msm_engine,FF,$(call views_engine_libs,FF),$(call views_engine_design,FF),$(VIEWS_SPEF_ENGINE)/FF.spef)
	$(call views_record,liberty, \
	  $(foreach corner,$(VIEWS_CORNERS), \
	    --entry msm_slice_$(corner).lib msm_slice liberty $(corner) $(VIEWS_SLICE_DB) \
	      $(VIEWS_SPEF_SLICE)/$(corner).spef constraints/msm_slice.sdc \
	    --entry msm_engine_$(corner).lib msm_engine liberty $(corner) \
	      $(call views_engine_source,$(corner)) constraints/msm_engine.sdc \
	    --note msm_engine_$(corner).lib "$(call views_engine_note,$(corner))"))

# =====================================================================
# SPEF
# =====================================================================
# Only sign-off's extraction counts, so the flow's own is never taken.
views-spef: views-inputs
	$(call views_script,spef_msm_slice,spef --level msm_slice --source-dir $(VIEWS_SPEF_SLICE) \
	  --out-dir $(VIEWS_DIR) --corners $(VIEWS_CORNERS))
	$(call views_script,spef_msm_engine,spef --level msm_engine --source-dir $(VIEWS_SPEF_ENGINE) \
	  --out-dir $(VIEWS_DIR) --corners $(VIEWS_CORNERS))
	$(call views_record,spef, \
	  $(foreach corner,$(VIEWS_CORNERS), \
	    --entry msm_slice_$(corner).spef msm_slice spef $(corner) $(VIEWS_SPEF_SLICE)/$(corner).spef \
	    --entry msm_engine_$(corner).spef msm_engine spef $(corner) $(VIEWS_SPEF_ENGINE)/$(corner).spef))

# =====================================================================
# Engine Liberty against flat timing
# =====================================================================
# The stream ports' arcs at SS and FF, from the flat engine and from a
# harness around the Liberty cell, with port delays of 0 and no
# uncertainty. Both read the SDC that the views were written from,
# without set_driving_cell, because a Liberty pin gives a port's driver
# a lumped load without the wire's resistance. Behind the flow's BUFx4
# that alone put s_axis_tlast 2.8 ps off flat timing on the layouts of
# run 011.
VIEWS_CHECK_CORNERS := SS FF
VIEWS_CHECK_PORTS   := s_axis_* m_axis_*
VIEWS_CHECK_SDC     ?= $(VIEWS_WORK)/msm_engine_model.sdc
VIEWS_CHECK_PS      ?= 2
VIEWS_CHECK_TABLE    = $(VIEWS_DIR)/msm_engine_liberty_vs_flat.txt

# $(call views_arcs_run,KIND,CORNER,SETTINGS)
views_arcs_run = $(call views_session,arcs_$(1)_$(2), \
  VIEWS_KIND=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(VIEWS_CHECK_SDC) \
  VIEWS_PORTS='$(VIEWS_CHECK_PORTS)' VIEWS_ARCS=$(VIEWS_WORK)/arcs_$(1)_$(2).txt $(3), \
  flow/views/port_arcs.tcl)

# $(call views_flat,CORNER) and $(call views_harness,CORNER)
views_flat = VIEWS_LIBS='$(call views_libs,$(1))' \
  VIEWS_NETLISTS='$(VIEWS_DIR)/msm_engine.v $(VIEWS_DIR)/msm_slice.v' \
  VIEWS_TOP_SPEF=$(VIEWS_DIR)/msm_engine_$(1).spef VIEWS_SLICE_SPEF=$(VIEWS_DIR)/msm_slice_$(1).spef
views_harness = VIEWS_LIBS='$(call views_libs,$(1)) $(VIEWS_DIR)/msm_engine_$(1).lib' \
  VIEWS_TOP=msm_engine_harness VIEWS_NETLISTS=$(VIEWS_WORK)/msm_engine_harness.v

views-check: views-liberty views-physical views-spef
	$(call views_script,harness,wrapper --netlist $(VIEWS_DIR)/msm_engine.v --module msm_engine \
	  --out $(VIEWS_WORK)/msm_engine_harness.v)
	$(call views_arcs_run,flat,SS,$(call views_flat,SS))
	$(call views_arcs_run,flat,FF,$(call views_flat,FF))
	$(call views_arcs_run,model,SS,$(call views_harness,SS))
	$(call views_arcs_run,model,FF,$(call views_harness,FF))
	$(PYTHON) scripts/liberty_vs_flat.py --limit $(VIEWS_CHECK_PS) --table $(VIEWS_CHECK_TABLE) \
	  $(foreach corner,$(VIEWS_CHECK_CORNERS),--check $(corner) $(VIEWS_DIR)/msm_engine_$(corner).lib \
	    $(VIEWS_WORK)/arcs_flat_$(corner).txt $(VIEWS_WORK)/arcs_model_$(corner).txt) \
	  > $(VIEWS_LOGS)/liberty_vs_flat.log 2>&1; \
	  status=$$?; cat $(VIEWS_LOGS)/liberty_vs_flat.log; \
	  if [ $$status -ne 0 ]; then echo "views: the engine's Liberty fails against flat timing"; exit 1; fi
	$(call views_record,check, \
	  --entry $(notdir $(VIEWS_CHECK_TABLE)) msm_engine check "$(VIEWS_CHECK_CORNERS)" \
	    $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/msm_engine_$(corner).lib) \
	  --note $(notdir $(VIEWS_CHECK_TABLE)) \
	    "stream port arcs of the Liberty view against the flat engine within $(VIEWS_CHECK_PS) ps")

# =====================================================================
# Hand-off set
# =====================================================================
.NOTPARALLEL: views
views: views-inputs views-start views-sdc views-gds views-physical views-liberty views-spef \
       views-check
	$(VIEWS_PYTHON) scripts/views.py manifest --dir $(VIEWS_DIR)

# =====================================================================
# Pictures of the routed levels
# =====================================================================
# Drawn by openroad from the routed DEFs, since the router's databases
# are not read by it.
PICTURES_DIR      ?= doc/images
PICTURES_LOGS     ?= $(CURDIR)/$(BUILD)/pictures
PICTURE_SLICE_LEF ?= $(SLICE_ABSTRACT)/msm_slice.lef

# $(call picture_run,LEVEL,LEFS,DEF)
picture_run = QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(2)' IMAGE_DEF=$(3) \
  IMAGE_OUT=$(PICTURES_DIR)/$(1)_routed.png \
  openroad -exit -no_init $(ENGINE_SCRIPTS)/picture_routed.tcl > $(PICTURES_LOGS)/$(1).log 2>&1 || \
  { tail -n 15 $(PICTURES_LOGS)/$(1).log; echo "pictures: $(1) failed"; exit 1; }

pictures:
	@for file in $(VIEWS_SLICE_DEF) $(VIEWS_ENGINE_DEF) $(PICTURE_SLICE_LEF); do \
	  test -f $$file || { echo "pictures: missing $$file; this target rebuilds nothing"; exit 1; }; \
	done
	mkdir -p $(PICTURES_DIR) $(PICTURES_LOGS)
	$(call picture_run,msm_slice,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF),$(VIEWS_SLICE_DEF))
	$(call picture_run,msm_engine,$(TECH_LEF) $(CELL_LEFS) $(PICTURE_SLICE_LEF),$(VIEWS_ENGINE_DEF))
	@ls -l $(PICTURES_DIR)/msm_slice_routed.png $(PICTURES_DIR)/msm_engine_routed.png
