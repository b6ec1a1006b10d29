# Kahawai-DM

Kahawai-DM is the transmit distribution matcher of our 800G coherent DSP. It
turns every 160 input bits from the FEC encoder into one block of 96 two-bit
PAM8 amplitudes of a fixed composition, chosen from 64 compositions by the
block's leading 16 bits, and decodes 64 blocks side by side, so that it emits
64 amplitudes per core_clk cycle at 875 MHz. It is built on ASAP7 as a top
level (kdm_top) with eight copies of one hardened partition (kdm_part), on
the memory release that withdraws the 256x64 SRAM macro.

![kdm_top after routing, run t14bw](doc/img/kdm_top_route.png)

kdm_top after routing and its threshold-voltage ECO (t14bw, M3 to M7 and cell
outlines drawn): eight routed partitions in one row over the strip of top
logic, on the frozen outline. The routed partition (e03) is in
`doc/img/kdm_part_route.png`; both pictures are drawn from the GDS by
`flow/scripts/gds_picture.py`.

**Status: kdm_part signed off; kdm_top not signed off.** The partition on
the frozen outline (p08 with ECO e03) passes its whole `signoff` run and the
release bars (SIGNOFF PASS, 29 checks): setup +3.3 ps at SS, hold +9.3 ps at
FF, clean routing, DRC and LVS. The top of record is t14bw: its route stage
repairs the block on its first global route to 50% and 30% margins on the
slew and capacitance limits and routes it again with the same ten congestion
rounds (t14b), and a threshold-voltage ECO then swaps cells for their twins
of another flavour, which have the same outline and pins, so that no wire
moves. Its whole signoff run with `--record` (`runs/excerpts/kdm_top_t14bw_record_run.txt`) passes 27 checks,
slack among them (setup +23.8 ps at SS, hold +1.7 ps at FF), with the port
skew within its 57 ps (52.0 ps), and leaves two open: one pin over the slew
limit (0.3395 ns against 0.32 ns at SS, on a scan link driven over some 160
um of the strip) and 12 register clock pins of one leaf at 69.6 ps at TT (60
allowed). The previous top of record, t11w, had 77 slew pins and 2 clock
pins over.

Both open items sit on long nets in the strip's congested middle, and the
trials that cleared them cost something else (`runs/top_frozen_outline.rst`):
splitting the slowest clock leaves passed the clock check but moved the
clock under repaired scan links (t14c, FF hold -21.6 ps), and splitting them
before the repair with wires bounded to 100 um (t14g) left no slew pin but
lengthened one of the tree's branch nets in the middle from 149 to 301 um of
wire, so that port skew (73.6 ps) and FF hold (-31.0 ps) failed after the
ECO. The tree's level-4 branch nets, each driving 9 to 21 leaves over about
110 um of the strip, are the weak point; two tree settings tried on the
first global route did not shorten them (t15a, t15b). The route stage is
back on t14b's settings, with which the committed scripts rebuild t14bw
byte for byte: in t14b2 the repaired block, the routed block, the
database after the threshold-voltage ECO (the same 103 swaps) and the
final database, DEF and netlist came out equal to t14b's and t14bw's (md5;
the SPEF files differ only in their date line; `runs/top_frozen_outline.rst`).

## Targets and measured results

