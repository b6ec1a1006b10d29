# Kahawai-DM

Kahawai-DM is the transmit distribution matcher of our 800G coherent DSP. It
turns every 160 input bits from the FEC encoder into one block of 96 two-bit
PAM8 amplitudes of a fixed composition, chosen from 64 compositions by the
block's leading 16 bits, and decodes 64 blocks side by side, so that it emits
64 amplitudes per core_clk cycle at 875 MHz. It is built on ASAP7 as a top
level (kdm_top) with eight copies of one hardened partition (kdm_part), on
the memory release that withdraws the 256x64 SRAM macro.

![kdm_top after routing, run t19](doc/img/kdm_top_route.png)

kdm_top after routing, its routed fix and its threshold-voltage ECO (t19, M3
to M7 and cell outlines drawn): eight routed partitions in one row over the
strip of top logic, on the frozen outline; its partitions are e03, of the
frozen RTL. The routed partition of the current RTL (p10, after its ECO)
is in `doc/img/kdm_part_route.png`; both pictures are drawn from the GDS
by `flow/scripts/gds_picture.py` (p10's at a width of 600 pixels).

**Status: the partition is signed off on the current RTL; the top is not;
not released.** The staging controller now performs a table write still
pending at the partition's reset, so that a write cut by both resets is
performed in all eight partitions or in none (design review I-15, bench
run table_cut). The partition of the current RTL, p10, was laid out from
the committed flow (HB hold cells, `KDM_PART_HOLD_CELLS=1`; views with the
320 ps input slew limit, design review I-13), routed to no violation, and
mended by its ECO's two rounds, each of which routes every net again. Its
whole signoff run with `--record` says SIGNOFF PASS, 28 checks (setup
+0.3 ps at SS, hold +8.6 ps at FF), and its port registers read 22.1,
14.1 and 12.2 ps from their mean at SS, TT and FF, within the plan's
30 ps. Its routed utilization is 54.01% against the 54% of the
requirements, about 4 um2 over, so the routed floorplan check fails
(design review I-12). The top on p10's views (t27) read a port skew of
87.0 ps on its first global route, where the tree's west trunk detoured
round the strip's congested centre. The top's flow now routes the clock
nets, globally and in detail, before any other net (t29, on t27's
placement and tree): 31.2 ps on the first global route, and 23.9 ps on
the clock's own extracted route. t29 was in detailed routing (54
violations after 15 iterations, 6 h 5 min) at the time of this commit, with its ECO
and signoff still to come; the top of record is still t19, a layout of the frozen RTL on the frozen
partition e03, whose work areas were lost with the machine between
sessions. The plan holds the port registers of both levels within 30 ps
of their mean, tighter than the sign-off command's 57 ps; the last tops
(t19, t26) read 50 to 54 ps, and the row `own:port-skew-kdm_top` in
`signoff/pending` lists that miss (design review I-16).

## Targets and measured results

