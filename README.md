# Kahawai-DM

Kahawai-DM is the transmit distribution matcher of our 800G coherent DSP. It
turns every 160 input bits from the FEC encoder into one block of 96 two-bit
PAM8 amplitudes of a fixed composition, chosen from 64 compositions by the
block's leading 16 bits, and decodes 64 blocks side by side, so that it emits
64 amplitudes per core_clk cycle at 875 MHz. It is built on ASAP7 as a top
level (kdm_top) with eight copies of one hardened partition (kdm_part), on
the memory release that withdraws the 256x64 SRAM macro.

![kdm_top after routing, run t02](doc/img/kdm_top_route.png)

kdm_top after routing (run t02, M3 to M7 drawn): eight routed partitions in
one row over the strip of top logic. The routed partition (e01) is in
`doc/img/kdm_part_route.png`.

**Status: not signed off.** Both levels have been taken to GDS and through a
whole `signoff` run in func and shift mode. The partition passes every check
but four, which stand open in `signoff/pending` (size, three M4 spacing
violations, VSS drop 0.51% against 0.5%, two slews 3% over). The top passes
its bench, coverage, mutants, gate simulation, routing, DRC and LVS. The top is far
from closure: its global route keeps an overflow in the middle of the strip,
and the detoured clock and data wires cost setup, hold, slew and port skew.
RTL freeze is declared below.

## Targets and measured results

Figures come from the runs named, recorded in `runs/`. The partition's ECO
e01 and the top's t02 were built with the scripts of commit da094f1 (the top's
placement density, changed for t03, was set back in f66a6bc). Signoff, flat
timing and the other checks ran on those layouts, and their figures and
excerpts landed at commit 6307aac. Bench figures come from the whole signoff
run of e01.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 amplitudes per cycle (goal >= 63.9) | 64.00 | bench +test=workload (signoff e01) |
| Input rate | about 107 bits per cycle (goal >= 106.5) | 106.67 | bench +test=workload (signoff e01) |
| Staging read to lane input register | within 3 cycles | exactly 3, asserted in every bench run; worst stage +559.6 ps at SS | RTL assertion, `runs/rebank.rst` (e01) |
| Withdrawn 256x64 macro | absent | absent from every netlist, view and GDS of both levels | `make withdrawn-check` (e01, t02) |
| Setup at SS, 875 MHz, kdm_part | no violation | +7.0 ps | signoff e01 |
| Hold at SS and FF, kdm_part | no violation | +8.5 ps | signoff e01 |
| Setup and hold, kdm_top | no violation | setup -118.6 ps at SS (80 endpoints), hold -175.8 ps at SS and -171.7 ps at FF | signoff t02 |
| Flat timing across both levels | no violation | func: setup -450.8 ps at SS (into the partitions' record registers), hold -175.7 ps at SS and -171.7 ps at FF; shift: setup +609.7 ps, hold -175.7 ps at SS and -171.7 ps at FF | `make flat-timing` (e01, t02) |
| SLVT share | at most 28% of cells | kdm_part 1.09%, kdm_top own 5.22%, both levels 1.20% | `make vt-share` (e01, t02) |
| Partition utilization | 54% routed | 50.8% (cells, taps and macros over the core) | `make routed-floorplan-check` (e01) |
| Channels at the top | at most 12 um | 4.32 um | `make routed-floorplan-check` (t02) |
| Static IR drop | within 2.5% per rail (0.5% partition, 2.0% top) | kdm_part VDD within, VSS 0.510%; kdm_top VDD 9.65%, VSS 13.0% | signoff e01, t02 |
| Partition size | about 23,000 cells planned (46,000 locked) | 82,349 without buffers and ties | signoff e01 |
| Top size | about 13,000 cells planned (26,000 locked) | 17,120 at synthesis, 21,353 routed | signoff t02 |
| Die | 2:1, fixed at RTL freeze | frozen 709.344 x 354.672 um (partition 83.808 x 328.32 um); built 730.08 x 365.04 um | plan, Frozen outline |

## RTL freeze

The RTL is frozen at commit ea42a0f, the last change to `rtl/` (an assertion
in kdm_top that a partition's amplitudes stay zero after its reset). The runs
of this pass called for no further RTL change: the partition met timing after
routing, and its open items are physical. A later RTL change needs a reason
from a report, a review or a failing test.

With the freeze the outline is fixed. The routed partition (p07, before its
ECO) holds 14,591 um2 of cells, taps and macros, 50.7% of its core, and
54% gives the frozen outline: partition 83.808 x 328.32 um, die
709.344 x 354.672 um, core 0.432, 0.54 to 708.912, 354.132 um (derivation in
`doc/plan.rst`, section Frozen outline). This pass was built on the earlier
86.4 x 339.12 um partition and 730.08 x 365.04 um die; the next pass builds
on the frozen outline.

## What is closed and what is open

Closed:

- The specification, the bit-exact model and its checks of the review's
  arithmetic findings, the exhaustive check of the lane's reduced-width
  arithmetic.
- The RTL of both levels and its self-checking testbench (eleven runs).
  Coverage passes (100% of lines and branches in kdm_part, 99.7% and 99.0%
  in kdm_top). Mutants: kdm_top 30 of 30 and 20 of 20; kdm_part passes its
  bars with four survivors, each argued equivalent in `tb/README.rst`.
- Scan: both levels stitched by location (16 core_clk chains threading the
  partitions west to east, and a reg_clk chain). The shift simulation passes
  every chain of both levels: 16 chains of 565 or 566 flops in the partition
  (`make scan-shift-part`), 17 chains and 75,848 flops at the top
  (`make scan-shift-top`).
- kdm_part from RTL to GDS with its ECO (e01): 22 signoff checks pass,
  gate simulation of both netlists included; its LEF and Liberty at SS, TT
  and FF from the routed layout, each corner in a session of its own.
- The project's own checks, each seen to fail on a bad input
  (`make own-negative`): scan shift, four-state simulation (passes), flat
  timing, SLVT share (passes), IR sum, routed floorplan, withdrawn macro
  (passes).

Open (`signoff/pending`, and `runs/`):

- kdm_part: size (82,349 cells against 69,000), three M4 spacing violations
  where staging macros abut, VSS drop 0.510%, two slews 3% over their limit.
- kdm_top (t02): the global route keeps an overflow of about 300 in the
  middle of the strip, where the two legs' broadcast record buses start and
  the input bits converge, and the detoured wires and clock leaves cost
  setup (-118.6 ps), hold (-175.8 ps), 652 slews, 47 capacitances, port skew
  (180 ps against 57 ps) and IR drop (VSS 13.0%, inside partitions). Spreading
  the strip's logic made the overflow worse (t03). The next pass needs more
  horizontal room in the strip or fewer long buses; `runs/top_back_end.rst`
  has the analysis.
- kdm_top's equivalence check has a `tool:` row: `[[inserted]]` can name
  only the top's own ports, so the 128 partition scan_in pins that the top's
  stitching rewires count as differing from the synthesized constants. The
  top's scan shift simulation (`make scan-shift-top`, 17 chains, 75,848
  flops, passes) stands in for them. The RTL comparison of the top also
  lists 139 selector registers as different, not analysed yet; the gate
  simulation of both netlists passes every run.
- Own checks: flat timing fails with the top's misses above (`flat_timing`
  in `signoff/pending`), and the IR sum fails with the top's drop
  (`ir_sum`). Scan shift, four-state simulation, SLVT share, the routed
  floorplan check and the withdrawn-macro check pass.
