#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import cell_models  # noqa: E402
import chains  # noqa: E402
import netlist  # noqa: E402

LEVELS = {"kdm_part": 16, "kdm_top": 17}
CLOCK_BITS = {"core_clk": 1, "reg_clk": 2}
CHAIN_CLOCKS = {
    "kdm_part": {chain: "core_clk" for chain in range(16)},
    "kdm_top": {chain: "reg_clk" if chain == 16 else "core_clk" for chain in range(17)},
}
MACRO_DIR = os.path.join(ROOT, "rtl", "macros")
BENCH = os.path.join(HERE, "scan_shift_tb.sv")

# Lag found by matching the last MATCH_BITS outputs against the pattern
MATCH_BITS = 64


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, action="append",
                        help="netlist file, repeated for the top and its partition")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--threads", type=int, default=3, help="compile jobs for Verilator")
    parser.add_argument("--margin", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args(argv)
    if arguments.margin < MATCH_BITS:
        parser.error(f"--margin must be at least {MATCH_BITS}")
    return arguments


def run(command, log_name, timeout):
    """Run a tool into its log. On a time-out its whole process group is stopped."""
    with open(log_name, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return str(error)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"timed out after {timeout} s"
    if code != 0:
        with open(log_name) as log:
            tail = log.readlines()[-15:]
        return f"exit code {code}, see {log_name}\n" + "".join(tail)
    return None


def source_key(files, flags):
    digest = hashlib.sha256()
    for name in files:
        status = os.stat(name)
        digest.update(f"{os.path.abspath(name)} {status.st_size} {status.st_mtime_ns}\n".encode())
    digest.update(" ".join(flags).encode())
    return digest.hexdigest()


def build(arguments, sources, defines):
    """Compile the bench once for a given set of sources, and return the command that runs it."""
    if arguments.simulator == "verilator":
        work = os.path.join(arguments.out, "verilator")
        flags = ["--binary", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
                 "--x-assign", "unique", "--x-initial", "unique", "--inline-mult", "-1", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
                 "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-CFLAGS", "-O1",
                 "-j", str(arguments.threads), "--Mdir", work, "-o", "scan_shift_sim"]
        flags += [f"-D{define}" for define in defines]
        command = ["nice", "verilator"] + flags + sources
        binary = [os.path.join(work, "scan_shift_sim"), "+verilator+rand+reset+2",
                  f"+verilator+seed+{arguments.seed}"]
    else:
        work = os.path.join(arguments.out, "icarus")
        image = os.path.join(work, "scan_shift.vvp")
        flags = ["-g2012", "-s", "scan_shift_tb", "-o", image] + [f"-D{define}" for define in defines]
        command = ["nice", "iverilog"] + flags + sources
        binary = ["nice", "vvp", "-n", image]
    os.makedirs(work, exist_ok=True)
    key = source_key(sources, flags)
    stamp = os.path.join(work, "sources.key")
    if os.path.exists(stamp) and open(stamp).read() == key:
        print(f"scan shift: reusing the {arguments.simulator} build in {work}")
        return binary, None
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"scan shift: building with {arguments.simulator} ({len(sources)} files)", flush=True)
    error = run(command, os.path.join(arguments.out, "build.log"), arguments.timeout)
    if error:
        return None, f"{arguments.simulator} build failed: {error}"
    with open(stamp, "w") as handle:
        handle.write(key)
    return binary, None


def shift(arguments, binary, cycles, mask, pattern_file, label, chain_count):
    """Run one shift pass and return its scan_out lines, one a cycle."""
    out_file = os.path.join(arguments.out, f"scan_out.{label}.txt")
    if os.path.exists(out_file):
        os.remove(out_file)
    error = run(binary + [f"+cycles={cycles}", f"+clocks={mask}", f"+pattern={pattern_file}", f"+out={out_file}"],
                os.path.join(arguments.out, f"sim.{label}.log"), arguments.timeout)
    if error:
        return None, error
    if not os.path.exists(out_file):
        return None, "the bench wrote no output"
    with open(out_file) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles + 1 or any(len(line) != chain_count for line in lines):
        return None, f"{out_file} has {len(lines)} lines, expected {cycles + 1} of {chain_count} bits"
    return lines, None


def find_lag(outputs, pattern, cycles):
    """Smallest (lag, polarity) with outputs[t] == pattern[t - lag] ^ polarity for every lag <= t <= cycles."""
    if cycles < MATCH_BITS or any(bit not in "01" for bit in outputs[cycles - MATCH_BITS + 1:]):
        return None
    tail = outputs[cycles - MATCH_BITS + 1:]
    found = []
    for polarity in (0, 1):
        target = tail if polarity == 0 else tail.translate(str.maketrans("01", "10"))
        start = pattern.find(target)
        while start >= 0:
            lag = cycles - MATCH_BITS + 1 - start
            if lag >= 1 and matches(outputs, pattern, lag, polarity, cycles):
                found.append((lag, polarity))
            start = pattern.find(target, start + 1)
    return min(found) if found else None


def matches(outputs, pattern, lag, polarity, cycles):
    flip = str.maketrans("01", "10")
    expected = pattern[:cycles + 1 - lag]
    if polarity:
        expected = expected.translate(flip)
    return outputs[lag:cycles + 1] == expected


def describe(outputs, lag):
    window = outputs[lag:] if 0 <= lag < len(outputs) else outputs
    unknown = sorted(set(window) - set("01"))
    if unknown:
        return f"output is {'/'.join(unknown).upper()} in {sum(bit not in '01' for bit in window)} cycles"
    if len(set(window)) == 1:
        return f"output stays {window[0]}"
    return "output does not follow the pattern"


def main(argv):
    arguments = parse_arguments(argv)
    os.makedirs(arguments.out, exist_ok=True)
    level = arguments.level
    chain_count = LEVELS[level]
    report_lines = []

    def report(line):
        print(line, flush=True)
        report_lines.append(line)

    def finish(passed):
        with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
            handle.write("\n".join(report_lines) + "\n")
        return 0 if passed else 1

    # NETLIST AND CHAIN TRACE
    try:
        for name in arguments.netlist:
            if not os.path.isfile(name):
                raise netlist.NetlistError(f"no netlist {name}")
        modules = netlist.read(arguments.netlist)
        library = cell_models.Library()
        if level not in modules:
            raise netlist.NetlistError(f"no module {level} in {', '.join(arguments.netlist)}")
        tracer = chains.Tracer(modules, library)
        trace = tracer.trace(level)
    except (netlist.NetlistError, cell_models.ModelError, OSError) as error:
        report(f"scan shift {level}: FAIL, {error}")
        return finish(False)
    traced = {chain.index: chain for chain in trace["chains"]}

    # MODELS
    cells = set()
    for module in modules.values():
        cells.update(cell for cell, _, _ in module.instances if cell not in modules)
    macros = sorted(cell for cell in cells if cell.startswith("fakeram"))
    sources = []
    try:
        cell_file = os.path.join(arguments.out, "cells.v")
        library.write(cells - set(macros), cell_file)
        sources.append(cell_file)
        for macro in macros:
            path = os.path.join(MACRO_DIR, f"{macro}.sv")
            if not os.path.isfile(path):
                raise cell_models.ModelError(f"no model for macro {macro}")
            sources.append(path)
    except cell_models.ModelError as error:
        report(f"scan shift {level}: FAIL, {error}")
        return finish(False)
    sources += [os.path.abspath(name) for name in arguments.netlist] + [BENCH]

    # PATTERN
    # Every chain gets its own random bits, one line a cycle, chain 0 last.
    longest = max([chain.length for chain in trace["chains"]] + [trace["scan_flops"] // chain_count])
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chain_count)]
    pattern_file = os.path.join(arguments.out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[chain][cycle] for chain in reversed(range(chain_count))) + "\n")

    # SIMULATION
    # The first pass runs every clock, as in shift mode. Where a level has
    # chains on more than one clock, each clock then runs alone, and every
    # chain must shift the same way with its own clock only.
    defines = ["KDM_TOP"] if level == "kdm_top" else []
    binary, error = build(arguments, sources, defines)
    if error:
        report(f"scan shift {level}: FAIL, {error}")
        return finish(False)
    clocks = sorted(set(CHAIN_CLOCKS[level].values()))
    passes = [("all clocks", sum(CLOCK_BITS[clock] for clock in clocks))]
    if len(clocks) > 1:
        passes += [(clock, CLOCK_BITS[clock]) for clock in clocks]
    print(f"scan shift: {cycles} shift cycles", flush=True)
    results = {}
    for name, mask in passes:
        label = name.replace(" ", "_")
        lines, error = shift(arguments, binary, cycles, mask, pattern_file, label, chain_count)
        if error:
            report(f"scan shift {level}: FAIL, simulation ({name}): {error}")
            return finish(False)
        results[name] = lines

    # COMPARE
    failures = 0
    for index in range(chain_count):
        chain = traced.get(index)
        clock = CHAIN_CLOCKS[level][index]
        length = chain.length if chain and chain.error is None else None
        problems = []
        if chain is None:
            problems.append(f"no port scan_in[{index}]")
        elif chain.error:
            problems.append(f"trace: {chain.error}")
        elif length == 0:
            problems.append("no flop on the chain")
        seen = None
        for name, _ in passes:
            if name not in ("all clocks", clock):
                continue
            outputs = "".join(line[chain_count - 1 - index] for line in results[name]).lower()
            seen = find_lag(outputs, patterns[index], cycles)
            where = "" if name == "all clocks" else f" with {clock} alone"
            if length:
                if seen != (length, chain.inversions % 2):
                    problem = describe(outputs, length) if seen is None else \
                        f"simulation shows {seen[0]} stages, polarity {seen[1]}"
                    problems.append(problem + where)
            elif seen:
                problems.append(f"simulation shows {seen[0]} stages, polarity {seen[1]}{where}")
            else:
                problems.append(describe(outputs, len(outputs) // 2) + where)
            if problems:
                break
        shown_length = length if length is not None else (seen[0] if seen else "?")
        inversions = chain.inversions if length is not None else "?"
        verdict = "FAIL, " + "; ".join(problems) if problems else "PASS"
        failures += bool(problems)
        report(f"chain {index:2d}  scan_in[{index}] -> scan_out[{index}]  {clock}  length {shown_length}  "
               f"inversions {inversions}  {verdict}")
        if chain and len(chain.segments) > 1:
            path = ", ".join(f"{where} {count}" for where, count in chain.segments)
            report(f"          path: {path}")

    # COVERAGE
    for name, result in tracer.results.items():
        if result["unchained_flops"]:
            failures += 1
            names = ", ".join(result["unchained_flops"][:3])
            report(f"scan flops on no chain in {name}: {len(result['unchained_flops'])} of "
                   f"{result['scan_flops']} ({names}, ...)")
    if trace["unchained_block_chains"]:
        failures += 1
        report(f"partition chains on no top chain: {trace['unchained_block_chains']} of {trace['block_chains']}")
    total = sum(chain.length for chain in trace["chains"] if chain.error is None)
    verdict = "PASS" if failures == 0 else f"FAIL ({failures} problems)"
    report(f"scan shift {level}: {verdict}, {chain_count} chains, {total} flops on passing chains, "
           f"{cycles} shift cycles, {arguments.simulator}")
    return finish(failures == 0)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
