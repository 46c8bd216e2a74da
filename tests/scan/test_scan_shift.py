# ---------------------------------------------------------------------
# test_scan_shift.py: chain trace and judgement on a small netlist
# ---------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "scan_shift.py"

MODELS = """
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
endmodule
module BUFx2_ASAP7_75t_R (Y, A);
  output Y;
  input A;
endmodule
module INVx1_ASAP7_75t_R (Y, A);
  output Y;
  input A;
endmodule
module AND2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input A, B;
endmodule
module TAPCELL_ASAP7_75t_R;
endmodule
"""

# Chain 0 passes a buffer, an inverter and both scan_en gates, chain 1
# is one flop of another flavour behind an assign.
NETLIST = r"""
module tiny (clk, scan_en, scan_in, scan_out, data);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data;
 wire se_buffered;
 wire chain_head;
 wire q0, q0_buffered, q1, q1_inverted, q2, q3;
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buffered));
 AND2x2_ASAP7_75t_R gate_in (.A(scan_in[0]), .B(se_buffered), .Y(chain_head));
 SDFHx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.CLK(clk), .D(data), .QN(q0), .SE(se_buffered), .SI(chain_head));
 BUFx2_ASAP7_75t_R hold_buffer (.A(q0), .Y(q0_buffered));
 SDFHx1_ASAP7_75t_R \u_a.q[1]$_DFF_P_  (.CLK(clk), .D(q0), .QN(q1), .SE(se_buffered), .SI(q0_buffered));
 INVx1_ASAP7_75t_R inverter (.A(q1), .Y(q1_inverted));
 SDFHx1_ASAP7_75t_R u_b (.CLK(clk), .D(data), .QN(q2), .SE(se_buffered), .SI(q1_inverted));
 AND2x2_ASAP7_75t_R gate_out (.A(se_buffered), .B(q2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L u_c (.CLK(clk), .D(data), .QN(q3), .SE(scan_en), .SI(scan_in[1]));
 TAPCELL_ASAP7_75t_L tap ();
 assign scan_out[1] = q3;
endmodule
"""


def prepare(tmp_path, netlist, models=MODELS):
    (tmp_path / "models.v").write_text(models)
    (tmp_path / "tiny.v").write_text(netlist)
    out = tmp_path / "out"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "prepare", "--netlist", str(tmp_path / "tiny.v"),
         "--models", str(tmp_path / "models.v"),
         "--testbench", str(ROOT / "tests" / "scan" / "scan_shift_tb.sv"), "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def test_chains_are_traced(tmp_path):
    result, out = prepare(tmp_path, NETLIST)
    assert result.returncode == 0, result.stderr
    chains = json.loads((out / "chains.json").read_text())["chains"]
    assert [(chain["length"], chain["inverted"], chain["gated"]) for chain in chains] == [
        (3, False, True), (1, True, False)]
    table = (out / "scan_shift_chains.svh").read_text()
    assert "CHAIN_LENGTH = {32'd1, 32'd3};" in table
    assert "CHAIN_INVERTED = 2'b10;" in table
    cells = (out / "cells.v").read_text()
    assert "module SDFHx1_ASAP7_75t_L" in cells
    assert "module TAPCELL_ASAP7_75t_L ();" in cells


def test_reconnected_scan_input_fails(tmp_path):
    netlist = NETLIST.replace(".SI(q1_inverted)", ".SI(q0_buffered)")
    result, _ = prepare(tmp_path, netlist)
    assert result.returncode == 1
    assert "lie on no chain" in result.stderr


def test_chain_into_another_port_fails(tmp_path):
    netlist = NETLIST.replace(".SI(scan_in[1])", ".SI(q2)")
    result, _ = prepare(tmp_path, netlist)
    assert result.returncode == 1
    assert "scan_out[1] traces back to scan_in[0]" in result.stderr


def test_plain_flop_fails(tmp_path):
    models = MODELS + "module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);\n output QN;\n input D, CLK;\nendmodule\n"
    netlist = NETLIST.replace(" TAPCELL_ASAP7_75t_L tap ();",
                              " DFFHQNx1_ASAP7_75t_R plain (.CLK(clk), .D(data), .QN());")
    result, _ = prepare(tmp_path, netlist, models)
    assert result.returncode == 1
    assert "1 flops are no scan flops, such as plain" in result.stderr


def judge(out, log_text):
    (out / "sim.log").write_text(log_text)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "judge", "--out", str(out), "--log", str(out / "sim.log")],
        capture_output=True, text=True)


def test_judge_needs_every_chain(tmp_path):
    result, out = prepare(tmp_path, NETLIST)
    assert result.returncode == 0
    passed = ("chain 0: 3 flops, not inverting, pass\n"
              "chain 1: 1 flops, inverting, pass\n"
              "scan shift: 2 chains, 2 passed, 200 cycles, 0 gated outputs open\n")
    assert judge(out, passed).returncode == 0
    assert judge(out, passed.replace("chain 1: 1 flops, inverting, pass\n", "")).returncode == 1
    assert judge(out, passed.replace("0 gated outputs open", "1 gated outputs open")).returncode == 1
    assert judge(out, "").returncode == 1
