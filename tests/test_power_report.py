# ---------------------------------------------------------------------
# test_power_report.py: power report on small sign-off run folders
# ---------------------------------------------------------------------

import json
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "power_report.py"

NETLIST = r"""module msm_slice (clk, en, d, q);
 input clk;
 input en;
 input [1:0] d;
 output q;

 wire gclk;
 wire \u_a.gclk_buf ;
 wire clk_leaf;
 wire n1;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_leaf));
 ICGx1_ASAP7_75t_R \u_a.u_gate.u_icg  (.ENA(en), .SE(1'b0), .CLK(clk_leaf), .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_1_gclk (.A(gclk), .Y(\u_a.gclk_buf ));
 DFFHQNx1_ASAP7_75t_R \u_a.word[0]$_DFF_P_  (.CLK(\u_a.gclk_buf ), .D(d[0]), .QN(n1));
 DFFHQNx1_ASAP7_75t_R \u_a.word[1]$_DFF_P_  (.CLK(gclk), .D(d[1]), .QN());
 DFFHQNx1_ASAP7_75t_R \flag$_DFF_P_  (.CLK(clk_leaf), .D(n1), .QN(q));
 NAND2xp5_ASAP7_75t_R _1_ (.A(n1), .B(en), .Y());
 fakeram_256x64 \u_mem.u_ram  (.clk(clk_leaf), .addr_in({d[1], d[0]}), .we_in(en));
 TAPCELL_ASAP7_75t_L PHY_TAP_0 ();
endmodule
"""

