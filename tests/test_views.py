# ---------------------------------------------------------------------
# test_views.py: the hand-off SDC check fails on bad inputs
# ---------------------------------------------------------------------

import argparse
import importlib.util
from pathlib import Path

import pytest

SPEC = importlib.util.spec_from_file_location(
    "views", Path(__file__).resolve().parents[1] / "scripts" / "views.py")
views = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(views)

SDC = """current_design msm_slice
create_clock -name clk -period 666.7000 [get_ports {clk}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay \
-reference_pin [get_pins {u_ring.ring[135]$_DFF_P_/CLK}] [get_ports {chg_addr[0]}]
"""


def slacks(corner, setup=54.052, port=12.5):
    return (f"kind mode\ncorner {corner}\nsdc x.sdc\n"
            f"clock setup clk {setup:.6f}\nclock hold clk 9.588000\n"
            f"port chg_addr[0] {port:.6f} 3.100000\nport clk none none\ncomplete\n")


def run_check(tmp_path, sdc=SDC, mode_corner="TT", alone_corner="TT", alone_setup=54.052,
              alone_port=12.5):
    (tmp_path / "slice.sdc").write_text(sdc)
    (tmp_path / "mode.slack").write_text(slacks(mode_corner))
    (tmp_path / "alone.slack").write_text(slacks(alone_corner, alone_setup, alone_port))
    args = argparse.Namespace(
        level="msm_slice", limit=0.01, table=tmp_path / "table.txt",
        check=[("func", "TT", str(tmp_path / "slice.sdc"), str(tmp_path / "mode.slack"),
                str(tmp_path / "alone.slack"))])
    views.sdc_check(args)
    return (tmp_path / "table.txt").read_text()


def test_matching_sessions_pass(tmp_path):
    table = run_check(tmp_path)
    assert "func   TT      clk" in table
    assert table.rstrip().endswith("PASS")


def test_clock_slack_off_fails(tmp_path):
    with pytest.raises(views.Fault):
        run_check(tmp_path, alone_setup=51.213)
    assert "FAIL func TT: clk setup" in (tmp_path / "table.txt").read_text()


def test_port_slack_off_fails(tmp_path):
    with pytest.raises(views.Fault):
        run_check(tmp_path, alone_port=12.52)


def test_session_of_another_corner_fails(tmp_path):
    with pytest.raises(views.Fault, match="timed at SS, not TT"):
        run_check(tmp_path, alone_corner="SS")


def test_source_line_fails(tmp_path):
    with pytest.raises(views.Fault):
        run_check(tmp_path, sdc=SDC + "source /opt/signoff/sdc.tcl\n")
