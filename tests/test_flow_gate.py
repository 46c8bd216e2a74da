# ---------------------------------------------------------------------
# test_flow_gate.py: the flow gates fail on bad summaries
# ---------------------------------------------------------------------

import importlib.util
from pathlib import Path

SPEC = importlib.util.spec_from_file_location(
    "flow_gate", Path(__file__).resolve().parents[1] / "scripts" / "flow_gate.py")
flow_gate = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(flow_gate)
pending = flow_gate.pending

CLEAN = """setup WNS (slow)                0.2 ps
setup TNS (slow)                0.0 ps
setup WNS (fast)               67.7 ps
check_setup lines                 0
placement faults                  0
unconnected supply pins           0
"""

PLACED_TOP = """msm_engine placement, slow corner
setup WNS (slow)                -72.7 ps
setup TNS                       -88.7 ps
worst endpoints (setup):
  u_stream_in.port_ready$_SDFF_PP0_/D                             -72.7 ps
  u_stream_out.port_data[24]$_DFFE_PP_/D                          -16.0 ps
  u_regs.rdata_q[0]$_SDFFE_PP0P_/D                                185.5 ps
check_setup lines                 0
placement faults                  0
unconnected supply pins           0
"""


def rows(tmp_path, *lines):
    path = tmp_path / "pending"
    path.write_text("# header\n" + "".join(line + "\n" for line in lines))
    return pending.read(path)


def test_clean_summary_passes(tmp_path):
    _, failures = flow_gate.judge("msm_slice", CLEAN, {}, tmp_path)
    assert failures == []


def test_negative_slack_fails_unless_listed_with_its_figure(tmp_path):
    text = CLEAN.replace("0.2 ps", "-5.0 ps")
    _, failures = flow_gate.judge("msm_slice", text, {}, tmp_path)
    assert any("setup_slow" in failure for failure in failures)
    listed = rows(tmp_path, "flow_msm_slice_place_setup  -5.0 ps  cause")
    _, failures = flow_gate.judge("msm_slice", text, listed, tmp_path)
    assert failures == []


def test_slack_worse_than_the_row_fails(tmp_path):
    text = CLEAN.replace("0.2 ps", "-80.0 ps")
    listed = rows(tmp_path, "flow_msm_slice_place_setup  -72.7 ps  cause")
    _, failures = flow_gate.judge("msm_slice", text, listed, tmp_path)
    assert any("worse than the -72.7 ps" in failure for failure in failures)


def test_row_without_figure_waives_nothing(tmp_path):
    text = CLEAN.replace("0.2 ps", "-5.0 ps")
    listed = rows(tmp_path, "flow_msm_slice_place_setup  at placement, cause")
    _, failures = flow_gate.judge("msm_slice", text, listed, tmp_path)
    assert any("without a figure" in failure for failure in failures)


def test_row_in_another_unit_waives_nothing(tmp_path):
    text = CLEAN.replace("0.2 ps", "-5.0 ps")
    listed = rows(tmp_path, "flow_msm_slice_place_setup  -0.01 ns  cause")
    _, failures = flow_gate.judge("msm_slice", text, listed, tmp_path)
    assert failures


def test_endpoint_row_covers_only_its_endpoint(tmp_path):
    named = rows(tmp_path, "flow_msm_engine_place_setup  -72.7 ps "
                 "endpoint u_stream_in.port_ready$_SDFF_PP0_/D  cause")
    _, failures = flow_gate.judge("msm_engine", PLACED_TOP, named, tmp_path)
    assert any("u_stream_out.port_data[24]" in failure for failure in failures)

    alone = PLACED_TOP.replace("-16.0 ps", "16.0 ps").replace("-88.7 ps", "-72.7 ps")
    _, failures = flow_gate.judge("msm_engine", alone, named, tmp_path)
    assert failures == []

    other = rows(tmp_path, "flow_msm_engine_place_setup  -72.7 ps "
                 "endpoint u_stream_in.port_valid$_SDFF_PP0_/D  cause")
    _, failures = flow_gate.judge("msm_engine", alone, other, tmp_path)
    assert failures


def test_endpoint_row_fails_when_the_list_is_short(tmp_path):
    named = rows(tmp_path, "flow_msm_engine_place_setup  -72.7 ps "
                 "endpoint u_stream_in.port_ready$_SDFF_PP0_/D  cause")
    short = PLACED_TOP.replace("-16.0 ps", "16.0 ps")
    _, failures = flow_gate.judge("msm_engine", short, named, tmp_path)
    assert any("not every failing endpoint" in failure for failure in failures)


def test_unconstrained_endpoint_fails(tmp_path):
    text = CLEAN.replace("check_setup lines                 0", "check_setup lines                 3")
    _, failures = flow_gate.judge("msm_slice", text, {}, tmp_path)
    assert failures


def test_missing_figure_fails(tmp_path):
    text = CLEAN.replace("unconnected supply pins           0\n", "")
    _, failures = flow_gate.judge("msm_slice", text, {}, tmp_path)
    assert any("no figure" in failure for failure in failures)


def test_key_listed_twice_is_unreadable(tmp_path):
    path = tmp_path / "pending"
    path.write_text("flow_a  -1.0 ps  one\nflow_a  -2.0 ps  two\n")
    try:
        pending.read(path)
    except pending.Unreadable:
        return
    raise AssertionError("a key listed twice was read")


ROUTED = """setup WNS (slow)                    13.0 ps
setup TNS (slow)                     0.0 ps
setup WNS (fast)                    71.7 ps
hold WNS (slow)                     14.4 ps
hold WNS (fast)                      5.8 ps
hold TNS (fast)                      0.0 ps
overflow                              0 tracks
router DRC violations                 0
unrouted nets                         0
"""


def test_clean_route_passes(tmp_path):
    _, failures = flow_gate.judge_route("msm_slice", ROUTED, {}, tmp_path)
    assert failures == []


def test_route_hold_and_drc_fail_beyond_their_rows(tmp_path):
    text = ROUTED.replace(" 5.8 ps", "-2.1 ps").replace(
        "router DRC violations                 0", "router DRC violations                 4")
    _, failures = flow_gate.judge_route("msm_slice", text, {}, tmp_path)
    assert any("hold_fast" in failure for failure in failures)
    assert any("DRC" in failure for failure in failures)

    listed = rows(tmp_path, "flow_msm_slice_route_hold  -2.1 ps  cause",
                  "flow_msm_slice_route_drc  4 violations  cause")
    _, failures = flow_gate.judge_route("msm_slice", text, listed, tmp_path)
    assert failures == []

    fewer = rows(tmp_path, "flow_msm_slice_route_hold  -2.0 ps  cause",
                 "flow_msm_slice_route_drc  3 violations  cause")
    _, failures = flow_gate.judge_route("msm_slice", text, fewer, tmp_path)
    assert any("hold_fast" in failure for failure in failures)
    assert any("DRC" in failure for failure in failures)


def test_route_unrouted_net_fails(tmp_path):
    text = ROUTED.replace("unrouted nets                         0",
                          "unrouted nets                         1")
    _, failures = flow_gate.judge_route("msm_slice", text, {}, tmp_path)
    assert any("unrouted" in failure for failure in failures)
