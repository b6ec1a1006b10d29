"""Routed wire length and loads of the nets that given instances drive on Y.

    openroad -python -exit flow/scripts/net_wire_length.py <6_final.odb> <instance>...

Prints one line per instance (runs/excerpts/kdm_top_t14g_clock_branches.txt).
An instance or a routed wire that is missing stops it with an error.
"""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in sys.argv[2:]:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"net_wire_length: no instance {name}")
    net = inst.findITerm("Y").getNet()
    wire = net.getWire()
    if wire is None:
        sys.exit(f"net_wire_length: net {net.getName()} has no routed wire")
    xs = [it.getInst().getLocation()[0] / dbu for it in net.getITerms()]
    print(f"WL {name} drives {net.getName()}: {len(xs) - 1} loads, pins spread over {max(xs) - min(xs):.1f} um in x, "
          f"{wire.getLength() / dbu:.1f} um of wire")
