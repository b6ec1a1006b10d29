#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))

import cell_models  # noqa: E402

BENCH = os.path.join(HERE, "kdm_four_state_tb.sv")
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

# MUTANTS
# Each removes one reset in a copy of the RTL, and the run on it must fail
# with the control output named last.
MUTANTS = {
    "space_reset": ("kdm_scheduler.sv", r"(if \(!rst_n\) begin\n)\s*charged <= '0;\n", r"\1", "in_ready"),
    "valid_delay_reset": ("kdm_gather.sv", r"(if \(!core_rst_n\) begin\n)\s*valid_delay <= '0;\n", r"\1",
                          "out_valid"),
    "ack_reset": ("kdm_reg_port.sv", r"(port_req <= 1'b0;\n)\s*ack_q <= 1'b0;\n", r"\1", "reg_ack"),
}


def rtl_sources(rtl_dir):
    sources = sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))) + sorted(glob.glob(os.path.join(rtl_dir, "macros", "*.sv")))
    if not sources:
        raise RuntimeError(f"no RTL in {rtl_dir}")
    return sources


def mutate(work, name):
    file_name, pattern, replacement, _ = MUTANTS[name]
    copy = os.path.join(work, "rtl")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(copy, file_name)
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise RuntimeError(f"mutant {name}: the reset in {file_name} matched {count} times, expected once")
    with open(path, "w") as handle:
        handle.write(text)
    return copy


def simulate(work, rtl_dir, timeout):
    """Compile and run the bench, and return (passed, report lines)."""
    os.makedirs(work, exist_ok=True)
    gate_model = os.path.join(work, "clock_gate.v")
    cell_models.Library().write([CLOCK_GATE], gate_model)
    image = os.path.join(work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-s", "kdm_four_state_tb", "-o", image, BENCH, gate_model] + rtl_sources(rtl_dir)
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        with open(compile_log) as log:
            errors = [line.rstrip() for line in log if re.search(r": (error|sorry):", line)]
        return False, [f"iverilog failed (exit {result.returncode}), see {compile_log}"] + errors[:20]

    sim_log = os.path.join(work, "sim.log")
    try:
        with open(sim_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, [f"vvp timed out after {timeout} s"]
    with open(sim_log) as log:
        text = log.read().splitlines()
    lines = [line for line in text if line.startswith("FOUR-STATE")]
    verdicts = [line for line in lines if line.startswith("FOUR-STATE RESULT ")]
    if result.returncode != 0 or len(verdicts) != 1:
        return False, lines + [f"vvp exit {result.returncode} without a result line, see {sim_log}"]

    # An RTL assertion that fires fails the run too.
    errors = [line for line in text if line.startswith(("ERROR:", "FATAL:"))]
    if errors:
        lines.append(f"FOUR-STATE {len(errors)} assertion errors, the first: {errors[0]}")
    return verdicts[0].endswith(" PASS") and not errors, lines


def main(argv):
    parser = argparse.ArgumentParser(description="Four-state Icarus run of kdm_top through reset.")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--selftest", action="store_true", help="run every mutant, each of which must fail")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args(argv)

    try:
        if not arguments.selftest:
            passed, lines = simulate(arguments.out, os.path.join(ROOT, "rtl"), arguments.timeout)
            print("\n".join(lines))
            print(f"four-state kdm_top RTL: {'PASS' if passed else 'FAIL'}")
            return 0 if passed else 1

        misses = 0
        for name, (_, _, _, output) in MUTANTS.items():
            work = os.path.join(arguments.out, name)
            passed, lines = simulate(work, mutate(work, name), arguments.timeout)
            caught = not passed and any(f"first unknown {output} " in line for line in lines)
            misses += not caught
            first = next((line for line in lines if "first unknown" in line), "no unknown seen")
            print(f"mutant {name}: {'failed as expected' if caught else 'NOT CAUGHT'} ({first})")
        print(f"four-state selftest: {'PASS' if misses == 0 else 'FAIL'}, {len(MUTANTS) - misses} of "
              f"{len(MUTANTS)} mutants caught")
        return 0 if misses == 0 else 1
    except (RuntimeError, OSError, subprocess.TimeoutExpired, cell_models.ModelError) as error:
        print(f"four-state: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
