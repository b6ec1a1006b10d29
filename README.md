# Kahawai-DM

Kahawai-DM is the transmit distribution matcher of our 800G coherent DSP. It
turns every 160 input bits from the FEC encoder into one block of 96 two-bit
PAM8 amplitudes of a fixed composition, chosen from 64 compositions by the
block's leading 16 bits, and decodes 64 blocks side by side, so that it emits
64 amplitudes per core_clk cycle at 875 MHz. It is built on ASAP7 as a top
level (kdm_top) with eight copies of one hardened partition (kdm_part), on
the memory release that withdraws the 256x64 SRAM macro.

![kdm_top after routing, run t11r](doc/img/kdm_top_route.png)

kdm_top after routing (t11r, M3 to M7 and cell outlines drawn; t11w has the
same wires and cells, 131 of them of another threshold-voltage flavour): eight
routed partitions in one row over the strip of top logic, on the frozen
outline. The routed partition (e03) is in `doc/img/kdm_part_route.png`;
both pictures are drawn from the GDS by `flow/scripts/gds_picture.py`.

**Status: kdm_part signed off; kdm_top not signed off.** The partition on
the frozen outline (p08 with ECO e03) passes its whole `signoff` run and the
release bars (SIGNOFF PASS, 29 checks): setup +3.3 ps at SS, hold +9.3 ps at
FF, clean routing, DRC and LVS. The top is not signed off, but only two
checks remain open. Its route stage repairs the block on its first global
route and routes it again with the same ten congestion rounds (t11r), and
a threshold-voltage ECO then swaps cells for their twins of another flavour,
which have the same outline and pins, so that no wire moves (t11w). In the
whole signoff run of t11w, slack passes (setup +8.3 ps at SS, hold +3.0 ps
at FF) and the port skew is within its 57 ps at every corner (48.7, 48.7
and 52.1 ps at SS, TT and FF); open are 77 slews over the limit at SS (162
on t11r) and the clock pin slew of 75.8 ps at TT on 2 pins (60 allowed).
Those are long nets in the strip, which stays one or two tracks over
capacity after the global route: their drivers are already of the fastest
flavour, and rerouting them with the other wires held has not yet found
room (`runs/top_frozen_outline.rst`). The top's figures below are t11w's
unless a row names another run.

