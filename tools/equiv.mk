# ---------------------------------------------------------------------
# equiv.mk: eqcheck proofs of the layout netlists
# ---------------------------------------------------------------------

# =====================================================================
# Job pieces
# =====================================================================
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

# Physical cells without logic
EQUIV_DROP_CELLS := TAPCELL* FILLER* DECAP*

# eqcheck gives up after this many seconds and then exits 2, which fails
EQUIV_WALL_S     ?= 1800
EQUIV_RSS_GB     ?= 10
EQUIV_RTL_DIR    ?= rtl

# $(call equiv_reference,TOP,DIR,PARAMS,BLACKBOXES)
equiv_reference = TMPDIR=/tmp \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)/in' SYNTH_PARAMS='$(3)' SYNTH_BLACKBOXES='$(4)' \
  SYNTH_RTL_DIR=$(EQUIV_RTL_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_REFERENCE=1 \
  $(SYNTH_EXE) --run-record $(2)/reference.json $(SYNTH_SCRIPT) > $(2)/reference.log 2>&1

# The full netlist stays beside the job, and the copy under in/ loses
# the scan outputs, as the reference does.
# $(call equiv_netlist,TOP,DIR,DB[,SUFFIX])
equiv_netlist = printf '%s\n' \
  'read_db $(3)' \
  'write_verilog -remove_cells {$(EQUIV_DROP_CELLS)} $(2)/$(1)$(4).v' \
  'foreach bterm [[ord::get_db_block] getBTerms] {' \
  '  if {[string match scan_out* [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }' \
  '}' \
  'write_verilog -remove_cells {$(EQUIV_DROP_CELLS)} $(2)/in/$(1)$(4).v' \
  | $(PNR_EXE) -no_splash -threads $(THREADS) > $(2)/netlist$(4).log 2>&1

# $(call equiv_job,TOP,DIR,CLOCKS,MORE_KEYS)
equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/$(1).ref.v', 'in/$(1).ref.v.boxes']" \
  "  - ['in/$(1).v', 'in/$(1).ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: $(call yaml_list,$(SLOW_LIBS))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call yaml_list,$(3))" \
  "constants: {scan_en: 0}" \
  $(4) \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "budget_rss_gb: $(EQUIV_RSS_GB)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  > $(2)/job.yaml

# Netlist against netlist, register by register. Registers keep their
# names through the tree, hold and port buffers and resizing, so they
# pair by name. cloned_gates lets the registers behind the H-tree's
# copies of a clock gate pair with those behind the original. The key
# acts on paired registers only, and changes nothing in mode replace.
# $(call equiv_pair_job,TOP,DIR,CLOCKS,MORE_KEYS)
equiv_pair_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/$(1).golden.v', 'in/$(1).ref.v.boxes']" \
  "  - ['in/$(1).candidate.v', 'in/$(1).ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: $(call yaml_list,$(SLOW_LIBS))" \
  "registers: paired" \
  "mode: strict" \
  "cloned_gates: allow" \
  "no_guess: true" \
  "clock: $(call yaml_list,$(3))" \
  "constants: {scan_en: 0}" \
  $(4) \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "budget_rss_gb: $(EQUIV_RSS_GB)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  > $(2)/job.yaml

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs in in/.
# Exit 1 is a difference and 2 no answer; only 0 passes. A proof has no
# figure that a row of signoff/pending could bound, so no row waives it.
# $(call equiv_check,TOP,DIR)
equiv_check = cd $$(cd $(2) && pwd -P) || exit 1; start=$$(date +%s); \
  $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -m 1 'Verdict' eqcheck.out | sed 's/.*Verdict: \([^:]*\).*/\1/'; \
  echo "$(1) equivalence: exit $$status after $$(( $$(date +%s) - start )) s, see $(2)/eqcheck.out"; \
  exit $$status

