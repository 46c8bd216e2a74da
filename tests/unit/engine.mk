# ---------------------------------------------------------------------
# engine.mk: lint and smoke test of the engine top
# ---------------------------------------------------------------------

ENGINE_TEST_BUILD ?= build/top_rtl
ENGINE_SEED       ?= 1
ENGINE_SMOKE_LIST  = tests/unit/msm_engine_smoke.f
ENGINE_SMOKE_TB    = tests/unit/msm_engine_smoke_tb.sv

.PHONY: engine-lint engine-smoke

engine-lint:
	verilator --lint-only -Wall --top-module msm_engine tests/unit/lint.vlt rtl/*.sv sim/*.v

# The reference loops run to a variable bound, so no unroll limit is set
$(ENGINE_TEST_BUILD)/obj/Vmsm_engine_smoke_tb: $(wildcard rtl/*.sv sim/*.v) $(ENGINE_SMOKE_TB) $(ENGINE_SMOKE_LIST)
	mkdir -p $(ENGINE_TEST_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module msm_engine_smoke_tb -Mdir $(ENGINE_TEST_BUILD)/obj -f $(ENGINE_SMOKE_LIST)

engine-smoke: $(ENGINE_TEST_BUILD)/obj/Vmsm_engine_smoke_tb
	$(ENGINE_TEST_BUILD)/obj/Vmsm_engine_smoke_tb +seed=$(ENGINE_SEED)