Since t11w the top's route stage has changed (commit 37f6489 and after):
the repair on the first global route works to 50%/30% slew and capacitance
margins, and clock leaves whose slowest pin reads over 55 ps on the
estimate are split in two. In partial signoff runs (slack, clocks,
electrical) of these trials, t14bw (margins only) passes slack and keeps one
slew pin (t11w 77) but 12 clock pins over 60 ps on one leaf; t14cw (leaves
split after the repair) passes clocks, keeps two slew pins and misses hold
by 21.6 ps at FF on scan links. A whole signoff run of t14bw passed 27
checks (slack, drc, lvs, equiv, routing, ir and power among them) with those
two open; its record check failed, since its cell area (3,503.9 um2, the
wider margins' buffers) differs from t11w's recorded 3,260.7 um2. The
split had hung a leaf's twin on a port-skew delay buffer; t14g, with that
fixed and wires bounded to 100 um, is the flow's route stage now: its
second global route is the best of the trials (overflow 486, setup +24.7
ps and 3 data pins over 256 ps on the estimate), and its detailed route had
not ended. So `make signoff` from a clean checkout builds t14g's top, not
t11w, and its figures are not yet known.

## Targets and measured results

Figures come from the runs named, recorded in `runs/`. p08 and e03 were
built with the scripts of commit 479e38d (views written again at 330e8db).
The top's t11 (placement of t10, tree) and t11r (route stage) were built
with the scripts of b5dd426, and t11w (the threshold-voltage ECO on t11r)
with those of f33c9e8, which rebuild t11r and t11w. The top's figures were
taken at f33c9e8 (whole signoff run of t11w and the own checks on it).
t10e1 (scripts of 80852e9) and g50 (a trial from the command line) are
kept in the records; e01 and t02 are the first pass's (scripts of da094f1,
figures of 6307aac).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 amplitudes per cycle (goal >= 63.9) | 64.00 | bench +test=workload (signoff e03) |
| Input rate | about 107 bits per cycle (goal >= 106.5) | 106.67 | bench +test=workload (signoff e03) |
| Staging read to lane input register | within 3 cycles | exactly 3, asserted in every bench run; stages +694.7, +642.3, +498.4 ps at SS | RTL assertion, part-rebank on e03 (`doc/technology_change.rst`) |
| Withdrawn 256x64 macro | absent | absent from every netlist, view and GDS of both levels (15 files) | `make withdrawn-check-final` (e03, t11w) |
| kdm_part sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | signoff e03 (`runs/excerpts/kdm_part_e03_signoff.txt`, `kdm_part_e03_release.txt`) |
| Setup at SS, 875 MHz, kdm_part | no violation | +3.3 ps | signoff e03 |
| Hold at SS and FF, kdm_part | no violation | +9.3 ps | signoff e03 |
| Static IR drop, kdm_part | at most 0.5% per rail | VDD 0.372%, VSS 0.396% | signoff e03 |
| Partition size | about 83,000 cells (166,000 locked ceiling) | 82,349 without buffers and ties, 88,121 synthesized | signoff e03 |
| Partition utilization | 54% routed | 54.4% of the core after the ECO (54% in p08's final report) | routed floorplan check of e03 |
| Partition routing, DRC, LVS | clean | clean; the router's own report keeps one M4 short inside a staging macro's obstruction, which signoff does not see | signoff e03 |
| Setup and hold, kdm_top | no violation | setup +8.3 ps at SS, hold +3.0 ps at FF (slack passes); t11r -64.2 ps and -7.7 ps | signoff of t11w (`runs/excerpts/kdm_top_t11w_whole_run.txt`) |
| Slew and capacitance, kdm_top | none over | 77 slews at SS, 50 at TT, 53 at FF (worst 0.446 ns against 0.32 ns), no capacitance; t11r 162 | signoff of t11w |
| Port skew, kdm_top | at most 57 ps | 48.7 ps at SS, 48.7 ps at TT, 52.1 ps at FF; clock pin slew 75.8 ps at TT on 2 pins (at most 60); t11r 88.9 ps and 77.5 ps | signoff of t11w |
| Global route of the top | no overflow before detailed routing | 568 in the layer totals after 10 rounds (t11r); 0 after 34 rounds on t10's tree (g50), but with the clock wires detoured (setup -619 ps on that route) | `runs/top_frozen_outline.rst` |
| Static IR drop, kdm_top | at most 2.0% per rail | VDD 1.47%, VSS 1.51% | signoff of t11w |
| IR sum of both levels | at most 2.5% per rail | VDD 1.838%, VSS 1.910% | `make ir-sum` on e03 and t11w |
| Top size | about 13,000 cells planned (26,000 locked) | 17,340 at synthesis | signoff of t11w |
| Die area | kdm_part at most 27,516 um2, kdm_top at most 251,585 um2 | 27,516 um2 and 251,585 um2 | p08, t10 |
| Partition views against flat timing | within about 10 ps | every port group within 1.4 ps at SS and 0.8 ps at FF | `make view-check` on t11w with e03's views (`runs/excerpts/kdm_top_t11w_view_checks.txt`) |
| Top views against flat timing | within about 10 ps per port group | every group within 5.3 ps at SS and 5.0 ps at FF | `make top-view-check` on t11w (same excerpt; `runs/view_accuracy.rst`) |
| Flat timing across both levels | no violation | passes in func and shift at SS and FF: setup +8.3 ps at SS, hold +2.9 ps at FF | `make flat-timing` on t11w with e03 (`runs/excerpts/kdm_top_t11w_flat_summary.txt`) |
| SLVT share | at most 28% of cells | kdm_top own 6.49%, both levels 1.25% | `make vt-share` (e03, t11w) |
| Routed utilization and channels | partition 54%, channels at most 12 um | partition 54.4% (fails the check's 54%); top passes its 58 items | `make routed-floorplan-check` (e03, t11w) |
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
  flat timing within 5.3 ps on every port group (t11w). The withdrawn macro is in no netlist,
  view or GDS of either level.
- The top's static drop with the new grid (VDD 1.466%, VSS 1.514%, t11w),
  and the sum with the partition's (VDD 1.838%, VSS 1.910%).
- The top's timing and port skew: in the whole signoff run of t11w (the
  threshold-voltage ECO on t11r, `flow/kdm_top/eco_vt.tcl`) slack passes
  (setup +8.3 ps at SS, hold +3.0 ps at FF) and the port registers lie
  within 57 ps of the mean arrival at every corner; flat timing across both
  levels passes in func and shift at SS and FF (`make flat-timing`).
- The top's whole signoff run on t11w passes 27 checks, among them slack,
  equiv, rtl, lvs, drc, routing, gatesim, bench, coverage, mutants, ir and
  power (456.9 mW at TT), and the own checks on t11w pass: flat timing,
  scan shift of the 17 chains (75,848 flops), scan description, SLVT share
  (6.49%), withdrawn macro (15 files), IR sum, and both view checks.

Open (`signoff/pending`, and `runs/`):

- kdm_top is not signed off. Its whole signoff run on t11w (`signoff run
  signoff/kdm_top.toml --record`, which wrote the top's rows of
  `runs/signoff.csv`; `runs/excerpts/kdm_top_t11w_whole_run.txt`) leaves
  two checks open. Electrical: 77 pins over the 0.32 ns slew limit at SS
  (worst 0.446 ns on a scan link; 50 at TT, 53 at FF), none over
  capacitance. Clocks: 2 register clock pins at 75.8 ps at TT (60
  allowed), at the far end of one long leaf net. All are on long nets in
  the strip, which stays one or two tracks over capacity after the global
  route, and their drivers are already of the fastest flavour. Attempts,
  each recorded in `runs/top_frozen_outline.rst`: an ECO that routed the
  whole top again (t10e1: 460 slews), ECO rounds that rerouted only the
  changed nets (t11f, t11g: the rerouted nets detoured, up to 252 slews),
  the threshold-voltage ECO (t11w: 162 to 77), and a reroute of three of
  the long nets with every other wire held (did not converge: 60
  violations after five iterations; with the 4,114 short nets near them
  routed again too, about 120 and oscillating). The cause of most slews
  was the route stage's repair margin: their nets had read under the limit
  on the global route's estimate and up to 1.45 times more once routed.
  Route stages repaired to a 50% slew margin (t14b to t14f) leave one or
  two slew pins after the threshold-voltage ECO, and splitting the slowest
  clock leaves passes the clock check (t14cw), but none of them has yet
  passed slack, clocks and electrical together (partial runs in
  `runs/excerpts/kdm_top_t14*_partial.txt`); t14g is next.
- The global route of the top ends with an overflow of about 570 in the
  layer totals after ten rounds; with 50 rounds it reaches none (g50) but
  detours the clock wires (setup -619 ps on that route), so the
  requirement of no overflow before detailed routing is not met on the
  final top (design review I-1).
- The partition's routed utilization is 54.4% against the 54% that the
  routed floorplan check holds it to (e03, with the ECO's hold buffers and
  the spare cells); the check fails.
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
