#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# PORT GROUPS
# By name and by the clock that the SDC times each port against. The resets
# are bounded by set_max_delay and have no hold check, and test_mode and
# scan_en are held by case analysis in this mode.
GROUPS = [
    ("stream in", r"in_valid|in_data\[\d+\]", "input", "core_clk", {"max", "min"}),
    ("stream out", r"in_ready|out_valid|out_data\[\d+\]", "output", "core_clk", {"max", "min"}),
    ("register in", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])", "input", "reg_clk", {"max", "min"}),
    ("register out", r"reg_(ack|rdata\[\d+\])", "output", "reg_clk", {"max", "min"}),
    ("scan in core", r"scan_in\[([0-9]|1[0-5])\]", "input", "core_clk", {"max", "min"}),
    ("scan out core", r"scan_out\[([0-9]|1[0-5])\]", "output", "core_clk", {"max", "min"}),
    ("scan in reg", r"scan_in\[16\]", "input", "reg_clk", {"max", "min"}),
    ("scan out reg", r"scan_out\[16\]", "output", "reg_clk", {"max", "min"}),
    ("core_rst_n", r"core_rst_n", "input", "core_clk", {"max"}),
    ("reg_rst_n", r"reg_rst_n", "input", "reg_clk", {"max"}),
    ("test held", r"test_mode|scan_en", "input", "none", set()),
]
CLOCK_PORTS = {"core_clk", "reg_clk"}
SUPPLY_PINS = {"VDD", "VSS"}  # untimed inputs of the view

# SESSIONS
# Both sessions read the SDC as before the tree, so that the port budgets
# carry no reference pin and can be replaced by zero at the ideal clock edge,
# and then propagate the clocks. Drivers, loads, derates and exceptions stay
# as the SDC sets them, so an input is read at the transition that the SDC's
# driving cell gives into the pin's load in each session.
SESSION = r"""
proc fail {message} {
    puts "FAIL top_view_check: $message"
    exit 2
}

foreach lib $::env(TOP_CHECK_LIBS) {
    read_liberty $lib
}
if {$::env(TOP_CHECK_KIND) eq "view"} {
    read_liberty $::env(TOP_CHECK_VIEW)
    read_verilog $::env(TOP_CHECK_SHELL)
    link_design -no_black_boxes kdm_top_shell
} else {
    read_verilog $::env(TOP_CHECK_PART_NETLIST)
    read_verilog $::env(TOP_CHECK_TOP_NETLIST)
    link_design -no_black_boxes kdm_top
    set partitions [get_cells -filter "ref_name == kdm_part" *]
    if {[llength $partitions] != 8} {
        fail "[llength $partitions] kdm_part instances, 8 expected"
    }
    read_spef $::env(TOP_CHECK_TOP_SPEF)
    foreach part $partitions {
        if {![get_property $part is_hierarchical]} {
            fail "[get_full_name $part] is linked as a cell"
        }
        read_spef -path [get_full_name $part] $::env(TOP_CHECK_PART_SPEF)
    }
}

set ::clock_tree_built 0
source $::env(TOP_CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# The partition's SRAMs have a typical view only, which the top's SDC does
# not derate, so they get the partition's 10%.
foreach macro [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram7_64x28}] {
    set_timing_derate -early 0.90 -cell_delay $macro
    set_timing_derate -late 1.10 -cell_delay $macro
}

# PORT BUDGETS
foreach {name direction clock} $::env(TOP_CHECK_PORTS) {
    if {$clock eq "none"} {
        continue
    }
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
    }
}

# MEASUREMENT
# An input's requirement is the period less its slack for setup and its
# negated slack for hold, that is the setup or hold time at the driver's
# input. An output's figure is its arrival.
proc worst {args} {
    set worst ""
    set least ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($least eq "" || $slack < $least)} {
            set worst $path
            set least $slack
        }
    }
    return $worst
}

set side $::env(TOP_CHECK_SIDE)
set out [open $::env(TOP_CHECK_OUT) w]
foreach {name direction clock} $::env(TOP_CHECK_PORTS) {
    set port [get_ports $name]
    if {$direction eq "input"} {
        set path [worst -from $port -path_delay $side]
    } else {
        set path [worst -to $port -path_delay $side]
    }
    if {$path eq ""} {
        puts $out [join [list $name "" ""] "\t"]
        continue
    }
    set slack [get_property $path slack]
    if {$direction eq "input"} {
        set reference [get_property $path endpoint_clock]
        set period [get_property $reference period]
        set value [expr {$side eq "max" ? $period - $slack : -$slack}]
    } else {
        set reference [get_property $path startpoint_clock]
        set value [get_property [lindex [get_property $path points] end] arrival]
    }
    puts $out [join [list $name [get_name $reference] [format %.2f $value]] "\t"]
}
close $out
puts "top_view_check: ports written"
exit 0
"""


