import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCAN_SHIFT = os.path.join(ROOT, "scripts", "scan_shift", "scan_shift.py")
KIT_MODELS = os.path.join(ROOT, "build", "platform", "asap7", "verilog", "stdcell")

PART_PORTS = [
    ("input", None, "cfg_read"), ("output", None, "cfg_rvalid"), ("input", None, "cfg_write"),
    ("input", None, "core_clk"), ("input", None, "core_rst_n"), ("input", None, "rec_valid"),
    ("input", None, "scan_en"), ("input", None, "step"), ("input", None, "test_mode"),
    ("output", 15, "amp_data"), ("input", 5, "cfg_addr"), ("output", 27, "cfg_rdata"),
    ("input", 27, "cfg_wdata"), ("input", 182, "rec_data"), ("input", 15, "scan_in"),
    ("output", 15, "scan_out"),
]

TOP_PORTS = [
    ("input", None, "core_clk"), ("input", None, "core_rst_n"), ("input", None, "in_valid"),
    ("output", None, "in_ready"), ("input", 127, "in_data"), ("output", None, "out_valid"),
    ("output", 127, "out_data"), ("input", None, "reg_clk"), ("input", None, "reg_rst_n"),
    ("input", None, "reg_req"), ("input", None, "reg_write"), ("input", 9, "reg_addr"),
    ("input", 31, "reg_wdata"), ("output", None, "reg_ack"), ("output", 31, "reg_rdata"),
    ("input", None, "test_mode"), ("input", None, "scan_en"), ("input", 16, "scan_in"),
    ("output", 16, "scan_out"),
]

FLOPS_PER_CHAIN = 3


def header(name, ports):
    lines = [f"module {name} (" + ",\n    ".join(port for _, _, port in ports) + ");"]
    for direction, msb, port in ports:
        lines.append(f" {direction} {'[' + str(msb) + ':0] ' if msb is not None else ''}{port};")
    for direction, msb, port in ports:
        if direction == "output":
            width = 1 if msb is None else msb + 1
            lines.append(f" assign {port} = {width}'b0;")
    return lines


def flop(name, clock, data, scan_in, output, scan_enable="scan_en"):
    return (f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}),\n    .QN({output}),\n    .D({data}),\n"
            f"    .SE({scan_enable}),\n    .SI({scan_in}));")


def partition(cut=None, swap=False, tied_enable=None, unstitched=False):
    """A stand-in kdm_part of 16 chains of three flops, in the flow's netlist style."""
    lines = header("kdm_part", PART_PORTS)
    lines += [" wire gated_clk;", " wire zero;", " wire \\u_lane/inverted ;", " wire buffered;", " wire cut_net;"]
    lines.append(" TIELOx1_ASAP7_75t_R tie (.L(zero));")
    lines.append(" ICGx1_ASAP7_75t_R \\u_lane/u_gate  (.CLK(core_clk),\n    .ENA(zero),\n    .GCLK(gated_clk),\n"
                 "    .SE(scan_en));")
    for chain in range(16):
        previous = "zero" if unstitched else f"scan_in[{chain}]"
        clock = "gated_clk" if chain == 5 else "core_clk"
        for position in range(FLOPS_PER_CHAIN):
            lines.append(f" wire \\q_{chain}_{position} ;")
            scan_in = previous
            if cut == (chain, position):
                scan_in = "cut_net"
            enable = "zero" if tied_enable == (chain, position) else "scan_en"
            lines.append(flop(f"\\chain{chain}.flop[{position}]$_DFF_P_ ", clock, f"rec_data[{chain}]", scan_in,
                              f"\\q_{chain}_{position} ", enable))
            previous = f"\\q_{chain}_{position} "
            if chain == 2 and position == 0:
                lines.append(f" INVx1_ASAP7_75t_SL inverter (.A({previous}),\n    .Y(\\u_lane/inverted ));")
                previous = "\\u_lane/inverted "
            if chain == 3 and position == 1:
                lines.append(f" BUFx2_ASAP7_75t_R hold_buffer (.A({previous}),\n    .Y(buffered));")
                previous = "buffered"
        target = chain
        if swap and chain in (3, 4):
            target = 7 - chain
        if not unstitched:
            lines.append(f" assign scan_out[{target}] = {previous};")
    text = "\n".join(lines) + "\nendmodule\n"
    if not unstitched:
        text = text.replace(" assign scan_out = 16'b0;\n", "")
    return text


def top(cut_between=None, mixed_clock=False):
    """A stand-in kdm_top: one top flop ahead of the eight partitions on every core_clk chain."""
    lines = header("kdm_top", TOP_PORTS)
    lines = [line for line in lines if not line.startswith(" assign scan_out")]
    lines += [" wire zero;", " TIELOx1_ASAP7_75t_R tie (.L(zero));"]
    for chain in range(16):
        lines.append(f" wire \\top_q_{chain} ;")
        lines.append(flop(f"\\u_top.flop[{chain}] ", "core_clk", "in_data[0]", f"scan_in[{chain}]", f"\\top_q_{chain} "))
        for part in range(9):
            lines.append(f" wire \\link_{chain}_{part} ;")
        lines.append(f" assign \\link_{chain}_0  = \\top_q_{chain} ;")
        lines.append(f" assign scan_out[{chain}] = \\link_{chain}_8 ;")
    for part in range(8):
        scan_in = []
        scan_out = []
        for chain in reversed(range(16)):
            link = f"\\link_{chain}_{part} "
            if cut_between == (chain, part):
                link = "zero"
            scan_in.append(link)
            scan_out.append(f"\\link_{chain}_{part + 1} ")
        lines.append(f" kdm_part \\g_part[{part}].u_part  (.core_clk(core_clk),\n    .core_rst_n(core_rst_n),\n"
                     f"    .rec_valid(zero),\n    .rec_data({{55'b0, in_data}}),\n    .step(zero),\n    .cfg_write(zero),\n"
                     f"    .cfg_read(zero),\n    .cfg_addr({{zero, zero, zero, zero, zero, zero}}),\n"
                     f"    .cfg_wdata({{28{{1'b0}}}}),\n    .test_mode(test_mode),\n    .scan_en(scan_en),\n"
                     f"    .scan_in({{{', '.join(scan_in)}}}),\n    .scan_out({{{', '.join(scan_out)}}}));")
    lines.append(" wire reg_q0;")
    lines.append(" wire reg_q1;")
    lines.append(flop("\\u_reg_port.flop0 ", "reg_clk", "reg_req", "scan_in[16]", "reg_q0"))
    lines.append(flop("\\u_reg_port.flop1 ", "core_clk" if mixed_clock else "reg_clk", "reg_req", "reg_q0", "reg_q1"))
    lines.append(" assign scan_out[16] = reg_q1;")
    return "\n".join(lines) + "\nendmodule\n"


