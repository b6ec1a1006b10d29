import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# A partition abstract of 10 x 40 um with pins on its south edge and an
# obstruction on M7, which the top's routing needs free.
SMALL_PARTITION_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO kdm_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 40 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 0 5.012 0.3 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0 2.012 0.3 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 0 8.012 0.3 ;
    END
  END scan_out[0]
  OBS
    LAYER M7 ;
      RECT 0 1 10 39 ;
  END
END kdm_part
END LIBRARY
"""


def run_check(design, config, lefs, extra=()):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), design, "--config", config]
    command += list(extra)
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "NOTE"))]
    return result.returncode, lines


def failed(lines, check, text):
    return any(line.startswith(f"FAIL {check}:") and text in line for line in lines)


def test_bad_partition_fails():
    lefs = [os.path.join(KIT_LEF, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_128x64.lef", "fakeram7_64x28.lef")]
    status, lines = run_check(os.path.join(CASES, "floorplan_bad_part.def"),
                              os.path.join(CASES, "floorplan_bad_part.mk"), lefs)
    assert status == 1, lines
    assert failed(lines, "utilization", "86.4%")
    assert failed(lines, "pin sides", "scan_in[0] on north")
    assert failed(lines, "macro orientation", "pair0_left R0, pins face west")
    assert failed(lines, "keep-out", "pair0_left")
    assert failed(lines, "routing layers", "MAX_ROUTING_LAYER M7, limit M5")
    assert failed(lines, "scan chains", "not stitched yet")


def test_bad_top_fails(tmp_path):
    partition_lef = tmp_path / "kdm_part.lef"
    partition_lef.write_text(SMALL_PARTITION_LEF)
    lefs = [os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef"),
            os.path.join(KIT_LEF, "asap7sc7p5t_28_R_1x_220121a.lef"), str(partition_lef)]
    status, lines = run_check(os.path.join(CASES, "floorplan_bad_top.def"),
                              os.path.join(CASES, "floorplan_bad_top.mk"), lefs)
    assert status == 1, lines
    assert failed(lines, "outline", "2:1 required")
    assert failed(lines, "pin order", "out of the spine's bit order")
    assert failed(lines, "pin order", "core_clk 50.00 um")
    assert failed(lines, "macro orientation", "u_part_3 MX, pins face north")
    assert failed(lines, "partitions", "not one row")
    assert failed(lines, "channels", "15.000 um")
    assert failed(lines, "keep-out", "above the strip")
    assert failed(lines, "port registers", "no register found")
    assert failed(lines, "port registers", "from its pin (in_data[0])")
    assert failed(lines, "routing layers", "MAX_ROUTING_LAYER M9, limit M7")
    assert failed(lines, "routing layers", "up to M7, M5 required")


def test_illegal_macros_fail(tmp_path):
    # The kit's manufacturing grid is one database unit, so no DEF coordinate
    # can miss it. A copy of the technology LEF with a 0.004 um grid puts the
    # table at x = 20.002 um off the grid.
    with open(os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef")) as handle:
        tech = handle.read()
    assert "MANUFACTURINGGRID 0.001 ;" in tech
    coarse_tech = tmp_path / "tech_grid_0p004.lef"
    coarse_tech.write_text(tech.replace("MANUFACTURINGGRID 0.001 ;", "MANUFACTURINGGRID 0.004 ;"))
    lefs = [str(coarse_tech)] + [os.path.join(KIT_LEF, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_128x64.lef", "fakeram7_64x28.lef")]
    status, lines = run_check(os.path.join(CASES, "floorplan_bad_macros.def"),
                              os.path.join(CASES, "floorplan_bad_macros.mk"), lefs)
    assert status == 1, lines
    assert failed(lines, "macro status", "ram_d PLACED")
    assert failed(lines, "macro in core", "not ram_e")
    assert failed(lines, "macro grid", "0.004 um manufacturing grid, not table")
    assert failed(lines, "macro overlap", "ram_a and ram_b overlap")
    assert failed(lines, "macro overlap", "ram_a and ram_c inside each other's halo")
    assert failed(lines, "cells on macros", "flop0 on ram_a")
    assert "PASS supplies: 8 power and 8 ground pins, 0 not on a supply net of their kind" in lines


def test_unconnected_supply_fails():
    lefs = [os.path.join(KIT_LEF, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x28.lef")]
    status, lines = run_check(os.path.join(CASES, "floorplan_bad_supply.def"),
                              os.path.join(CASES, "floorplan_bad_supply.mk"), lefs)
    assert status == 1, lines
    assert failed(lines, "supplies", "4 power and 4 ground pins, 3 not on a supply net")
    assert failed(lines, "supplies", "tap/VSS unconnected")
    assert failed(lines, "supplies", "flop1/VDD on VSS (GROUND)")
    assert "PASS macro overlap: 0 of 0 macro pairs clash, halo up to 0.00 x 0.00 um" in lines


def test_missing_database_fails(tmp_path):
    status, lines = run_check(str(tmp_path / "absent.odb"), os.path.join(CASES, "floorplan_bad_supply.mk"), [])
    assert status == 2
    assert any(line.startswith("FAIL check_floorplan:") and "not found" in line for line in lines)


def test_empty_design_fails(tmp_path):
    design = tmp_path / "kdm_part.def"
    with open(os.path.join(CASES, "floorplan_bad_supply.def")) as handle:
        text = handle.read()
    head = text[:text.index("COMPONENTS")]
    design.write_text(head + "END DESIGN\n")
    lefs = [os.path.join(KIT_LEF, name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
    status, lines = run_check(str(design), os.path.join(CASES, "floorplan_bad_supply.mk"), lefs)
    assert status == 1, lines
    assert failed(lines, "macro legality", "no macro in the design")
    assert failed(lines, "supplies", "no power or ground pin in the design")


def test_routed_partition_over_target_fails():
    # Fill and decap fill the rows after routing. Counted, they would put the
    # partition at 94.5%.
    lefs = [os.path.join(KIT_LEF, name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
    status, lines = run_check(os.path.join(CASES, "floorplan_routed_part.def"),
                              os.path.join(CASES, "floorplan_routed_part.mk"), lefs, ["--util-max", "54"])
    assert status == 1, lines
    assert failed(lines, "utilization", "58.1% of the core (cells, taps and macros), target 54%, bound 54%")
    assert any(line.startswith("NOTE utilization: 56.9% of the core less macros") for line in lines)