- The locked planned sizes are twice the requirements' estimates
  (`lock_planned_cells`).
- CI takes about 48 minutes (a fresh clone, 11 steps passed; the bench 22 minutes and the partition through placement 14), over the 20 minutes we aim at.

## Using it

The tools are those of the machine: `signoff` (the project's sign-off
command, a required tool: only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest and numpy.

| Command | What it does |
|---|---|
| `make test` | the CI set: model, own scripts, lane arithmetic, bench with coverage and mutants at both levels, partition through placement and stitching, the top placed on the placed partition's views, withdrawn-macro and floorplan checks, `signoff --early` at both levels |
| `make signoff` | both levels from the checkout to GDS, the views, `signoff run` on both levels and every own check; the last line counts the failed steps |
| `make views` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF and Liberty at SS, TT and FF of the partition, netlists, SPEF, SDC of both modes, the pin order) |
| `make part-gds`, `make top-gds` | one level to GDS |
| `make own-negative` | every own check against its bad inputs |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |

`.ci/run` installs what the checks use and calls `make test`. `build/` holds
every result and is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models with the kit's pins |
| `tb/` | the top-level testbench and its own reference |
| `model/` | the bit-exact Python model and the table generator |
| `tests/` | model checks, lane arithmetic check, script checks, test inputs (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | platform set-up, synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | plan (the specification), interface, design review, integration notes, notes on the own checks |
| `runs/` | run table, run records and `signoff.csv` |
