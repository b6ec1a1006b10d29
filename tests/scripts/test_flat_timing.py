import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = {
    "SS": ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"],
    "FF": ["asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"],
}
COPIES = 8

# SMALL TWO-LEVEL DESIGN
# One register stage into each partition copy and one out of it. Inside, the
# second register sits behind a clock gate whose SE is the scan enable, so
# that shift mode holds the gate open.
PARTITION = """module kdm_part (core_clk, scan_en, enable, part_in, part_out);
  input core_clk;
  input scan_en;
  input enable;
  input part_in;
  output part_out;
  wire capture_n;
  wire launch_d;
  wire delay_a;
  wire delay_b;
  wire gated_clk;
  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(part_in), .QN(capture_n));
  INVx1_ASAP7_75t_R invert (.A(capture_n), .Y(delay_a));
  BUFx2_ASAP7_75t_R delay_1 (.A(delay_a), .Y(delay_b));
  BUFx2_ASAP7_75t_R delay_2 (.A(delay_b), .Y(launch_d));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(gated_clk), .D(launch_d), .QN(part_out));
endmodule
"""

PARTITION_NETS = [
    ("core_clk", ["*P core_clk I", "capture:CLK I", "gate:CLK I"]),
    ("scan_en", ["*P scan_en I", "gate:SE I"]),
    ("enable", ["*P enable I", "gate:ENA I"]),
    ("part_in", ["*P part_in I", "capture:D I"]),
    ("capture_n", ["capture:QN O", "invert:A I"]),
    ("delay_a", ["invert:Y O", "delay_1:A I"]),
    ("delay_b", ["delay_1:Y O", "delay_2:A I"]),
    ("launch_d", ["delay_2:Y O", "launch:D I"]),
    ("gated_clk", ["gate:GCLK O", "launch:CLK I"]),
    ("part_out", ["launch:QN O", "*P part_out O"]),
]


def top_netlist():
    # spare is read by nothing, so the extraction gives its net no parasitics.
    # rst_n reaches one register, bounded by set_max_delay only, as the reset
    # synchronizers are.
    lines = ["module kdm_top (core_clk, rst_n, scan_en, enable, spare, in_data, out_data);",
             "  input core_clk;", "  input rst_n;", "  input scan_en;", "  input enable;", "  input spare;",
             f"  input [{COPIES - 1}:0] in_data;", f"  output [{COPIES - 1}:0] out_data;",
             f"  wire [{COPIES - 1}:0] to_part;", f"  wire [{COPIES - 1}:0] from_part;", "  wire reset_q;",
             "  DFFHQNx1_ASAP7_75t_R reset_sync (.CLK(core_clk), .D(rst_n), .QN(reset_q));"]
    for k in range(COPIES):
        lines += [
            f"  DFFHQNx1_ASAP7_75t_R \\g_part[{k}].send  (.CLK(core_clk), .D(in_data[{k}]), .QN(to_part[{k}]));",
            f"  kdm_part \\g_part[{k}].u_part  (.core_clk(core_clk), .scan_en(scan_en), .enable(enable), "
            f".part_in(to_part[{k}]), .part_out(from_part[{k}]));",
            f"  DFFHQNx1_ASAP7_75t_R \\g_part[{k}].take  (.CLK(core_clk), .D(from_part[{k}]), .QN(out_data[{k}]));",
        ]
    return "\n".join(lines + ["endmodule", ""])


def top_nets():
    def part(k):
        return f"g_part\\[{k}\\]"
    nets = [("core_clk", ["*P core_clk I", "reset_sync:CLK I"]
             + [f"{part(k)}.{inst}:{pin} I" for k in range(COPIES)
                for inst, pin in (("send", "CLK"), ("take", "CLK"), ("u_part", "core_clk"))])]
    nets.append(("rst_n", ["*P rst_n I", "reset_sync:D I"]))
    nets.append(("scan_en", ["*P scan_en I"] + [f"{part(k)}.u_part:scan_en I" for k in range(COPIES)]))
    nets.append(("enable", ["*P enable I"] + [f"{part(k)}.u_part:enable I" for k in range(COPIES)]))
    for k in range(COPIES):
        nets += [
            (f"in_data[{k}]", [f"*P in_data[{k}] I", f"{part(k)}.send:D I"]),
            (f"to_part[{k}]", [f"{part(k)}.send:QN O", f"{part(k)}.u_part:part_in I"]),
            (f"from_part[{k}]", [f"{part(k)}.u_part:part_out O", f"{part(k)}.take:D I"]),
            (f"out_data[{k}]", [f"{part(k)}.take:QN O", f"*P out_data[{k}] O"]),
        ]
    return nets