Figures come from the runs named, recorded in `runs/`. p08 and e03 were
built with the scripts of commit 479e38d (views written again at 330e8db).
The top's t11 (placement of t10, tree) was built with the scripts of
b5dd426; t14b (route stage) with those of 37f6489 and t14bw (the
threshold-voltage ECO on t14b) with the ECO scripts of f33c9e8, unchanged
since; the scripts of 112ca02 rebuild t14b's repaired and routed block and
t14bw's ECO database byte for byte (run t14b2). The top's
figures were taken on the files of 112ca02: the whole signoff run of t14bw
with `--record` and the own checks on it. t11w (scripts of f33c9e8), t10e1
(80852e9) and g50 (a trial from the command line) are kept in the records;
e01 and t02 are the first pass's (scripts of da094f1, figures of 6307aac).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 amplitudes per cycle (goal >= 63.9) | 64.00 | bench +test=workload (signoff e03) |
| Input rate | about 107 bits per cycle (goal >= 106.5) | 106.67 | bench +test=workload (signoff e03) |
| Staging read to lane input register | within 3 cycles | exactly 3, asserted in every bench run; stages +694.7, +642.3, +498.4 ps at SS | RTL assertion, part-rebank on e03 (`doc/technology_change.rst`) |
| Withdrawn 256x64 macro | absent | absent from every netlist, view and GDS of both levels (15 files) | `make withdrawn-check-final` (e03, t14bw) |
| kdm_part sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | signoff e03 (`runs/excerpts/kdm_part_e03_signoff.txt`, `kdm_part_e03_release.txt`) |
| Setup at SS, 875 MHz, kdm_part | no violation | +3.3 ps | signoff e03 |
| Hold at SS and FF, kdm_part | no violation | +9.3 ps | signoff e03 |
| Static IR drop, kdm_part | at most 0.5% per rail | VDD 0.372%, VSS 0.396% | signoff e03 |
| Partition size | about 83,000 cells (166,000 locked ceiling) | 82,349 without buffers and ties, 88,121 synthesized | signoff e03 |
| Partition utilization | 54% routed | 54.4% of the core after the ECO (54% in p08's final report) | routed floorplan check of e03 |
| Partition routing, DRC, LVS | clean | clean; the router's own report keeps one M4 short inside a staging macro's obstruction, which signoff does not see | signoff e03 |
| Setup and hold, kdm_top | no violation | setup +23.8 ps at SS, hold +1.7 ps at FF (slack passes); t11w +8.3 ps and +3.0 ps | signoff of t14bw (`runs/excerpts/kdm_top_t14bw_record_run.txt`) |
| Slew and capacitance, kdm_top | none over | 1 pin over at each corner: 0.3395 ns at SS, 0.3336 ns at TT, 0.3313 ns at FF against 0.32 ns; no capacitance; t11w 77 pins at SS | signoff of t14bw |
| Port skew, kdm_top | at most 57 ps | 51.7 ps at SS, 52.0 ps at TT, 51.4 ps at FF; clock pin slew 69.6 ps at TT on 12 pins of one leaf (at most 60); t11w 75.8 ps on 2 pins | signoff of t14bw |
| Global route of the top | no overflow before detailed routing | 652 in the layer totals after 10 rounds (t14b's second global route); 0 after 34 rounds on t10's tree (g50), but with the clock wires detoured (setup -619 ps on that route) | `runs/top_frozen_outline.rst` |
| Static IR drop, kdm_top | at most 2.0% per rail | VDD 1.466%, VSS 1.514% | signoff of t14bw |
| IR sum of both levels | at most 2.5% per rail | VDD 1.838%, VSS 1.910% | `make ir-sum` on e03 and t14bw |
| Top size | about 13,000 cells planned (26,000 locked) | 17,340 at synthesis | signoff of t14bw |
| Die area | kdm_part at most 27,516 um2, kdm_top at most 251,585 um2 | 27,516 um2 and 251,585 um2 | p08, t10 |
| Partition views against flat timing | within about 10 ps | every port group within 1.1 ps at SS and FF | `make view-check` on t14bw with e03's views (`runs/excerpts/kdm_top_t14bw_own_checks.txt`) |
| Top views against flat timing | within about 10 ps per port group | every group within 5.4 ps at SS and 5.2 ps at FF | `make top-view-check` on t14bw (same excerpt) |
| Flat timing across both levels | no violation | passes in func and shift at SS and FF: setup +10.0 ps at SS, hold +1.7 ps at FF | `make flat-timing` on t14bw with e03 (same excerpt) |
| SLVT share | at most 28% of cells | kdm_top own 6.62%, both levels 1.26% | `make vt-share` (e03, t14bw) |
| Routed utilization and channels | partition 54%, channels at most 12 um | partition 54.43% (fails the check's 54%; design review I-12); top passes its 58 items | `make routed-floorplan-check` (e03, t14bw) |
| Two-cycle class-size writes | proved | proved by k-induction; fails on a mutated block | `make mcp-proof`, `make mcp-proof-negative` |
| Stuck-at fault coverage of kdm_part under full scan (own estimate) | reported | 99.43% fault coverage, 100.00% test coverage | `make fault-coverage` on e03 (`runs/fault_coverage.rst`) |

## RTL freeze

The RTL was frozen at commit ea42a0f. Since then one change has landed,
with its reason: commit 44099b4 draws the partitions' scan chain links in
kdm_top's RTL, so that the equivalence check compares every partition pin
(design review I-6). It changes no function in either mode; the bench
passes all its runs on it. The frozen outline is the partition's
83.808 x 328.32 um and the die's 709.344 x 354.672 um (derivation in
`doc/plan.rst`, section Frozen outline), and both levels are now built on it.

## What is closed and what is open

Closed:

- The specification, the bit-exact model and its checks of the review's
  arithmetic findings, the exhaustive check of the lane's reduced-width
  arithmetic.
- The RTL of both levels and its self-checking testbench (eleven runs).
  Coverage passes (100% of lines and branches in kdm_part, 99.7% and 99.0%
  in kdm_top). Mutants: kdm_top 30 of 30 and 20 of 20; kdm_part passes its
  bars with four survivors, each argued equivalent in `tb/README.rst`.
- kdm_part on the frozen outline: SIGNOFF PASS in its whole run and with
  the release bars (e03), with 990 spare cells. The ECO writes its routed
  block before extracting, which keeps the router's patch wires (design
  review I-7).
- Scan: the partition's 16 chains and the top's 17, the shift simulation of
  the partition's final netlist (`make scan-shift-part`, 16 chains, 9,041
  flops), a scan description for a test tool, and the partition's stuck-at
  coverage from our own fault simulator (99.43%, e03).
