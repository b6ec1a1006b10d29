#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"(\w+)_ASAP7_75t_(SL|L|R|SRAM)")
# LEF classes CORE SPACER and CORE WELLTAP: no logic, so no share of the count
PHYSICAL_ONLY = re.compile(r"(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+")
MACROS = ("fakeram7_128x64", "fakeram7_64x28")
PARTITION = "kdm_part"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class Unparsed(Exception):
    pass


# NETLIST READERS
def verilog_instances(path):
    """{module: Counter of master names} for every module of a structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    position = 0
    for match in re.finditer(r"\bendmodule\b|;", text):
        statement = text[position:match.start()].strip()
        position = match.end()
        if match.group() == "endmodule":
            if statement or current is None:
                raise Unparsed(f"{path}: endmodule without a module, or text before it: {statement[:60]!r}")
            current = None
            continue
        if not statement:
            continue
        head = re.match(r"module\s+(\\\S+|\w+)", statement)
        if head:
            if current is not None:
                raise Unparsed(f"{path}: module {head.group(1)} inside module {current}")
            current = head.group(1)
            modules[current] = Counter()
            continue
        if current is None:
            raise Unparsed(f"{path}: statement outside a module: {statement[:60]!r}")
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            continue
        instance = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if instance is None:
            raise Unparsed(f"{path}: cannot read {statement[:80]!r}")
        modules[current][instance.group(1)] += 1
    if current is not None or text[position:].strip():
        raise Unparsed(f"{path}: ends inside module {current}")
    if not modules:
        raise Unparsed(f"{path}: no module")
    return modules


def def_instances(path):
    """{design: Counter of master names} from the COMPONENTS section of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if design is None or section is None:
        raise Unparsed(f"{path}: no DESIGN or COMPONENTS section")
    masters = Counter()
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if component is None:
            raise Unparsed(f"{path}: cannot read {statement[:80]!r}")
        masters[component.group(2)] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise Unparsed(f"{path}: COMPONENTS {section.group(1)} announced, {sum(masters.values())} read")
    return {design.group(1): masters}


def flatten(modules, name, depth=0):
    """Leaf masters under a module, its submodules in the same file expanded."""
    if depth > 32:
        raise Unparsed(f"module {name} nests too deep")
    leaves = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, inner in flatten(modules, master, depth + 1).items():
                leaves[leaf] += count * inner
        else:
            leaves[master] += count
    return leaves


def read_design(path, module):
    if not os.path.exists(path):
        raise FileNotFoundError(f"{path} not found")
    modules = def_instances(path) if path.endswith(".def") else verilog_instances(path)
    if module not in modules:
        raise Unparsed(f"{path} holds no module {module}, only {', '.join(sorted(modules))}")
    return flatten(modules, module)


# COUNTS
def classify(masters, allowed_blocks):
    flavours = Counter()
    left_out = Counter()
    blocks = Counter()
    for master, count in masters.items():
        kit = KIT_CELL.fullmatch(master)
        if PHYSICAL_ONLY.fullmatch(master):
            left_out[master.split("_")[0]] += count
        elif kit:
            flavours[FLAVOURS[kit.group(2)]] += count
        elif master in allowed_blocks:
            blocks[master] += count
        else:
            raise Unparsed(f"master {master} is neither a kit cell nor a known macro")
    return flavours, left_out, blocks


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SLVT"] / total if total else None


def describe(name, flavours, left_out, blocks):
    total = sum(flavours.values())
    parts = [f"{flavour} {flavours[flavour]:,}" + (f" ({100.0 * flavours[flavour] / total:.1f}%)" if total else "")
             for flavour in ("SLVT", "LVT", "RVT", "SRAM")]
    line = f"{name}: {total:,} cells, {', '.join(parts)}"
    line += "; left out " + (", ".join(f"{kind} {count:,}" for kind, count in sorted(left_out.items())) or "none")
    line += "; macros " + (", ".join(f"{kind} {count:,}" for kind, count in sorted(blocks.items())) or "none")
    return line


def judge(name, flavours, limit):
    value = share(flavours)
    if value is None:
        print(f"FAIL vt share: {name} has no cell", flush=True)
        return False
    ok = value <= limit
    print(f"{'PASS' if ok else 'FAIL'} vt share: {name} SLVT {value:.2f}% of {sum(flavours.values()):,} cells, "
          f"at most {limit:g}%", flush=True)
    return ok


def run(args):
    ok = True
    part_masters = read_design(args.partition, PARTITION)
    part = classify(part_masters, MACROS)
    print(f"vt_share: {PARTITION} from {args.partition}")
    print(describe(PARTITION, *part))
    ok &= judge(PARTITION, part[0], args.limit)
    if args.top is None:
        return ok

    top_masters = read_design(args.top, "kdm_top")
    top = classify(top_masters, MACROS + (PARTITION,))
    copies = top[2][PARTITION]
    print(f"vt_share: kdm_top from {args.top}, {copies} instances of {PARTITION}")
    print(describe("kdm_top own", *top))
    ok &= judge("kdm_top own", top[0], args.limit)
    if copies == 0:
        print(f"FAIL vt share: kdm_top holds no {PARTITION}", flush=True)
        return False

    combined = [Counter(), Counter(), Counter()]
    for index in range(3):
        combined[index].update(top[index])
        for _ in range(copies):
            combined[index].update(part[index])
    del combined[2][PARTITION]
    print(describe(f"kdm_top with {copies} x {PARTITION}", *combined))
    ok &= judge(f"kdm_top with {copies} x {PARTITION}", combined[0], args.limit)
    return ok


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the partition, the top and both together.")
    parser.add_argument("partition", help="kdm_part netlist (.v) or DEF")
    parser.add_argument("--top", help="kdm_top netlist (.v) or DEF, whose kdm_part instances count as the partition")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent of cells")
    args = parser.parse_args()
    try:
        ok = run(args)
    except (OSError, Unparsed) as error:
        print(f"FAIL vt share: {error}", flush=True)
        sys.exit(2)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