Figures come from the runs named, recorded in `runs/`. Rows named e03,
t19, p09 or an earlier run are of the frozen RTL; p10 is of the current
RTL, built with the scripts of commit 3011b6d (round 1 of its ECO with
the same commands before they were split into two stages at 47892cd);
its figures were taken at commit 992cace. p08 and e03 were
built with the scripts of commit 479e38d (views written again at 330e8db).
The top's t11 (placement of t10, tree) was built with the scripts of
b5dd426 and t14b (route stage) with those of 37f6489; the scripts of
112ca02 rebuild t14b's repaired and routed block byte for byte (run t14b2).
t19 (the routed fix and the threshold-voltage ECO on t14b) was built with
the ECO scripts of 4a5db9c; the routed fix has changed since (commits
f981072 and d82d9c9: a 4 ps clock margin, partition pins held to 320 ps).
The top's figures were taken on the files of 4a5db9c with `TOP_RUN=t19`: the
whole signoff run of t19 with `--record` and the own checks on it
(`runs/excerpts/kdm_top_t19_own_checks.txt`). p09 (the partition with
hold cells) was built with the scripts of 4a5db9c and is not the partition
of record. t14bw, t11w, t10e1 and g50 are kept in the records; e01 and t02
are the first pass's (scripts of da094f1, figures of 6307aac).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 amplitudes per cycle (goal >= 63.9) | 64.00 | bench +test=workload (signoff e03) |
| Input rate | about 107 bits per cycle (goal >= 106.5) | 106.67 | bench +test=workload (signoff e03) |
| Staging read to lane input register | within 3 cycles | exactly 3, asserted in every bench run; stages +694.7, +642.3, +498.4 ps at SS | RTL assertion, part-rebank on e03 (`doc/technology_change.rst`) |
| Withdrawn 256x64 macro | absent | absent from every netlist, view and GDS of both levels (15 files) | `make withdrawn-check-final` (e03, t19) |
| kdm_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with `--record` (e03, frozen RTL: also with `--release`) | signoff of p10 (`runs/excerpts/kdm_part_p10_record_run.txt`) |
| kdm_top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with `--record` | signoff of t19 (`runs/excerpts/kdm_top_t19_record_run.txt`) |
| Setup at SS, 875 MHz, kdm_part | no violation | +0.3 ps | signoff of p10 |
| Hold at SS and FF, kdm_part | no violation | +8.6 ps | signoff of p10 |
| Static IR drop, kdm_part | at most 0.5% per rail | 0.397% (2.78 mV) on the worse rail | signoff of p10 |
| Partition size | about 83,000 cells (166,000 locked ceiling) | 82,661 without buffers and ties, 88,428 synthesized | signoff of p10 |
| Partition utilization | 54% routed | not met: 54.01% of the core after the ECO (about 4 um2 over) | routed floorplan check of p10 (`runs/excerpts/kdm_part_p10_own_checks.txt`) |
| Partition routing, DRC, LVS | clean | clean; the router's own count after the ECO's last route is 0 | signoff of p10 |
| Setup and hold, kdm_top | no violation | setup +12.9 ps at SS, hold +1.8 ps at FF; t14bw +23.8 ps and +1.7 ps | signoff of t19 (`runs/excerpts/kdm_top_t19_record_run.txt`) |
| Slew and capacitance, kdm_top | none over | none over at the top's own cells at SS, TT and FF (worst 0.3042 ns at SS against 0.32 ns); no capacitance; t14bw 1 pin (0.3395 ns). At the partitions' input pins, which the views did not limit, 903 of 1,920 are over 320 ps at SS (design review I-13) | signoff of t19; `scripts/partition_pin_slew.tcl` |
| Port skew, kdm_part | within 30 ps of the port registers' mean at each corner (plan; sign-off command 57 ps) | 22.1 ps at SS, 14.1 ps at TT, 12.2 ps at FF (442 registers) | `make port-skew` on p10 (`runs/excerpts/kdm_part_p10_own_checks.txt`) |
| Port skew, kdm_top | within 30 ps of the port registers' mean at each corner (plan; sign-off command 57 ps) | not met: 50.4 ps at SS, 49.0 ps at TT, 50.7 ps at FF (t19); 54.0 ps on t26's repaired route; no top of the current RTL yet (pending row `own:port-skew-kdm_top`). Clock pin slew 59.99 ps at TT (at most 60) | signoff of t19; route stage of t26 |
| Global route of the top | no overflow before detailed routing | 652 in the layer totals after 10 rounds (t14b's second global route); 0 after 34 rounds on t10's tree (g50), but with the clock wires detoured (setup -619 ps on that route) | `runs/top_frozen_outline.rst` |
| Static IR drop, kdm_top | at most 2.0% per rail | VDD 1.466%, VSS 1.514% | signoff of t19 |
| IR sum of both levels | at most 2.5% per rail | VDD 1.838%, VSS 1.910% | `make ir-sum` on e03 and t19 |
| Top size | about 13,000 cells planned (26,000 locked) | 17,340 at synthesis | signoff of t19 |
| Die area | kdm_part at most 27,516 um2, kdm_top at most 251,585 um2 | 27,516 um2 and 251,585 um2 | p08, t10 |
| Partition views against flat timing | within about 10 ps | every port group within 1.4 ps at SS and 1.1 ps at FF | `make view-check` on t19 with e03's views (`runs/excerpts/kdm_top_t19_own_checks.txt`) |
| Top views against flat timing | within about 10 ps per port group | every group within 5.4 ps at SS and 5.0 ps at FF | `make top-view-check` on t19 (same excerpt) |
| Flat timing across both levels | no violation | passes in func and shift at SS and FF: setup +10.0 ps at SS, hold +1.8 ps at FF | `make flat-timing` on t19 with e03 (same excerpt) |
| SLVT share | at most 28% of cells | kdm_top own 6.62%, both levels 1.26% | `make vt-share` (e03, t19) |
| Routed utilization and channels | partition 54%, channels at most 12 um | partition 54.01% (p10, fails the check's 54%; design review I-12; e03 54.43%, p09 53.7%); top passes its 58 items (t19) | `make routed-floorplan-check` (p10's half; t19) |
| Two-cycle class-size writes | proved | proved by k-induction; fails on a mutated block | `make mcp-proof`, `make mcp-proof-negative` |
| Stuck-at fault coverage of kdm_part under full scan (own estimate) | reported | 99.37% fault coverage, 100.00% test coverage (one fault aborted; e03 99.43%) | `make fault-coverage` on p10 (`runs/fault_coverage.rst`) |

## RTL freeze

The RTL was frozen at commit ea42a0f. Since then two changes have landed,
with their reasons. Commit 44099b4 draws the partitions' scan chain links in
kdm_top's RTL, so that the equivalence check compares every partition pin
(design review I-6); it changes no function in either mode. The staging
controller now performs a table write still pending at the partition's
reset in the reset's first cycle, because a write cut by both resets was
otherwise written in some partitions and not in others (design review I-15,
bench run table_cut, which fails on the frozen controller). The bench
passes all its twelve runs on the RTL of this change. The frozen outline is the partition's
83.808 x 328.32 um and the die's 709.344 x 354.672 um (derivation in
`doc/plan.rst`, section Frozen outline), and both levels are now built on it.