- The class-size writes' two-cycle paths in the top's SDC, proved on the
  configuration block (`make mcp-proof`, design review I-8).
- Timing views: both levels' Liberty tables are measured with the load on
  each output port, one corner a session, and the top's views agree with
  flat timing within 5.4 ps on every port group (t14bw). The withdrawn macro
  is in no netlist, view or GDS of either level.
- The top's static drop with the new grid (VDD 1.466%, VSS 1.514%, t14bw), and the sum with
  the partition's (VDD 1.838%, VSS 1.910%).
- The top's timing and port skew: in the whole signoff run of t14bw (the
  threshold-voltage ECO, `flow/kdm_top/eco_vt.tcl`, on the route stage
  t14b) slack passes (setup +23.8 ps at SS, hold +1.7 ps at FF) and the
  port registers lie within 57 ps of the mean arrival at every corner;
  flat timing across both levels passes in func and shift at SS and FF
  (`make flat-timing`).
- The top's whole signoff run on t14bw passes 27 checks, among them slack,
  equiv, rtl, lvs, drc, routing, gatesim, bench, coverage, mutants, ir and
  power (457.1 mW at TT), and the own checks on t14bw pass: flat timing,
  scan shift of the 17 chains (75,848 flops), SLVT share (6.62%), withdrawn
  macro (15 files), IR sum, and both view checks.

Open (`signoff/pending`, and `runs/`):

