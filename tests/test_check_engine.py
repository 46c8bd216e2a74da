# ---------------------------------------------------------------------
# test_check_engine.py: the top's floorplan check fails on bad layouts
# ---------------------------------------------------------------------

import importlib.util
from pathlib import Path

SPEC = importlib.util.spec_from_file_location(
    "check_engine", Path(__file__).resolve().parents[1] / "flow" / "msm_engine" / "check_engine.py")
check_engine = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(check_engine)

SLICE = (136.458, 152.28)


def layout(orient_bottom="FS", pitch=146502, s_axis_x=42, clk_x=293008):
    lines = ["UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 586008 354780 ) ;", "COMPONENTS 8 ;"]
    for index in range(8):
        x = 5022 + (index % 4) * pitch
        y = 0 if index < 4 else 202500
        orient = orient_bottom if index < 4 else "N"
        lines.append(f"    - u_slice{index} msm_slice + FIXED ( {x} {y} ) {orient} ;")
    lines += [
        "END COMPONENTS",
        "PINS 2 ;",
        "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
        f"      + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( {clk_x} 35 ) N ;",
        "    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL",
        f"      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( {s_axis_x} 180876 ) N ;",
        "END PINS",
    ]
    return "\n".join(lines) + "\n"


def failures(text, layer="M7"):
    die, slices, pins = check_engine.read_def(text)
    return check_engine.check(die, slices, pins, SLICE, layer).failed


def test_good_layout_passes():
    assert failures(layout()) == 0


def test_unmirrored_bottom_row_fails():
    assert failures(layout(orient_bottom="N")) > 0


def test_wide_channel_fails():
    assert failures(layout(pitch=151502)) > 0


def test_stream_pin_off_the_west_edge_fails():
    assert failures(layout(s_axis_x=585966)) > 0


def test_clock_off_centre_and_wrong_layer_fail():
    assert failures(layout(clk_x=250000)) > 0
    assert failures(layout(), layer="M8") > 0


def routed_def(layer_of_arm):
    nets = []
    for name in check_engine.HTREE_NETS:
        layer = layer_of_arm if name == "htree_arm_west" else "M6"
        nets.append(f"    - {name} ( a Y ) ( b A ) + USE CLOCK\n"
                    f"      + ROUTED {layer} TAPER ( 1000 2000 ) ( 90000 * )\n"
                    f"      NEW M7 ( 1000 2000 ) ( * 9000 ) ;")
    return "NETS 11 ;\n" + "\n".join(nets) + "\nEND NETS\n"


def test_htree_on_its_layers_passes():
    result = check_engine.Result()
    check_engine.check_htree(result, check_engine.htree_wires(routed_def("M6")))
    assert result.failed == 0


def test_htree_arm_on_another_layer_fails():
    result = check_engine.Result()
    check_engine.check_htree(result, check_engine.htree_wires(routed_def("M4")))
    assert result.failed == 1


def stream_def(register_x=4000, through_gate=False):
    """One input and one output stream port, each with its register."""
    gate = "ICGx1_ASAP7_75t_R" if through_gate else "AND2x2_ASAP7_75t_R"
    lines = [
        "UNITS DISTANCE MICRONS 1000 ;",
        "COMPONENTS 4 ;",
        f"    - in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( {register_x} 180000 ) N ;",
        f"    - in_gate {gate} + PLACED ( 2000 180000 ) N ;",
        "    - out_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 181000 ) N ;",
        "    - out_inv INVx1_ASAP7_75t_R + PLACED ( 2000 181000 ) N ;",
        "END COMPONENTS",
        "PINS 2 ;",
        "    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL",
        "      + PORT + LAYER M4 ( -34 -9 ) ( 34 9 ) + PLACED ( 34 180000 ) N ;",
        "    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL",
        "      + PORT + LAYER M4 ( -34 -9 ) ( 34 9 ) + PLACED ( 34 181000 ) N ;",
        "END PINS",
        "NETS 4 ;",
        "    - s_axis_tvalid ( PIN s_axis_tvalid ) ( in_gate A ) + USE SIGNAL ;",
        "    - beat ( in_gate Y ) ( in_reg D ) + USE SIGNAL ;",
        "    - out_q ( out_reg QN ) ( out_inv A ) + USE SIGNAL ;",
        "    - m_axis_tvalid ( out_inv Y ) ( PIN m_axis_tvalid ) + USE SIGNAL ;",
        "END NETS",
    ]
    return "\n".join(lines) + "\n"


def stream_failures(text):
    _, _, pins = check_engine.read_def(text.replace("UNITS", "DIEAREA ( 0 0 ) ( 680238 356940 ) ;\nUNITS"))
    cells, directions, nets = check_engine.read_netlist(text)
    result = check_engine.Result()
    check_engine.check_stream(result, cells, directions, nets, pins)
    return result.failed


def test_stream_registers_beside_their_pins_pass():
    assert stream_failures(stream_def()) == 0


def test_stream_register_moved_east_fails():
    assert stream_failures(stream_def(register_x=60000)) == 1


def test_stream_port_into_a_clock_gate_fails():
    assert stream_failures(stream_def(through_gate=True)) == 1