## What is closed and what is open

Closed:

- The specification, the bit-exact model and its checks of the review's
  arithmetic findings, the exhaustive check of the lane's reduced-width
  arithmetic.
- The RTL of both levels and its self-checking testbench (twelve runs).
  Coverage passes (100% of lines and branches in kdm_part, 99.7% and 99.0%
  in kdm_top). Mutants: kdm_top 30 of 30 and 20 of 20; kdm_part passes its
  bars with four survivors, each argued equivalent in `tb/README.rst`.
  `make bench` on the current RTL passes at both levels (mutants 28 of
  30 and 18 of 20 in kdm_part with the same four survivors, 30 of 30 and
  20 of 20 in kdm_top).
- kdm_part of the frozen RTL on the frozen outline: SIGNOFF PASS in its
  whole run and with the release bars (e03), with 990 spare cells. The ECO writes its routed
  block before extracting, which keeps the router's patch wires (design
  review I-7).
- kdm_part of the current RTL (p10): SIGNOFF PASS in its whole run with
  `--record`, which wrote the partition's rows of `runs/signoff.csv`
  (setup +0.3 ps at SS, hold +8.6 ps at FF, 55.46 mW at TT), and port
  skew within the plan's 30 ps at SS, TT and FF. Its routed utilization
  is open (below).
- Scan: the partition's 16 chains and the top's 17, the shift simulation of
  the partition's final netlist (`make scan-shift-part`, 16 chains, 9,041
  flops), a scan description for a test tool, and the partition's stuck-at
  coverage from our own fault simulator (99.37% on p10, 99.43% on e03).
- The class-size writes' two-cycle paths in the top's SDC, proved on the
  configuration block (`make mcp-proof`, design review I-8).
- Timing views: both levels' Liberty tables are measured with the load on
  each output port, one corner a session, and the top's views agree with
  flat timing within 5.4 ps on every port group (t19). The withdrawn macro
  is in no netlist, view or GDS of either level.
- The top's static drop with the new grid (VDD 1.466%, VSS 1.514%, t19),
  and the sum with the partition's (VDD 1.838%, VSS 1.910%).