def run_scan_shift(tmp_path, level, netlists, simulator="icarus"):
    paths = []
    for index, text in enumerate(netlists):
        path = tmp_path / f"netlist{index}.v"
        path.write_text(text)
        paths.append(str(path))
    command = [sys.executable, SCAN_SHIFT, "--level", level, "--out", str(tmp_path / "work"),
               "--simulator", simulator, "--margin", "96", "--threads", "2"]
    for path in paths:
        command += ["--netlist", path]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout.splitlines()


def chain_line(lines, index):
    return next(line for line in lines if line.startswith(f"chain {index:2d} "))


@pytest.fixture(autouse=True)
def kit_models():
    if not os.path.isdir(KIT_MODELS):
        pytest.fail(f"no ASAP7 Verilog models in {KIT_MODELS}: run the platform set-up")


# PARTITION
def test_partition_passes(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_part", [partition()])
    assert code == 0, "\n".join(lines)
    assert "length 3  inversions 3  PASS" in chain_line(lines, 0)
    assert "length 3  inversions 4  PASS" in chain_line(lines, 2)
    assert "PASS" in chain_line(lines, 5)
    assert lines[-1].startswith("scan shift kdm_part: PASS, 16 chains, 48 flops")


def test_partition_cut_fails(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_part", [partition(cut=(7, 1))])
    assert code == 1
    assert "FAIL" in chain_line(lines, 7) and "output is X" in chain_line(lines, 7)
    assert all("PASS" in chain_line(lines, index) for index in range(16) if index != 7)
    assert any(line.startswith("scan flops on no chain in kdm_part: 2 of 48") for line in lines)
    assert "FAIL" in lines[-1]


def test_partition_swapped_outputs_fail(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_part", [partition(swap=True)])
    assert code == 1
    assert "ends at scan_out[4], not scan_out[3]" in chain_line(lines, 3)
    assert "ends at scan_out[3], not scan_out[4]" in chain_line(lines, 4)


def test_partition_scan_enable_tied_low_fails_in_simulation(tmp_path):
    # The trace still sees the chain. Only the shift shows the flop taking D.
    code, lines = run_scan_shift(tmp_path, "kdm_part", [partition(tied_enable=(6, 1))])
    assert code == 1
    assert "trace" not in chain_line(lines, 6)
    assert "FAIL" in chain_line(lines, 6)


def test_unstitched_partition_fails(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_part", [partition(unstitched=True)])
    assert code == 1
    assert all("FAIL" in chain_line(lines, index) for index in range(16))
    assert any(line.startswith("scan flops on no chain in kdm_part: 48 of 48") for line in lines)


def test_partition_verilator(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_part", [partition(cut=(9, 2))], simulator="verilator")
    assert code == 1
    assert "FAIL" in chain_line(lines, 9)
    assert sum("PASS" in chain_line(lines, index) for index in range(16)) == 15


# TOP
def test_top_passes(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_top", [top(), partition()], simulator="verilator")
    assert code == 0, "\n".join(lines)
    assert "length 25  inversions 25  PASS" in chain_line(lines, 0)
    assert "length 25  inversions 33  PASS" in chain_line(lines, 2)
    assert "length 2  inversions 2  PASS" in chain_line(lines, 16)


def test_top_broken_link_fails(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_top", [top(cut_between=(9, 3)), partition()])
    assert code == 1
    assert "FAIL" in chain_line(lines, 9) and "output stays 1" in chain_line(lines, 9)
    assert any(line.startswith("partition chains on no top chain: 5 of 128") for line in lines)


def test_top_chain_on_two_clocks_fails(tmp_path):
    code, lines = run_scan_shift(tmp_path, "kdm_top", [top(mixed_clock=True), partition()])
    assert code == 1
    assert "with reg_clk alone" in chain_line(lines, 16)
    assert all("PASS" in chain_line(lines, index) for index in range(16))


# INPUTS
def test_missing_netlist_fails(tmp_path):
    command = [sys.executable, SCAN_SHIFT, "--level", "kdm_part", "--netlist", str(tmp_path / "none.v"),
               "--out", str(tmp_path / "work")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL, no netlist" in result.stdout


def test_unknown_cell_fails(tmp_path):
    text = partition().replace("TIELOx1_ASAP7_75t_R tie", "TIELOx9_ASAP7_75t_R tie")
    code, lines = run_scan_shift(tmp_path, "kdm_part", [text])
    assert code == 1
    assert "no model for cell TIELOx9_ASAP7_75t_R" in lines[-1]