def spef(design, nets):
    """A lumped RC for each net: 1 fF on every pin, 10 ohm from the driver to each load."""
    text = [f'*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "kdm"', '*PROGRAM "test"',
            '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, connections in nets:
        nodes = [connection.split()[1] if connection.startswith("*P") else connection.split()[0]
                 for connection in connections]
        pins = [connection if connection.startswith("*P") else f"*I {connection}" for connection in connections]
        text += [f"*D_NET {name} {len(nodes):.1f}", "*CONN"] + pins + ["*CAP"]
        text += [f"{index + 1} {node} 1.0" for index, node in enumerate(nodes)]
        text += ["*RES"] + [f"{index} {nodes[0]} {node} 10.0" for index, node in enumerate(nodes[1:], 1)]
        text += ["*END", ""]
    return "\n".join(text)


def sdc(period=1000, hold_uncertainty=8, scan_en=0):
    return f"""create_clock -name core_clk -period {period} [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold {hold_uncertainty} [all_clocks]
if {{[info exists ::clock_tree_built] && $::clock_tree_built}} {{
    set_propagated_clock [all_clocks]
}}
set_case_analysis {scan_en} [get_ports scan_en]
set_input_delay -clock core_clk -max 50 [get_ports {{enable spare in_data[*]}}]
set_input_delay -clock core_clk -min 50 [get_ports {{enable spare in_data[*]}}]
set_output_delay -clock core_clk -max 50 [all_outputs]
set_output_delay -clock core_clk -min 0 [all_outputs]
"""


@pytest.fixture
def design(tmp_path):
    files = {
        "top.v": top_netlist(),
        "part.v": PARTITION,
        "top.spef": spef("kdm_top", top_nets()),
        "part.spef": spef("kdm_part", PARTITION_NETS),
        "func.sdc": sdc(),
        "shift.sdc": sdc(scan_en=1),
        "tight.sdc": sdc(period=60),
        "hold.sdc": sdc(hold_uncertainty=400),
    }
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    return tmp_path


def run_flat(folder, corner, mode, sdc_name=None, **overrides):
    environment = dict(os.environ)
    environment.update({
        "KDM_FLAT_CORNER": corner,
        "KDM_FLAT_MODE": mode,
        "KDM_FLAT_TOP_NETLIST": str(folder / "top.v"),
        "KDM_FLAT_TOP_SPEF": str(folder / "top.spef"),
        "KDM_FLAT_PART_NETLIST": str(folder / "part.v"),
        "KDM_FLAT_PART_SPEF": str(folder / "part.spef"),
        "KDM_FLAT_SDC": str(folder / (sdc_name or f"{mode}.sdc")),
        "KDM_FLAT_LIBS": " ".join(os.path.join(KIT_LIB, name) for name in LIBS.get(corner, LIBS["SS"])),
        "KDM_FLAT_OUT": str(folder / "out"),
    })
    environment.update(overrides)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("PASS flat_timing", "FAIL flat_timing", "flat_timing:", "Error"))]
    return result.returncode, lines, result.stdout + result.stderr


def test_clean_design_passes_in_func_at_ss(design):
    status, lines, log = run_flat(design, "SS", "func")
    assert status == 0, log
    assert "PASS flat_timing: func at SS" in lines
    assert any(line.startswith("flat_timing: setup func SS: worst") for line in lines)
    assert any(line.startswith("flat_timing: worst setup path into the partitions") for line in lines)
    assert any(line.startswith("flat_timing: worst hold path out of the partitions") for line in lines)
    assert "flat_timing: spare drives no load" in lines
    assert "flat_timing: reset_sync/D is reached only from the asynchronous input rst_n" in lines
    assert "flat_timing: 0 unannotated and 0 partially annotated drivers with loads" in lines


def test_gated_registers_are_timed_in_shift_at_ff(design):
    # With SE held at 1 the kit's ICG arc condition would leave the launch
    # registers unclocked, and the script would fail on them.
    status, lines, log = run_flat(design, "FF", "shift")
    assert status == 0, log
    assert "PASS flat_timing: shift at FF" in lines
    assert not any("setup" in line for line in lines if line.startswith("flat_timing:"))


def test_short_period_fails_setup(design):
    status, lines, log = run_flat(design, "SS", "func", "tight.sdc")
    assert status == 1, log
    # Each of the 40 registers and 8 outputs fails once.
    assert "FAIL flat_timing: setup: 48 failing endpoints, worst -164.6 ps" in lines, log


def test_hold_uncertainty_fails_hold_at_ff(design):
    status, lines, log = run_flat(design, "FF", "func", "hold.sdc")
    assert status == 1, log
    assert any(line.startswith("FAIL flat_timing: hold:") for line in lines), log


def test_net_without_parasitics_fails(design):
    nets = [net for net in PARTITION_NETS if net[0] != "launch_d"]
    (design / "part.spef").write_text(spef("kdm_part", nets))
    status, lines, log = run_flat(design, "SS", "func")
    assert status == 1, log
    assert any(line.startswith("FAIL flat_timing: 8 drivers without") for line in lines), log


def test_partition_without_module_fails(design):
    (design / "part.v").write_text(PARTITION.replace("module kdm_part", "module kdm_part_old"))
    status, lines, log = run_flat(design, "SS", "func")
    assert status != 0, log
    assert "PASS flat_timing" not in log


def test_missing_spef_fails(design):
    status, lines, log = run_flat(design, "SS", "func", KDM_FLAT_TOP_SPEF=str(design / "absent.spef"))
    assert status == 2, log
    assert any(line.startswith("FAIL flat_timing:") and "absent.spef not found" in line for line in lines)


def test_unknown_corner_fails(design):
    status, lines, log = run_flat(design, "TT", "func")
    assert status == 2, log