- kdm_top of the frozen RTL signed off: the whole signoff run of t19 with `--record` (which
  wrote the top's rows of `runs/signoff.csv`) says SIGNOFF PASS, 29 checks,
  among them slack (setup +12.9 ps at SS, hold +1.8 ps at FF), electrical
  (no slew or capacitance over at the top's own cells; the partitions'
  input pins are open, below), clocks (port skew within 57 ps at every
  corner, no clock pin over 60 ps at TT), equiv, rtl, lvs, drc, routing,
  gatesim, bench, coverage, mutants, ir and power (457.1 mW at TT). The own
  checks on t19 pass: flat timing in func and shift at SS and FF, scan
  shift of the 17 chains (75,848 flops), SLVT share (6.62%), withdrawn
  macro (15 files), IR sum, both view checks and the top's 58 floorplan
  items. The last two open items of t14bw (one slew pin, 12 clock pins of
  one leaf) were mended by the routed fix on the routed block (`runs/top_frozen_outline.rst`,
  section Routed fix of the last slew misses); its first three forms (t16
  to t18), which routed only the changed nets, did not route clean.

Open (`runs/`, `doc/design_review.rst`):

- The top is not signed off on the current RTL (design review I-15). The
  partition p10 is (SIGNOFF PASS, above). The top on its views, t27, read
  a port skew of 87.0 ps on its first global route: the tree's two trunk
  nets west of the root took 136 and 118 um of guides through M4 to M7
  round the strip's congested centre, where the east trunk's took 53 um,
  so the west half of the port registers arrived up to 87 ps after their
  mean. Its detailed route (58 violations after 14 iterations) ended with
  its session. The flow now routes the 269 clock nets globally and in
  detail before any other net (`flow/kdm_top/clock_route.tcl`), and the
  global route of the other nets keeps their wires. t29, that flow on
  t27's placement and tree, reads 31.2 ps on its first global route and
  23.9 ps on the clock's own extracted route, signal nets absent
  (`runs/top_frozen_outline.rst`, section The clock routed first through
  the flow). Its detailed route started from 44,437 violations and stood
  at 54 after 15 iterations (6 h 5 min on 8 threads; t27: 58 after 14
  in 4 h 50 min) at the time of this commit. Its ECO, the
  top's signoff, own checks, records, views and hand-off of both levels
  are still to come.
- Port-register skew against the plan's 30 ps (design review I-16): the
  partition p10 is within it (22.1, 14.1 and 12.2 ps at SS, TT and FF);
  no top has met it (t19 50.4 to 50.7 ps, t26 54.0 ps), and no routed top
  of the current RTL has been measured (t29: 31.2 ps on its first global
  route, 23.9 ps on the clock's own extracted route). Listed as pending
  (`own:port-skew-kdm_top`).
- The top's detailed route in the strip's centre (design review I-14):
  with the incremental route t24 and t26 converged slowly next to the
  south-edge pins (91 violations after 22 iterations, 64 after 10), and
  both were lost unfinished with their work areas. On p10's views the
  repair adds some 1,800 buffers, and the detailed route starts from
  44,000 to 47,000 violations: t27 took 4 h 50 min to reach 58 after 14
  iterations on 8 threads, and t29 stood at 54 after 15 iterations
  and 6 h 5 min.
- The partition p10 fills 54.01% of its core after routing against the
  54% that the routed floorplan check holds it to, about 4 um2 over; the
  check fails (design review I-12). Its hold buffers are HB4xp67
  (`KDM_PART_HOLD_CELLS=1`), 5,758 from the tree stage and 200 from the
  ECO; p09, the same flow on the frozen RTL, read 53.7%. Taking the 4 um2
  out needs another ECO round over the whole partition and the top built
  again on its views. e03, the partition of the frozen RTL, read 54.43%.
- The partitions' views set no slew limit on their inputs, so nothing
  bounds the slew at a partition pin: on t19 at SS, 903 of the 1,920
  data input pins of the eight partitions are over the 320 ps to which the
  standard cell behind each pin is characterized (720 of 1,464 record
  pins, worst 1,132 ps; `scripts/partition_pin_slew.tcl`,
  `runs/excerpts/kdm_top_t19_partition_pin_slews.txt`; design review
  I-13). The views time those pins over slews up to 2,560 ps, and signoff
  passes, but the cells inside run outside their characterization. The
  views now carry max_transition 320 ps on every data input
  (`flow/scripts/views.tcl`); no top has been signed off on such views
  yet (trial t21 started on p09's).
- The clock pin slew of the top reads 59.99 ps at TT against 60 on
  u_selector.class_size[0][317] (clkbuf_leaf_158), 0.01 ps inside the
  limit. The routed fix looks for pins within 1 ps of the limit on the
  route stage's own extraction, where that leaf read less; after every
  signal net was routed again its neighbours' coupling moved it up. It
  passes, with no margin.
- The global route of the top ends with an overflow of 652 in the layer
  totals after ten rounds (t14b); with 50 rounds it reaches none (g50) but
  detours the clock wires (setup -619 ps on that route), so the
  requirement of no overflow before detailed routing is not met; the
  detailed router takes the overflow up (0 violations) (design review I-1).
- `make signoff` from a clean checkout has not been run end to end on this
  state. t14b2 rebuilt the top's route stage byte for byte from t14b's
  placement, but that placement (build/kdm_top, placed before commit
  c795f76 added the class-size multicycle paths to the top's SDC) is not
  what the committed flow places now: a clean checkout's top is equal by
  md5 through pin placement and differs from global placement on. So t19
  is not rebuilt from a clean checkout. A clean checkout of commit 71153d0
  (`KDM_PART_HOLD_CELLS=1`) rebuilt p09 exactly (ECO'd DEF equal byte for
  byte) and its own top (r1) routed to no violation but read setup
  -144.2 ps and 10 slews before its ECO, like t20 on the same views; it
  was stopped there, since its flow predates the views' input slew
  limit.
  Release 1.0 has not been made.
- The routed fix now takes clock leaves within 4 ps of the 60 ps limit
  (`flow/kdm_top/eco_fix_find.tcl`); t19 was built with 1 ps.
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
| `make port-skew` | the port registers of each level against 30 ps from their mean clock arrival at SS, TT and FF (`scripts/port_skew_check.tcl`) |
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
