import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def cells(flavour, count, prefix):
    return [f"  INVx1_ASAP7_75t_{flavour} {prefix}{index} (.A(a), .Y(y));" for index in range(count)]


def partition(slvt, others):
    # Taps, fill and decap are left out of the count, and the SRAM is a macro.
    return "\n".join(
        ["module kdm_part (a, y);", "  input a;", "  output y;", "  wire b;"]
        + cells("SL", slvt, "fast_") + cells("R", others, "plain_")
        + ["  TAPCELL_ASAP7_75t_SL tap_0 ();", "  FILLERxp5_ASAP7_75t_SL fill_0 ();",
           "  DECAPx2_ASAP7_75t_SL decap_0 ();",
           "  fakeram7_64x28 table_ram (.clk(a), .ce_in(b), .we_in(b), .addr_in(), .wd_in(), .rd_out());",
           "endmodule", ""])


def top(slvt, others, copies=2):
    return "\n".join(
        ["module kdm_top (a, y);", "  input a;", "  output y;", "  assign y = a;"]
        + cells("SL", slvt, "fast_") + cells("L", others, "plain_")
        + [f"  kdm_part \\g_part[{k}].u_part  (.a(a), .y());" for k in range(copies)]
        + ["endmodule", ""])


def run_share(tmp_path, part_text, top_text=None):
    (tmp_path / "part.v").write_text(part_text)
    command = [sys.executable, os.path.join(ROOT, "scripts", "vt_share.py"), str(tmp_path / "part.v")]
    if top_text is not None:
        (tmp_path / "top.v").write_text(top_text)
        command += ["--top", str(tmp_path / "top.v")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def test_shares_within_limit_pass(tmp_path):
    status, lines = run_share(tmp_path, partition(2, 8), top(1, 9))
    assert status == 0, lines
    assert "kdm_part: 10 cells, SLVT 2 (20.0%), LVT 0 (0.0%), RVT 8 (80.0%), SRAM 0 (0.0%); " \
           "left out DECAPx2 1, FILLERxp5 1, TAPCELL 1; macros fakeram7_64x28 1" in lines
    assert "PASS vt share: kdm_part SLVT 20.00% of 10 cells, at most 28%" in lines
    assert "PASS vt share: kdm_top own SLVT 10.00% of 10 cells, at most 28%" in lines
    assert "PASS vt share: kdm_top with 2 x kdm_part SLVT 16.67% of 30 cells, at most 28%" in lines
    assert any("macros fakeram7_64x28 2" in line for line in lines if line.startswith("kdm_top with"))


def test_partition_over_limit_fails(tmp_path):
    status, lines = run_share(tmp_path, partition(3, 7))
    assert status == 1, lines
    assert "FAIL vt share: kdm_part SLVT 30.00% of 10 cells, at most 28%" in lines


def test_top_over_limit_fails_alone_and_combined(tmp_path):
    status, lines = run_share(tmp_path, partition(2, 8), top(9, 1))
    assert status == 1, lines
    assert "FAIL vt share: kdm_top own SLVT 90.00% of 10 cells, at most 28%" in lines
    assert "FAIL vt share: kdm_top with 2 x kdm_part SLVT 43.33% of 30 cells, at most 28%" in lines


def test_def_is_read(tmp_path):
    (tmp_path / "part.def").write_text("\n".join([
        "VERSION 5.8 ;", "DESIGN kdm_part ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS 4 ;",
        "- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;",
        "- plain_0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;",
        "- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;",
        "- ram fakeram7_128x64 + FIXED ( 0 810 ) N ;",
        "END COMPONENTS", "END DESIGN", ""]))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "vt_share.py"), str(tmp_path / "part.def")],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert "FAIL vt share: kdm_part SLVT 50.00% of 2 cells, at most 28%" in result.stdout


def test_unknown_master_fails(tmp_path):
    status, lines = run_share(tmp_path, partition(2, 8).replace("INVx1_ASAP7_75t_R plain_0", "sky130_inv plain_0"))
    assert status == 2, lines
    assert any(line.startswith("FAIL vt share: master sky130_inv") for line in lines)


def test_unparsed_statement_fails(tmp_path):
    status, lines = run_share(tmp_path, partition(2, 8).replace("  wire b;", "  wire b;\n  always @(a) b = a;"))
    assert status == 2, lines
    assert any(line.startswith("FAIL vt share: ") and "cannot read" in line for line in lines)


def test_top_without_partition_fails(tmp_path):
    status, lines = run_share(tmp_path, partition(2, 8), top(1, 9, copies=0))
    assert status == 1, lines
    assert "FAIL vt share: kdm_top holds no kdm_part" in lines


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "vt_share.py"), str(tmp_path / "no.v")],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "no.v not found" in result.stdout
