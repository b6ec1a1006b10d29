import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "port_skew_check.tcl")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x28.lef"]
LIBS = {
    corner: [f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib", f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
             f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz", "fakeram7_64x28.lib"]
    for corner in ("SS", "TT", "FF")
}

# SMALL PARTITION
# Five port registers: take_0, take_1 and reset_q behind the inputs, send_0
# and send_1 before the outputs. inner and chain hang on a late branch of
# the tree and must not count: inner sits between port registers, chain
# only feeds scan_out. The clock gate and the SRAM see the input enable and
# are skipped. With a delay chain, send_0 is clocked through four more
# buffers.
def netlist(delay_chain=False):
    send_0_clock = "clk_delayed" if delay_chain else "clk_b"
    lines = [
        "module kdm_part (core_clk, core_rst_n, scan_en, test_mode, enable, scan_in, scan_out, in_data, out_data);",
        "  input core_clk;", "  input core_rst_n;", "  input scan_en;", "  input test_mode;", "  input enable;",
        "  input [0:0] scan_in;", "  output [0:0] scan_out;", "  input [1:0] in_data;", "  output [1:0] out_data;",
    ]
    wires = ["clk_root", "clk_a", "clk_b", "clk_late", "late_1", "late_2", "late_3", "delay_1", "delay_2",
             "delay_3", "clk_delayed", "gated_clk", "take_0_n", "take_1_n", "reset_d", "reset_n", "inner_n",
             "scan_d", "gated_n"]
    lines += [f"  wire {wire};" for wire in wires]
    lines += [
        "  BUFx4_ASAP7_75t_R root (.A(core_clk), .Y(clk_root));",
        "  BUFx4_ASAP7_75t_R leaf_a (.A(clk_root), .Y(clk_a));",
        "  BUFx4_ASAP7_75t_R leaf_b (.A(clk_root), .Y(clk_b));",
        "  BUFx2_ASAP7_75t_R late_buf_1 (.A(clk_root), .Y(late_1));",
        "  BUFx2_ASAP7_75t_R late_buf_2 (.A(late_1), .Y(late_2));",
        "  BUFx2_ASAP7_75t_R late_buf_3 (.A(late_2), .Y(late_3));",
        "  BUFx2_ASAP7_75t_R late_buf_4 (.A(late_3), .Y(clk_late));",
        "  BUFx2_ASAP7_75t_R delay_buf_1 (.A(clk_b), .Y(delay_1));",
        "  BUFx2_ASAP7_75t_R delay_buf_2 (.A(delay_1), .Y(delay_2));",
        "  BUFx2_ASAP7_75t_R delay_buf_3 (.A(delay_2), .Y(delay_3));",
        "  BUFx2_ASAP7_75t_R delay_buf_4 (.A(delay_3), .Y(clk_delayed));",
        "  DFFHQNx1_ASAP7_75t_R take_0 (.CLK(clk_a), .D(in_data[0]), .QN(take_0_n));",
        "  DFFHQNx1_ASAP7_75t_R take_1 (.CLK(clk_a), .D(in_data[1]), .QN(take_1_n));",
        "  OR2x2_ASAP7_75t_R reset_or (.A(core_rst_n), .B(test_mode), .Y(reset_d));",
        "  DFFHQNx1_ASAP7_75t_R reset_q (.CLK(clk_a), .D(reset_d), .QN(reset_n));",
        "  DFFHQNx1_ASAP7_75t_R inner (.CLK(clk_late), .D(take_0_n), .QN(inner_n));",
        f"  DFFHQNx1_ASAP7_75t_R send_0 (.CLK({send_0_clock}), .D(inner_n), .QN(out_data[0]));",
        "  DFFHQNx1_ASAP7_75t_R send_1 (.CLK(clk_b), .D(take_1_n), .QN(out_data[1]));",
        "  NAND2xp5_ASAP7_75t_R scan_pick (.A(scan_en), .B(scan_in[0]), .Y(scan_d));",
        "  DFFHQNx1_ASAP7_75t_R chain (.CLK(clk_late), .D(scan_d), .QN(scan_out[0]));",
        "  ICGx1_ASAP7_75t_R gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));",
        "  DFFHQNx1_ASAP7_75t_R gated (.CLK(gated_clk), .D(reset_n), .QN(gated_n));",
        "  fakeram7_64x28 ram (.clk(clk_late), .ce_in(enable));",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def nets(delay_chain=False):
    """Each net as its connections, the driver first."""
    connections = {
        "core_clk": ["*P core_clk I", "root:A I"],
        "clk_root": ["root:Y O", "leaf_a:A I", "leaf_b:A I", "late_buf_1:A I", "gate:CLK I"],
        "clk_a": ["leaf_a:Y O", "take_0:CLK I", "take_1:CLK I", "reset_q:CLK I"],
        "clk_b": ["leaf_b:Y O", "send_1:CLK I", "delay_buf_1:A I"] + ([] if delay_chain else ["send_0:CLK I"]),
        "late_1": ["late_buf_1:Y O", "late_buf_2:A I"],
        "late_2": ["late_buf_2:Y O", "late_buf_3:A I"],
        "late_3": ["late_buf_3:Y O", "late_buf_4:A I"],
        "clk_late": ["late_buf_4:Y O", "inner:CLK I", "chain:CLK I", "ram:clk I"],
        "delay_1": ["delay_buf_1:Y O", "delay_buf_2:A I"],
        "delay_2": ["delay_buf_2:Y O", "delay_buf_3:A I"],
        "delay_3": ["delay_buf_3:Y O", "delay_buf_4:A I"],
        "clk_delayed": ["delay_buf_4:Y O"] + (["send_0:CLK I"] if delay_chain else []),
        "gated_clk": ["gate:GCLK O", "gated:CLK I"],
        "in_data[0]": ["*P in_data[0] I", "take_0:D I"],
        "in_data[1]": ["*P in_data[1] I", "take_1:D I"],
        "core_rst_n": ["*P core_rst_n I", "reset_or:A I"],
        "test_mode": ["*P test_mode I", "reset_or:B I"],
        "reset_d": ["reset_or:Y O", "reset_q:D I"],
        "reset_n": ["reset_q:QN O", "gated:D I"],
        "take_0_n": ["take_0:QN O", "inner:D I"],
        "take_1_n": ["take_1:QN O", "send_1:D I"],
        "inner_n": ["inner:QN O", "send_0:D I"],
        "out_data[0]": ["send_0:QN O", "*P out_data[0] O"],
        "out_data[1]": ["send_1:QN O", "*P out_data[1] O"],
        "scan_en": ["*P scan_en I", "scan_pick:A I", "gate:SE I"],
        "scan_in[0]": ["*P scan_in[0] I", "scan_pick:B I"],
        "scan_d": ["scan_pick:Y O", "chain:D I"],
        "scan_out[0]": ["chain:QN O", "*P scan_out[0] O"],
        "enable": ["*P enable I", "gate:ENA I", "ram:ce_in I"],
    }
    return connections


def spef(connections, leave_out=(), design="kdm_part"):
    """A lumped RC for each net: 1 fF on every pin, 20 ohm from the driver to each load."""
    text = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "kdm"', '*PROGRAM "test"',
            '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, pins in connections.items():
        if name in leave_out:
            continue
        nodes = [pin.split()[1] if pin.startswith("*P") else pin.split()[0] for pin in pins]
        conns = [pin if pin.startswith("*P") else f"*I {pin}" for pin in pins]
        text += [f"*D_NET {name} {len(nodes):.1f}", "*CONN"] + conns + ["*CAP"]
        text += [f"{index + 1} {node} 1.0" for index, node in enumerate(nodes)]
        text += ["*RES"] + [f"{index} {nodes[0]} {node} 20.0" for index, node in enumerate(nodes[1:], 1)]
        text += ["*END", ""]
    return "\n".join(text)


# Only a buffer between the ports and only the SRAM behind the enable
UNREGISTERED = """module kdm_part (core_clk, core_rst_n, scan_en, test_mode, enable, scan_in, scan_out, in_data, out_data);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input enable;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [0:0] in_data;
  output [0:0] out_data;
  BUFx2_ASAP7_75t_R pass (.A(in_data[0]), .Y(out_data[0]));
  fakeram7_64x28 ram (.clk(core_clk), .ce_in(enable));
endmodule
"""

UNREGISTERED_NETS = {
    "core_clk": ["*P core_clk I", "ram:clk I"],
    "enable": ["*P enable I", "ram:ce_in I"],
    "in_data[0]": ["*P in_data[0] I", "pass:A I"],
    "out_data[0]": ["pass:Y O", "*P out_data[0] O"],
}

# SMALL TOP
# One partition copy as a hard macro with a Liberty view. send and take are
# the port registers. The partition's pin behind in_data[1] is skipped, and
# the reset synchronizer on core_rst_n, four buffers late, is left out.
TOP = """module kdm_top (core_clk, core_rst_n, scan_en, test_mode, in_data, out_data);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] in_data;
  output [0:0] out_data;
  wire clk_root;
  wire late_1;
  wire late_2;
  wire late_3;
  wire clk_late;
  wire to_part;
  wire from_part;
  wire reset_n;
  BUFx4_ASAP7_75t_R root (.A(core_clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R late_buf_1 (.A(clk_root), .Y(late_1));
  BUFx2_ASAP7_75t_R late_buf_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R late_buf_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R late_buf_4 (.A(late_3), .Y(clk_late));
  DFFHQNx1_ASAP7_75t_R send (.CLK(clk_root), .D(in_data[0]), .QN(to_part));
  DFFHQNx1_ASAP7_75t_R take (.CLK(clk_root), .D(from_part), .QN(out_data[0]));
  DFFHQNx1_ASAP7_75t_R reset_sync (.CLK(clk_late), .D(core_rst_n), .QN(reset_n));
  kdm_part u_part (.core_clk(clk_root), .part_in(to_part), .side_in(in_data[1]), .part_out(from_part));
endmodule
"""

TOP_NETS = {
    "core_clk": ["*P core_clk I", "root:A I"],
    "clk_root": ["root:Y O", "late_buf_1:A I", "send:CLK I", "take:CLK I", "u_part:core_clk I"],
    "late_1": ["late_buf_1:Y O", "late_buf_2:A I"],
    "late_2": ["late_buf_2:Y O", "late_buf_3:A I"],
    "late_3": ["late_buf_3:Y O", "late_buf_4:A I"],
    "clk_late": ["late_buf_4:Y O", "reset_sync:CLK I"],
    "in_data[0]": ["*P in_data[0] I", "send:D I"],
    "in_data[1]": ["*P in_data[1] I", "u_part:side_in I"],
    "to_part": ["send:QN O", "u_part:part_in I"],
    "from_part": ["u_part:part_out O", "take:D I"],
    "out_data[0]": ["take:QN O", "*P out_data[0] O"],
    "core_rst_n": ["*P core_rst_n I", "reset_sync:D I"],
}

PARTITION_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO kdm_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
""" + "".join(f"""  PIN {pin}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT {x} 0 {x + 0.024} 0.3 ;
    END
  END {pin}
""" for pin, direction, x in (("core_clk", "INPUT", 1), ("part_in", "INPUT", 3), ("side_in", "INPUT", 5),
                             ("part_out", "OUTPUT", 7))) + """END kdm_part
END LIBRARY
"""

PARTITION_LIB = """library (kdm_part_view) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;
  cell (kdm_part) {
    pin (core_clk) { direction : input; clock : true; capacitance : 1; }
    pin (part_in) {
      direction : input; capacitance : 1;
      timing () { related_pin : "core_clk"; timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); } fall_constraint (scalar) { values ("20"); } }
    }
    pin (side_in) {
      direction : input; capacitance : 1;
      timing () { related_pin : "core_clk"; timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); } fall_constraint (scalar) { values ("20"); } }
    }
    pin (part_out) {
      direction : output;
      timing () { related_pin : "core_clk"; timing_type : rising_edge;
        cell_rise (scalar) { values ("150"); } cell_fall (scalar) { values ("150"); }
        rise_transition (scalar) { values ("20"); } fall_transition (scalar) { values ("20"); } }
    }
  }
}
"""

TOP_SDC = """create_clock -name core_clk -period 1142.857 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 515 [get_ports {in_data[*]}]
set_output_delay -clock core_clk 460 [get_ports {out_data[*]}]
set_max_delay -ignore_clock_latency 1142.857 -from [get_ports core_rst_n]
"""


SDC = """create_clock -name core_clk -period 1142.857 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 514 [get_ports {core_rst_n enable in_data[*] test_mode scan_in[*]}]
set_output_delay -clock core_clk 514 [get_ports {out_data[*] scan_out[*]}]
"""


def write_database(folder, name, verilog, design="kdm_part", lefs=()):
    (folder / f"{name}.v").write_text(verilog)
    commands = [f"read_lef {lef}" for lef in [os.path.join(KIT, "lef", lef) for lef in LEFS] + list(lefs)]
    commands += [f"read_verilog {folder / name}.v", f"link_design {design}", f"write_db {folder / name}.odb"]
    (folder / f"{name}.tcl").write_text("\n".join(commands) + "\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", str(folder / f"{name}.tcl")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    folder = tmp_path_factory.mktemp("port_skew")
    write_database(folder, "balanced", netlist())
    write_database(folder, "delayed", netlist(delay_chain=True))
    write_database(folder, "unregistered", UNREGISTERED)
    (folder / "balanced.spef").write_text(spef(nets()))
    (folder / "delayed.spef").write_text(spef(nets(delay_chain=True)))
    (folder / "unannotated.spef").write_text(spef(nets(), leave_out=("clk_b",)))
    (folder / "unregistered.spef").write_text(spef(UNREGISTERED_NETS))
    (folder / "func.sdc").write_text(SDC)
    (folder / "kdm_part.lef").write_text(PARTITION_LEF)
    (folder / "kdm_part.lib").write_text(PARTITION_LIB)
    write_database(folder, "top", TOP, design="kdm_top", lefs=[folder / "kdm_part.lef"])
    (folder / "top.spef").write_text(spef(TOP_NETS, design="kdm_top"))
    (folder / "top.sdc").write_text(TOP_SDC)
    return folder


def run_check(folder, corner="SS", database="balanced", **overrides):
    environment = dict(os.environ)
    environment.update({
        "KDM_SKEW_LEVEL": "kdm_part",
        "KDM_SKEW_CORNER": corner,
        "KDM_SKEW_ODB": str(folder / f"{database}.odb"),
        "KDM_SKEW_SPEF": str(folder / f"{database}.spef"),
        "KDM_SKEW_SDC": str(folder / "func.sdc"),
        "KDM_SKEW_LIBS": " ".join(os.path.join(KIT, "lib", "NLDM", lib) for lib in LIBS[corner]),
        "KDM_SKEW_OUT": str(folder / f"{database}_{corner}.txt"),
    })
    environment.update(overrides)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", SCRIPT], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=300)
    summary = [line for line in result.stdout.splitlines() if line.startswith("PORT_SKEW ")]
    assert len(summary) == 1, result.stdout + result.stderr
    fields = dict(re.findall(r"(\w+)=(\S+)", summary[0]))
    return result.returncode, summary[0], fields, result.stdout + result.stderr


@pytest.mark.parametrize("corner", ["SS", "TT", "FF"])
def test_balanced_tree_passes(design, corner):
    status, line, fields, log = run_check(design, corner)
    assert status == 0, log
    assert line.endswith(" PASS"), line
    assert fields["level"] == "kdm_part" and fields["corner"] == corner
    assert fields["registers"] == "5", log
    assert float(fields["worst_ps"]) < 30
    assert "skipped 1 macro or partition pins and 1 clock gates" in log
    pins = [row.split()[2] for row in (design / f"balanced_{corner}.txt").read_text().splitlines()[2:]]
    assert sorted(pins) == ["reset_q/CLK", "send_0/CLK", "send_1/CLK", "take_0/CLK", "take_1/CLK"]


def test_delayed_port_register_fails(design):
    status, line, fields, log = run_check(design, database="delayed")
    assert status == 1, log
    assert line.endswith(" FAIL"), line
    assert fields["worst_pin"] == "send_0/CLK"
    assert float(fields["worst_ps"]) > 30


def test_lowered_limit_fails(design):
    status, line, fields, log = run_check(design, KDM_SKEW_LIMIT="0.01")
    assert status == 1, log
    assert fields["limit_ps"] == "0.01" and line.endswith(" FAIL"), line


def test_unannotated_clock_net_fails(design):
    status, line, fields, log = run_check(design, KDM_SKEW_SPEF=str(design / "unannotated.spef"))
    assert status == 2, log
    assert "clock driver leaf_b/Y has no parasitics" in line, line


def test_design_without_port_registers_fails(design):
    status, line, fields, log = run_check(design, database="unregistered")
    assert status == 2, log
    assert "no port registers of core_clk" in line, line


def test_other_level_fails(design):
    status, line, fields, log = run_check(design, KDM_SKEW_LEVEL="kdm_top")
    assert status == 2, log
    assert "holds kdm_part" in line, line


def test_missing_spef_fails(design):
    status, line, fields, log = run_check(design, KDM_SKEW_SPEF=str(design / "absent.spef"))
    assert status == 2, log
    assert "absent.spef not found" in line, line


def test_unset_setting_fails(design):
    status, line, fields, log = run_check(design, KDM_SKEW_SDC="")
    assert status == 2, log
    assert "KDM_SKEW_SDC is not set" in line, line


def test_top_skips_partition_and_reset(design):
    status, line, fields, log = run_check(design, database="top", KDM_SKEW_LEVEL="kdm_top",
                                          KDM_SKEW_SDC=str(design / "top.sdc"),
                                          KDM_SKEW_LIBS=" ".join([os.path.join(KIT, "lib", "NLDM", lib)
                                                                  for lib in LIBS["SS"]]
                                                                 + [str(design / "kdm_part.lib")]))
    assert status == 0, log
    assert fields["registers"] == "2" and line.endswith(" PASS"), line
    assert "skipped 1 macro or partition pins and 0 clock gates" in log
    pins = [row.split()[2] for row in (design / "top_SS.txt").read_text().splitlines()[2:]]
    assert sorted(pins) == ["send/CLK", "take/CLK"]