- kdm_top is not signed off. Its whole signoff run on t14bw (`signoff run
  signoff/kdm_top.toml --record`, which wrote the top's rows of
  `runs/signoff.csv`; `runs/excerpts/kdm_top_t14bw_record_run.txt`) leaves
  two checks open. Electrical: one pin over the 0.32 ns slew limit,
  u_selector.class_size[1][110] SI at 0.3395 ns at SS, a scan link driven
  by a BUFx16f over some 160 um of the strip; none over capacitance.
  Clocks: 12 register clock pins at 69.6 ps at TT (60 allowed), all on
  clkbuf_leaf_181, a leaf of 27 registers. Attempts, each recorded in
  `runs/top_frozen_outline.rst`: an ECO that routed the whole top again
  (t10e1: 460 slews), ECO rounds that rerouted only the changed nets (t11f,
  t11g: up to 252 slews), the threshold-voltage ECO (t11w: 162 to 77), a
  reroute of three long nets with every other wire held (did not
  converge), the repair on the first global route to 50%/30% margins
  (t14b: one slew pin), splitting the slowest clock leaves after the
  repair (t14c: clocks pass, FF hold -21.6 ps) and before it with wires
  bounded to 100 um (t14g: no slew pin, port skew 73.6 ps and FF hold
  -31.0 ps after the ECO), and two tree settings (t15a, t15b) judged on
  the first global route. What limits them is the clock tree's level-4
  branch nets in the strip, each 110 um or more long, whose routes move
  with the strip's congestion; a tree with more levels along the strip is
  the next step and has not been built.
- The global route of the top ends with an overflow of 652 in the layer
  totals after ten rounds (t14b); with 50 rounds it reaches none (g50) but
  detours the clock wires (setup -619 ps on that route), so the
  requirement of no overflow before detailed routing is not met on the
  final top (design review I-1).
- The partition's routed utilization is 54.43% against the 54% that the
  routed floorplan check holds it to (e03); the check fails (design review
  I-12). The 9,021 hold buffers (670 um2, 2.48% of the core) come from the
  10 ps hold margin that flat timing needs; a tree stage at 5 ps (h5) would
  bring the partition to about 53.8% but leave +3.5 ps of hold, less than
  flat timing loses, so the margin stays and the target is missed by 0.43%.
- The detailed router's report of e03 keeps one M4 short inside staging
  macro g_pair[0].u_left's obstruction, which signoff does not see (design
  review I-9).
- The top's size against its planned 13,000 cells: 17,340 at synthesis,
  within the locked 26,000.

## Using it

The tools are those of the machine: `signoff` (the project's sign-off
command, a required tool: only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts, Yosys, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, Python 3
with pytest and numpy.

| Command | What it does |
|---|---|
| `make test` | the CI set: model, own scripts, lane arithmetic, bench with coverage and mutants at both levels, partition through placement and stitching, the top placed on the placed partition's views, withdrawn-macro and floorplan checks, `signoff --early` at both levels |
| `make signoff` | both levels from the checkout to GDS, the views, `signoff run` on both levels and every own check; the last line counts the failed steps |
| `make views` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF and Liberty at SS, TT and FF of the partition, netlists, SPEF, SDC of both modes, the pin order) |
| `make part-gds`, `make top-gds` | one level to GDS |
| `make own-negative` | every own check against its bad inputs |
| `make view-check` | the partition's Liberty views against flat timing of the routed top, per port group at SS and FF |
| `make top-view-check` | the top's Liberty views against flat timing of the top with its eight partitions, port by port at SS and FF |
| `make mcp-proof` | proves the top SDC's two-cycle class-size paths on the configuration block (SymbiYosys) |
| `make fault-coverage` | the partition's stuck-at coverage under full scan from our own fault simulator (`tools/faultsim`) |
| `make scan-description` | each level's scan chains by instance, for a test tool, into `build/handoff/` |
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
| `scripts/` | the project's own checks and analysis scripts |
| `tools/` | the project's own fault simulator |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | plan (the specification), interface, design review, integration notes, notes on the own checks |
| `runs/` | run table, run records and `signoff.csv` |