# $(call equiv_run,TOP,DIR,DB,STAGES,PARAMS,BLACKBOXES,CLOCKS,MORE_KEYS)
define equiv_run
	@test -f $(3) || { echo "$(1) equivalence: no layout database $(3)"; exit 1; }
	@test -d $(4) || { echo "$(1) equivalence: no synthesis stages in $(4)"; exit 1; }
	@echo "$(1) equivalence: $(3) against the RTL in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in && cp -r $(4) $(2)/in/stages
	@$(call equiv_reference,$(1),$(2),$(5),$(6)) || \
	  { echo "$(1) equivalence: no reference, see $(2)/reference.log"; exit 1; }
	@$(call equiv_netlist,$(1),$(2),$(3)); \
	  test -s $(2)/in/$(1).v || { echo "$(1) equivalence: no netlist, see $(2)/netlist.log"; exit 1; }
	@$(call equiv_job,$(1),$(2),$(7),$(8))
	@$(call equiv_check,$(1),$(2))
endef

# The slices' box comes from the reference run, whose netlist is not
# read here.
# $(call equiv_pair_run,TOP,DIR,GOLDEN_DB,CANDIDATE_DB,BLACKBOXES,CLOCKS,MORE_KEYS)
define equiv_pair_run
	@for db in $(3) $(4); do \
	  test -f $$db || { echo "$(1) equivalence: no layout database $$db"; exit 1; }; done
	@echo "$(1) equivalence: $(4) against $(3) in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(call equiv_reference,$(1),$(2),,$(5)) || \
	  { echo "$(1) equivalence: no slice box, see $(2)/reference.log"; exit 1; }
	@$(call equiv_netlist,$(1),$(2),$(3),.golden) && \
	  $(call equiv_netlist,$(1),$(2),$(4),.candidate); \
	  test -s $(2)/in/$(1).golden.v && test -s $(2)/in/$(1).candidate.v || \
	  { echo "$(1) equivalence: no netlist, see $(2)/netlist.*.log"; exit 1; }
	@$(call equiv_pair_job,$(1),$(2),$(6),$(7))
	@$(call equiv_check,$(1),$(2))
endef

# =====================================================================
# Targets
# =====================================================================
.PHONY: slice-equiv engine-equiv engine-equiv-chain

SLICE_EQUIV_STAGE ?= slice-final
SLICE_EQUIV_DB    ?= $(SLICE_RESULTS)/6_final.odb
SLICE_EQUIV_DIR   ?= $(SLICE)/equiv

slice-equiv: $(SLICE_EQUIV_STAGE)
	$(call equiv_run,msm_slice,$(SLICE_EQUIV_DIR),$(SLICE_EQUIV_DB),$(SLICE)/synth/stages,$(SLICE_PARAMS),,clk)

# Two clocks: the control rule is off, so crossings and glitches are
# left to the sign-off checks. The slices are boxes compared at their
# pins.
ENGINE_EQUIV_STAGE ?= engine-final
ENGINE_EQUIV_DB    ?= $(ENGINE_RESULTS)/6_final.odb
ENGINE_EQUIV_DIR   ?= $(ENGINE)/equiv
ENGINE_STAGES      ?= $(ENGINE)/synth/stages

engine-equiv: $(ENGINE_EQUIV_STAGE)
	$(call equiv_run,msm_engine,$(ENGINE_EQUIV_DIR),$(ENGINE_EQUIV_DB),$(ENGINE_STAGES),,msm_slice,clk axil_clk,"control_rule: off")

# The H-tree's copies of clock gates have no partner in the RTL, so the
# placed top is proved against the RTL and the routed top against the
# placed netlist, where the copies pair.
ENGINE_CHAIN_STAGE ?= engine-final
ENGINE_PLACE_DB    ?= $(ENGINE_RESULTS)/3_place.odb
ENGINE_ROUTED_DB   ?= $(ENGINE_RESULTS)/6_final.odb
ENGINE_CHAIN_DIR   ?= $(ENGINE)/equiv_chain

engine-equiv-chain: $(ENGINE_CHAIN_STAGE)
	$(call equiv_run,msm_engine,$(ENGINE_CHAIN_DIR)/place,$(ENGINE_PLACE_DB),$(ENGINE_STAGES),,msm_slice,clk axil_clk,"control_rule: off")
	$(call equiv_pair_run,msm_engine,$(ENGINE_CHAIN_DIR)/route,$(ENGINE_PLACE_DB),$(ENGINE_ROUTED_DB),msm_slice,clk axil_clk,"control_rule: off")
