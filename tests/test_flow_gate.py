# ---------------------------------------------------------------------
# test_flow_gate.py: the placement gate fails on bad summaries
# ---------------------------------------------------------------------

import importlib.util
from pathlib import Path

SPEC = importlib.util.spec_from_file_location(
    "flow_gate", Path(__file__).resolve().parents[1] / "scripts" / "flow_gate.py")
flow_gate = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(flow_gate)

CLEAN = """setup WNS (slow)                0.2 ps
setup WNS (fast)               67.7 ps
check_setup lines                 0
placement faults                  0
unconnected supply pins           0
"""


def test_clean_summary_passes():
    _, failures = flow_gate.judge("msm_slice", CLEAN, set())
    assert failures == []


def test_negative_slack_fails_unless_listed():
    text = CLEAN.replace("0.2 ps", "-5.0 ps")
    _, failures = flow_gate.judge("msm_slice", text, set())
    assert any("setup_slow" in failure for failure in failures)
    _, failures = flow_gate.judge("msm_slice", text, {"flow_msm_slice_place_setup"})
    assert failures == []


def test_unconstrained_endpoint_fails():
    text = CLEAN.replace("check_setup lines                 0", "check_setup lines                 3")
    _, failures = flow_gate.judge("msm_slice", text, set())
    assert failures


def test_missing_figure_fails():
    text = CLEAN.replace("unconnected supply pins           0\n", "")
    _, failures = flow_gate.judge("msm_slice", text, set())
    assert any("no figure" in failure for failure in failures)