# name, cell, internal, switching, leakage in mW
ROWS = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 0.2, 0.3, 0.0),
    ("u_a.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 0.1, 0.1, 0.0),
    ("clkbuf_1_gclk", "BUFx2_ASAP7_75t_R", 0.1, 0.1, 0.0),
    ("u_a.word[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 0.4, 0.1, 0.001),
    ("u_a.word[1]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 0.4, 0.1, 0.001),
    ("flag$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 0.5, 0.1, 0.001),
    ("_1_", "NAND2xp5_ASAP7_75t_R", 0.05, 0.05, 0.002),
    ("u_mem.u_ram", "fakeram_256x64", 3.0, 0.1, 0.1),
    ("PHY_TAP_0", "TAPCELL_ASAP7_75t_L", 0.0, 0.0, 0.0),
]

ALLOWANCE_MW = 2.5


def figures():
    def total(names):
        return sum(row[2] + row[3] + row[4] for row in ROWS if row[0] in names)

    liberty = total([row[0] for row in ROWS])
    return {
        "power_mw": liberty + ALLOWANCE_MW,
        "internal_power_mw": sum(row[2] for row in ROWS),
        "switching_power_mw": sum(row[3] for row in ROWS),
        "leakage_power_mw": sum(row[4] for row in ROWS),
        "clock_power_mw": total(["clkbuf_0_clk", "u_a.u_gate.u_icg", "clkbuf_1_gclk"]),
        "sequential_power_mw": total(["u_a.word[0]$_DFF_P_", "u_a.word[1]$_DFF_P_", "flag$_DFF_P_"]),
        "combinational_power_mw": total(["_1_", "PHY_TAP_0"]),
        "macro_power_mw": total(["u_mem.u_ram"]) + ALLOWANCE_MW,
        "pad_power_mw": 0.0,
        "workload_ns": 1000.0,
        "workload_energy_nj": 10.0,
    }


def make_run(root):
    run = root / "msm_slice"
    for folder in ("power", "activity", "netlist"):
        (run / folder).mkdir(parents=True)
    (run / "report.json").write_text(json.dumps({"top": "msm_slice", "figures": figures()}))

    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in ROWS:
        watts = [value * 1e-3 for value in (internal, switching, leakage)]
        lines.append("\t".join([name, cell] + [repr(value) for value in watts + [sum(watts)]]))
    (run / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")

    (run / "activity" / "activity.tcl").write_text(
        'set "::so::activity(clk)" {3e+09 0.5}\n'
        'set "::so::activity(en)" {1e+06 0.5}\n'
        'set "::so::activity(u_a.u_gate.u_icg.GCLK)" {7.5e+08 0.12}\n'
        'set "::so::activity(u_a.word\\[0\\]\\$_DFF_P_.CLK)" {7.5e+08 0.12}\n'
        "foreach {objects setter} [list [get_ports *] sta::set_power_input_port_activity] {\n"
        "}\n")
    (run / "netlist" / "final.v").write_text(NETLIST)
    return run


def report(run):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "msm_slice"],
                          capture_output=True, text=True)


def assert_fails(run, message):
    result = report(run)
    assert result.returncode != 0
    assert message in result.stderr
    assert result.stdout == ""


def row(text, label):
    for line in text.splitlines():
        if line.startswith(label + "  "):
            return re.split(r"\s{2,}", line.strip())[1:]
    raise AssertionError(f"no row {label}")


def test_good_run_passes(tmp_path):
    result = report(make_run(tmp_path))
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert row(text, "clock network") == ["3", "0.400", "0.500", "0.000", "0.900", "0.900"]
    assert row(text, "macro, Liberty") == ["1", "3.000", "0.100", "0.100", "3.200"]
    assert row(text, "macro, IR allowance") == ["1", "2.500", "5.700"]
    assert row(text, "total")[-2:] == ["8.305", "8.305"]
    assert row(text, "u_mem") == ["1", "3.200", "2.500", "5.700", "68.6"]
    assert row(text, "u_a.u_gate.u_icg") == ["ICGx1_ASAP7_75t_R", "clk", "2", "0", "0", "375.0", "25.0"]
    assert row(text, "flip-flops and latches") == ["2", "1", "3", "66.7"]
    assert "Registers behind a gate: 2 / 3" in text


def test_output_file_is_written(tmp_path):
    out = tmp_path / "reports" / "power.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(make_run(tmp_path)), "msm_slice",
                             "--output", str(out)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "Power by unit" in out.read_text()


def test_missing_macro_figure_fails(tmp_path):
    run = make_run(tmp_path)
    report_json = json.loads((run / "report.json").read_text())
    del report_json["figures"]["macro_power_mw"]
    (run / "report.json").write_text(json.dumps(report_json))
    assert_fails(run, "figure macro_power_mw missing")


def test_missing_column_fails(tmp_path):
    run = make_run(tmp_path)
    table = run / "power" / "instances.tsv"
    lines = [line.split("\t") for line in table.read_text().splitlines()]
    table.write_text("\n".join("\t".join(fields[:4] + fields[5:]) for fields in lines) + "\n")
    assert_fails(run, "missing column leakage_w")


def test_bad_instance_line_fails(tmp_path):
    run = make_run(tmp_path)
    table = run / "power" / "instances.tsv"
    table.write_text(table.read_text() + "_2_\tINVx1_ASAP7_75t_R\tnan?\t0\t0\t0\n")
    assert_fails(run, "cannot parse line")


def test_total_mismatch_fails(tmp_path):
    run = make_run(tmp_path)
    report_json = json.loads((run / "report.json").read_text())
    report_json["figures"]["power_mw"] += 0.5
    (run / "report.json").write_text(json.dumps(report_json))
    assert_fails(run, "report.json power_mw")


def test_missing_gate_activity_fails(tmp_path):
    run = make_run(tmp_path)
    activity = run / "activity" / "activity.tcl"
    activity.write_text("".join(line for line in activity.read_text().splitlines(keepends=True)
                                if "GCLK" not in line and "CLK)" not in line))
    assert_fails(run, "no rate for u_a.u_gate.u_icg.GCLK")


def test_bad_activity_line_fails(tmp_path):
    run = make_run(tmp_path)
    activity = run / "activity" / "activity.tcl"
    activity.write_text('set "::so::activity(clk)" {3e+09}\n' + activity.read_text())
    assert_fails(run, "activity.tcl:1: cannot parse line")


def test_missing_netlist_fails(tmp_path):
    run = make_run(tmp_path)
    (run / "netlist" / "final.v").unlink()
    assert_fails(run, "no Verilog netlist")


def test_instance_without_row_fails(tmp_path):
    run = make_run(tmp_path)
    table = run / "power" / "instances.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(keepends=True)
                             if not line.startswith("_1_")))
    assert_fails(run, "have no row in instances.tsv")
