#!/usr/bin/env python3
"""Worst slack of each port group of kdm_top, from a signoff run's timing folder."""
import argparse
import re
import sys
from pathlib import Path

# PORT GROUPS
GROUPS = [
    ("stream in", r"in_data\[\d+\]|in_valid"),
    ("stream out", r"out_data\[\d+\]|out_valid|in_ready"),
    ("register in", r"reg_req|reg_write|reg_addr\[\d+\]|reg_wdata\[\d+\]"),
    ("register out", r"reg_ack|reg_rdata\[\d+\]"),
    ("scan in", r"scan_in\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
    ("resets", r"core_rst_n|reg_rst_n"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_slacks(path):
    """Worst setup and hold slack (ps) of each port group, with its port."""
    worst = {}
    if not path.is_file():
        sys.exit(f"port_slack: FAIL, no {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"port_slack: FAIL, unread line {number} of {path}: {line}")
        side, kind, value, endpoint, startpoint = fields[1], fields[2], fields[4], fields[5], fields[6]
        try:
            slack = float(value) * 1000.0
        except ValueError:
            sys.exit(f"port_slack: FAIL, unread slack on line {number} of {path}: {line}")
        port = endpoint if kind.startswith("output") else startpoint
        group = group_of(port)
        if group is None:
            continue
        key = (group, side)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a signoff run of kdm_top")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    setup = read_slacks(args.run / "timing" / args.mode / "SS" / "sta.tsv")
    hold = read_slacks(args.run / "timing" / args.mode / "FF" / "sta.tsv")
    print(f"{'group':14s} {'setup SS (ps)':>14s}  {'port':18s} {'hold FF (ps)':>13s}  port")
    missing = []
    for name, _ in GROUPS:
        late = setup.get((name, "max"))
        early = hold.get((name, "min"))
        if late is None and early is None:
            missing.append(name)
            continue
        late_text = f"{late[0]:14.1f}  {late[1]:18s}" if late else f"{'untimed':>14s}  {'':18s}"
        early_text = f"{early[0]:13.1f}  {early[1]}" if early else f"{'untimed':>13s}"
        print(f"{name:14s} {late_text} {early_text}")
    if missing:
        sys.exit(f"port_slack: FAIL, no timed path in {', '.join(missing)}")


if __name__ == "__main__":
    main()
