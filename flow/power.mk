# ---------------------------------------------------------------------
# power.mk: power and clock-gate report of a sign-off run
# ---------------------------------------------------------------------

POWER_LEVEL ?= msm_slice
POWER_RUN   ?= $(SIGNOFF_OUT)/$(POWER_LEVEL)
POWER_OUT   ?= $(BUILD)/analysis/power/$(POWER_LEVEL).txt

.PHONY: power-report

power-report:
	$(PYTHON) scripts/power_report.py $(POWER_RUN) $(POWER_LEVEL) --output $(POWER_OUT)
	@cat $(POWER_OUT)
