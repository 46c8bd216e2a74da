# ---------------------------------------------------------------------
# slice.mk: lint and unit test of the slice
# ---------------------------------------------------------------------

SLICE_BUILD ?= build/slice_rtl
SLICE_SEED  ?= 1
SLICE_LANES ?= 2
SLICE_UNITS  = msm_slice msm_pass_ctrl msm_ring_ctrl msm_strip_ctrl msm_turn_ctrl \
               msm_stage_ring msm_y_window msm_fir_lane msm_booth_rows msm_csa_tree \
               msm_coef_store msm_weight_acc msm_word_asm msm_turn_port msm_bank \
               msm_sram_256x64 msm_clock_gate
SLICE_RTL    = $(addprefix rtl/,$(addsuffix .sv,$(SLICE_UNITS))) sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v
SLICE_TB     = tests/unit/msm_slice_tb.sv

.PHONY: slice-lint slice-test

slice-lint:
	verilator --lint-only -Wall --top-module msm_slice tests/unit/lint.vlt $(SLICE_RTL)
	verilator --lint-only -Wall --top-module msm_slice -GLANES=1 tests/unit/lint.vlt $(SLICE_RTL)

$(SLICE_BUILD)/obj/Vmsm_slice_tb: $(SLICE_RTL) $(SLICE_TB)
	mkdir -p $(SLICE_BUILD)/obj
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module msm_slice_tb -GLANES=$(SLICE_LANES) -Mdir $(SLICE_BUILD)/obj $(SLICE_RTL) $(SLICE_TB)

slice-test: $(SLICE_BUILD)/obj/Vmsm_slice_tb
	$(SLICE_BUILD)/obj/Vmsm_slice_tb +seed=$(SLICE_SEED)
