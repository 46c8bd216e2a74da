// ---------------------------------------------------------------------
// msm_engine_smoke.f: sources of the engine smoke test
// ---------------------------------------------------------------------
-y rtl
-y sim
+libext+.sv+.v
rtl/msm_engine.sv
tests/unit/msm_engine_smoke_tb.sv