def run_session(name, env, out_dir, sta):
    script = os.path.join(out_dir, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    log = os.path.join(out_dir, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "3", "-exit", script],
                                env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "top_view_check: ports written" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise RuntimeError(f"{name} session failed (exit {result.returncode}), see {log}:\n{tail}")
    figures = {}
    with open(env["TOP_CHECK_OUT"]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or (fields[2] and not re.fullmatch(r"-?\d+\.\d+", fields[2])):
                raise RuntimeError(f"{env['TOP_CHECK_OUT']} line {number} could not be read: {line!r}")
            figures[fields[0]] = (fields[1], float(fields[2]) if fields[2] else None)
    return figures


def netlist_ports(netlist, module):
    # Bit-blasted ports of the module, from its declarations.
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule)\b", line):
                break
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line) if inside else None
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = (direction, None)
                else:
                    ports[name] = (direction, (int(high), int(low)))
    if not ports:
        raise RuntimeError(f"no port of {module} found in {netlist}")
    return ports


def view_pins(view, cell):
    with open(view) as handle:
        text = handle.read()
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text)
    if not start:
        raise RuntimeError(f"{view} defines no cell {cell}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text[start.end():], re.M))


def write_shell(ports, path):
    # The view as the only instance of a shell with the same ports, so that
    # the SDC finds its ports by name.
    names = sorted(ports)
    lines = [f"module kdm_top_shell ({', '.join(names)});"]
    for name in names:
        direction, bits = ports[name]
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  kdm_top u_top ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def expand(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
            continue
        for index in range(min(width), max(width) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def group_of(name, direction):
    for group, pattern, group_direction, clock, sides in GROUPS:
        if re.fullmatch(pattern, name) and direction == group_direction:
            return group, clock, sides
    return None


def main():
    parser = argparse.ArgumentParser(description="the top's Liberty view against flat timing, per port group")
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--view", required=True, help="Liberty view of kdm_top at this corner")
    parser.add_argument("--libs", required=True, nargs="+", help="cell libraries of this corner")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--sdc", required=True, help="the top's SDC")
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()

    # Setup is judged at SS, hold at FF.
    side = "max" if options.corner == "SS" else "min"
    check = "setup" if side == "max" else "hold"

    for path in [options.view, options.top_netlist, options.top_spef, options.part_netlist,
                 options.part_spef, options.sdc, *options.libs]:
        if not os.path.isfile(path):
            print(f"FAIL top_view_check: {path} not found")
            return 2
    os.makedirs(options.out, exist_ok=True)
    stem = os.path.join(options.out, options.corner)

    failures = []
    try:
        ports = netlist_ports(options.top_netlist, "kdm_top")
        bits = expand(ports)
        pins = view_pins(options.view, "kdm_top") - SUPPLY_PINS
        for name in sorted(set(bits) - pins):
            failures.append(f"{name} is missing from the view")
        for name in sorted(pins - set(bits)):
            failures.append(f"{name} of the view is missing from the flat netlist")
        listed = []
        for name in sorted(set(bits) - CLOCK_PORTS):
            found = group_of(name, bits[name])
            if found is None:
                failures.append(f"{name} ({bits[name]}) belongs to no port group")
                continue
            listed += [name, bits[name], found[1]]
        write_shell(ports, f"{stem}_shell.v")
        common = {
            "TOP_CHECK_LIBS": " ".join(options.libs),
            "TOP_CHECK_SDC": options.sdc,
            "TOP_CHECK_SIDE": side,
            "TOP_CHECK_PORTS": " ".join(listed),
        }
        view = run_session(f"{options.corner}_view", {
            **common,
            "TOP_CHECK_KIND": "view",
            "TOP_CHECK_VIEW": options.view,
            "TOP_CHECK_SHELL": f"{stem}_shell.v",
            "TOP_CHECK_OUT": f"{stem}_view.tsv",
        }, options.out, options.sta)
        flat = run_session(f"{options.corner}_flat", {
            **common,
            "TOP_CHECK_KIND": "flat",
            "TOP_CHECK_TOP_NETLIST": options.top_netlist,
            "TOP_CHECK_TOP_SPEF": options.top_spef,
            "TOP_CHECK_PART_NETLIST": options.part_netlist,
            "TOP_CHECK_PART_SPEF": options.part_spef,
            "TOP_CHECK_OUT": f"{stem}_flat.tsv",
        }, options.out, options.sta)
    except RuntimeError as error:
        print(f"FAIL top_view_check: {error}")
        return 2

    # COMPARISON
    rows = {group: [] for group, *_ in GROUPS}
    untimed = {group: 0 for group, *_ in GROUPS}
    detail = []
    for name in listed[0::3]:
        group, clock, sides = group_of(name, bits[name])
        if name not in view or name not in flat:
            failures.append(f"{name} is missing from the {'view' if name not in view else 'flat'} session")
            continue
        (view_clock, view_value), (flat_clock, flat_value) = view[name], flat[name]
        if view_value is None and flat_value is None:
            untimed[group] += 1
            continue
        if view_value is None or flat_value is None:
            failures.append(f"{name} is timed only {'flat' if view_value is None else 'through the view'}")
            continue
        if side not in sides:
            failures.append(f"{name} has a {check} path, which the SDC does not give its group")
            continue
        if view_clock != clock or flat_clock != clock:
            failures.append(f"{name} is timed against {view_clock} through the view and {flat_clock} flat, "
                            f"{clock} expected")
            continue
        rows[group].append((view_value - flat_value, view_value, flat_value, name))
        detail.append(f"{name}\t{group}\t{view_value:.2f}\t{flat_value:.2f}\t{view_value - flat_value:+.2f}")

    with open(f"{stem}_ports.tsv", "w") as handle:
        handle.write("".join(f"{line}\n" for line in detail))
    print(f"top_view_check: {check} at {options.corner}, {options.view} against the flat top "
          f"with eight partitions, view minus flat")
    print(f"{'group':<14} {'ports':>5} {'untimed':>7} {'view ps':>9} {'flat ps':>9} {'diff ps':>8}  worst port")
    for group, _, direction, clock, sides in GROUPS:
        pins = rows[group]
        if not pins:
            print(f"{group:<14} {0:>5} {untimed[group]:>7}  no {check} path in either session")
            if side in sides:
                failures.append(f"{group}: no {check} path")
            continue
        worst = max(pins, key=lambda pin: abs(pin[0]))
        print(f"{group:<14} {len(pins):>5} {untimed[group]:>7} {worst[1]:>9.1f} {worst[2]:>9.1f} "
              f"{worst[0]:>+8.1f}  {worst[3]}")
        if abs(worst[0]) > options.limit:
            failures.append(f"{group}: {check} {'requirement' if direction == 'input' else 'arrival'} "
                            f"{worst[1]:.1f} ps through the view, {worst[2]:.1f} ps flat at {worst[3]}")

    if failures:
        for failure in failures:
            print(f"FAIL top_view_check: {failure}")
        return 1
    print(f"PASS top_view_check: {check} at {options.corner} within {options.limit:g} ps in every port group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
