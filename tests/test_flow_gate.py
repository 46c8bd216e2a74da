# ---------------------------------------------------------------------
# test_flow_gate.py: the flow gates fail on bad summaries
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


ROUTED = """setup WNS (slow)                    13.0 ps
setup WNS (fast)                    71.7 ps
hold WNS (slow)                     14.4 ps
hold WNS (fast)                      5.8 ps
overflow                              0 tracks
router DRC violations                 0
unrouted nets                         0
"""


def test_clean_route_passes():
    _, failures = flow_gate.judge_route("msm_slice", ROUTED, set())
    assert failures == []


def test_route_hold_and_drc_fail_unless_listed():
    text = ROUTED.replace(" 5.8 ps", "-2.1 ps").replace(
        "router DRC violations                 0", "router DRC violations                 4")
    _, failures = flow_gate.judge_route("msm_slice", text, set())
    assert any("hold_fast" in failure for failure in failures)
    assert any("DRC" in failure for failure in failures)
    listed = {"flow_msm_slice_route_hold", "flow_msm_slice_route_drc"}
    _, failures = flow_gate.judge_route("msm_slice", text, listed)
    assert failures == []


def test_route_unrouted_net_fails():
    text = ROUTED.replace("unrouted nets                         0",
                          "unrouted nets                         1")
    _, failures = flow_gate.judge_route("msm_slice", text, set())
    assert any("unrouted" in failure for failure in failures)
