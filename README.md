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
strip of top logic, on the frozen outline. t19 and its partitions (e03) are
of the frozen RTL. The routed partition of the current RTL (p11, after its
ECO) is in `doc/img/kdm_part_route.png`. Both pictures are drawn from the
GDS by `flow/scripts/gds_picture.py` (p11's at a width of 600 pixels).

**Status: the partition of the current RTL (p11) is signed off, within 54%; the top of the current RTL is not laid out to the end, and the last signed-off top (t19) is of the frozen RTL; not released.**

The current RTL differs from the frozen RTL in the staging controller: a
table write still pending at the partition's reset is performed in the
reset's first cycle, so that a write cut by both resets is performed in
all eight partitions or in none (design review I-15, bench run table_cut).
The layouts of record hold that change only at the partition:

- Partition, current RTL: p11 (scripts of commit 6a2fa3b), routed to no
  violation and through two ECO rounds that also recover area; it fills
  53.818% of its core after routing, within the 54% of the requirements.
  Its whole signoff run with `--record` says SIGNOFF PASS, 28 checks
  (setup +9.0 ps at SS, hold +8.1 ps at FF), and its own checks pass:
  routed floorplan (39 items), port skew 22.2, 14.6 and 12.2 ps at SS,
  TT and FF against the plan's 30 ps, scan shift of its 16 chains, and
  the stuck-at estimate (99.37%).
- Top, current RTL: no top of the current RTL has finished its layout.
  t30 (committed flow on p11's views, 10 threads: clock nets routed
  first, detailed route in chunks that each write their block) had
  finished its global route (overflow 342) and its repair, and was in
  the first chunk of its detailed route at this commit, with no ECO,
  signoff run or own checks. Its port skew read 57.0 ps on the first
  global route.
- Last finished and signed-off top: t19, of the frozen RTL, on the frozen
  partition e03 (e03 built with the scripts of commit 479e38d, views
  written again at 330e8db; t19's ECO with the scripts of 4a5db9c). Both
  hold the table-write fault of design review I-15, so the top's GDS,
  views and netlists of record are not of the current RTL. Their work
  areas are not in `build/`; `make views` rebuilds both levels from the
  current files.
- The top's port registers are held by the plan to 30 ps of their mean
  clock arrival, tighter than the sign-off command's 57 ps. t19 reads 50
  to 51 ps, and no routed top of the current RTL is measured; the row
  `own:port-skew-kdm_top` of `signoff/pending` lists the miss (design
  review I-16).

## Targets and measured results

Figures come from the runs named, recorded in `runs/`. p11 is of the
current RTL, built with the scripts of commit 6a2fa3b; its figures were
taken on the flow files of that commit (signoff run and own checks). e03, t19 and the runs before them are of the
frozen RTL: e03 was built with the scripts of commit 479e38d (views written
again at 330e8db), t19 (the routed fix and the threshold-voltage ECO on
t14b) with the ECO scripts of 4a5db9c, and t19's figures were taken on the
files of 4a5db9c with `TOP_RUN=t19` (`runs/excerpts/kdm_top_t19_own_checks.txt`).
The rows for the top are t19's until a top of the current RTL is signed
off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 amplitudes per cycle (goal >= 63.9) | 64.00 | bench +test=workload (signoff of p11) |
| Input rate | about 107 bits per cycle (goal >= 106.5) | 106.67 | bench +test=workload (signoff of p11) |
| Staging read to lane input register | within 3 cycles | exactly 3, asserted in every bench run; stages +694.7, +642.3, +498.4 ps at SS | RTL assertion, part-rebank on e03 (`doc/technology_change.rst`) |
| Withdrawn 256x64 macro | absent | absent from every netlist, view and GDS of both levels (15 files) | `make withdrawn-check-final` (e03, t19) |
| kdm_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with `--record` (e03, frozen RTL: also with `--release`) | signoff of p11 (`runs/excerpts/kdm_part_p11_record_run.txt`) |
| kdm_top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with `--record` | signoff of t19 (`runs/excerpts/kdm_top_t19_record_run.txt`) |
| Setup at SS, 875 MHz, kdm_part | no violation | +9.0 ps | signoff of p11 |
| Hold at SS and FF, kdm_part | no violation | +8.1 ps (FF) | signoff of p11 |
| Static IR drop, kdm_part | at most 0.5% per rail | 0.397% (2.78 mV) on the worse rail | signoff of p11 |
| Partition size | about 83,000 cells (166,000 locked ceiling) | 82,661 without buffers and ties, 88,428 synthesized | signoff of p11 |
| Partition utilization | 54% routed | 53.8% of the core after the ECO (53.818% by the ECO's own count) | routed floorplan check of p11 (`runs/excerpts/kdm_part_p11_own_checks.txt`) |
| Partition routing, DRC, LVS | clean | clean; the router's own count after the ECO's last route is 0 | signoff of p11 |
| Setup and hold, kdm_top | no violation | setup +12.9 ps at SS, hold +1.8 ps at FF; t14bw +23.8 ps and +1.7 ps | signoff of t19 (`runs/excerpts/kdm_top_t19_record_run.txt`) |
| Slew and capacitance, kdm_top | none over | none over at the top's own cells at SS, TT and FF (worst 0.3042 ns at SS against 0.32 ns); no capacitance; t14bw 1 pin (0.3395 ns). At the partitions' input pins, which the views did not limit, 903 of 1,920 are over 320 ps at SS (design review I-13) | signoff of t19; `scripts/partition_pin_slew.tcl` |
| Port skew, kdm_part | within 30 ps of the port registers' mean at each corner (plan; sign-off command 57 ps) | 22.2 ps at SS, 14.6 ps at TT, 12.2 ps at FF (442 registers) | `make port-skew` on p11 (`runs/excerpts/kdm_part_p11_own_checks.txt`) |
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
| Routed utilization and channels | partition 54%, channels at most 12 um | partition 53.8% (p11, passes its 39 items; p10 54.01% and e03 54.43% failed); top passes its 58 items (t19) | `make routed-floorplan-check` (p11's half; t19) |
| Two-cycle class-size writes | proved | proved by k-induction; fails on a mutated block | `make mcp-proof`, `make mcp-proof-negative` |
| Stuck-at fault coverage of kdm_part under full scan (own estimate) | reported | 99.37% fault coverage, 100.00% test coverage (one fault aborted; e03 99.43%) | `make fault-coverage` on p11 (`runs/fault_coverage.rst`) |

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
- The RTL of both levels and its self-checking testbench (twelve runs,
  table_cut among them). Coverage passes (100% of lines and branches in
  kdm_part, 99.7% and 99.0% in kdm_top). `make bench` on the current RTL
  passes at both levels: mutants 28 of 30 and 18 of 20 in kdm_part, with
  four survivors each argued equivalent in `tb/README.rst`, and 30 of 30
  and 20 of 20 in kdm_top.
- kdm_part of the current RTL (p11): routed to no violation through two
  ECO rounds, 53.8% of the core after routing; the partition's half of
  the routed floorplan check passes its 39 items. Its whole signoff
  run with `--record` says SIGNOFF PASS, 28 checks, and wrote the
  partition's rows of `runs/signoff.csv` (setup +9.0 ps at SS, hold
  +8.1 ps at FF, 55.40 mW at TT, static drop 0.397%); its port skew is
  within the plan's 30 ps at SS, TT and FF.
- Scan: the partition's 16 chains and the top's 17, the shift simulation
  of the partition's final netlist (`make scan-shift-part` on p11, 16
  chains, 9,041 flops), a scan description for a test tool, and the
  partition's stuck-at coverage from our own fault simulator (99.37% on
  p11).
- The class-size writes' two-cycle paths in the top's SDC, proved on the
  configuration block (`make mcp-proof`, design review I-8).
- Timing views: each level's Liberty tables are written one corner a
  session and measured with the load on each output port; the
  partition's views carry a 320 ps slew limit on every data input
  (design review I-13). `make withdrawn-check-final` found the withdrawn
  macro in no netlist, view or GDS of e03 and t19; it reads both levels,
  so it has not run on p11.
- kdm_top of the frozen RTL (t19, on e03): its whole signoff run with
  `--record` says SIGNOFF PASS, 29 checks (setup +12.9 ps at SS, hold
  +1.8 ps at FF, 457.1 mW at TT, static drop VDD 1.466% and VSS 1.514%),
  and its own checks pass: flat timing in func and shift at SS and FF,
  scan shift of the 17 chains (75,848 flops), SLVT share (6.62%),
  withdrawn macro (15 files), IR sum with e03 (VDD 1.838%, VSS 1.910%),
  both view checks and the top's 58 floorplan items. Its port skew is
  open (below).

Open (`runs/`, `doc/design_review.rst`):

- The top of the current RTL (design review I-15). t30, the top on
  p11's views, was in the first chunk of its detailed route at this
  commit; its first global route read setup -68.4 ps, hold -12.9 ps and
  a port skew of 57.0 ps before its repair. Its ECO,
  the top's signoff run, own checks, records, views and the hand-off of
  both levels of the current RTL are still to come; the top of record
  is t19, of the frozen RTL.
- Port-register skew of the top against the plan's 30 ps (design review
  I-16): t19 reads 50.4, 49.0 and 50.7 ps at SS, TT and FF. On p10's
  views, t27's first global route read 87.0 ps, where the tree's west
  trunk detoured round the strip's centre; with the clock nets routed
  first (`flow/kdm_top/clock_route.tcl`) t29 read 31.2 ps on its first
  global route and 23.9 ps on the clock's own extracted route, and t30
  on p11's views 57.0 ps on its first global route (its tree stage left
  49.3 ps, against t27's 25.3 ps, not yet traced). No routed top of the
  current RTL is measured. Listed as pending
  (`own:port-skew-kdm_top`).
- The top's detailed route (design review I-14): on p10's views it
  started from 44,000 to 47,000 violations, and t27 stood at 58 after 14
  iterations (4 h 50 min on 8 threads) and t29 at 54 after 15 (6 h
  5 min) when their sessions ended. The route now runs in chunks
  (`flow/kdm_top/route_chunks.sh`), so that a route stopped with its
  session resumes from the last chunk written, if `build/` is kept.
- The partitions' input slew on the top of record: on t19 at SS, 903 of
  the 1,920 data input pins of the eight partitions are over 320 ps
  (`scripts/partition_pin_slew.tcl`,
  `runs/excerpts/kdm_top_t19_partition_pin_slews.txt`), since e03's views
  carry no input slew limit (design review I-13). No top has been signed
  off on views that carry the limit.
- The clock pin slew of t19 reads 59.99 ps at TT against 60 on
  u_selector.class_size[0][317] (clkbuf_leaf_158); it passes with no
  margin. The routed fix now takes clock leaves within 4 ps of the limit
  (`flow/kdm_top/eco_fix_find.tcl`); t19 was built with 1 ps.
- The global route of the top ends with an overflow of 652 in the layer
  totals after ten rounds (t14b); with 50 rounds it reaches none (g50) but
  detours the clock wires (setup -619 ps on that route), so the
  requirement of no overflow before detailed routing is not met; the
  detailed router takes the overflow up (design review I-1).
- `make signoff` from a clean checkout has not been run end to end. t19
  is not rebuilt from a clean checkout: its placement predates the
  top's class-size multicycle paths, and a clean checkout's top differs
  from global placement on (`runs/top_frozen_outline.rst`). Release 1.0
  has not been made.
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

## Scripts outside the flow

These probes and analysis scripts are kept in the tree but are run by
neither `make test` nor `make signoff`, and no current block is in their
records. Each was run on the block of the run that its record names; the
commit given is the last that changed it, and the script is run from a
checkout of that commit.

| Script | What it reads or measures | Commit | Record |
|---|---|---|---|
| `flow/kdm_top/probe_clock_first.tcl` | clock nets routed globally before the signal nets, on a copy of the tree stage | e7a3d8a | `runs/top_frozen_outline.rst` (t27) |
| `flow/kdm_top/probe_clock_preroute.tcl` | clock nets routed globally and in detail first | 44b8806 | same (t27) |
| `flow/kdm_top/probe_clock_after_grt.tcl` | the flow's global route after the clock's detailed route | 0a2620b | same (t27) |
| `flow/kdm_top/probe_clock_extract.tcl` | port skew on the clock's own extracted route | b2dfb15 | same (t29) |
| `flow/kdm_top/skew_branches.tcl` | port registers by clock branch on a first global route | 4809a9f | same (t27) |
| `flow/kdm_top/net_guides.py` | global-route guides of a net by layer | 4809a9f | same (t27) |
| `flow/kdm_top/grt_band.tcl` | the record legs' nets, for the track budget | bfb4705 | `runs/top_track_budget.rst` |
| `flow/scripts/grt_clock.tcl`, `flow/scripts/routed_clock_path.tcl` | the core clock on a global route, and one register's routed clock path | 112ca02 | `runs/top_frozen_outline.rst` (t14g) |
| `flow/scripts/grt_slews.tcl` | slews on a global route | 37f6489 | same (t14 route stages) |
| `flow/scripts/held_route.py` | an ECO's changed nets routed with every other wire held | f2a92f2 | same (held-wire trial) |
| `scripts/partition_pin_slew.tcl` | slew at the partitions' input pins of a routed top | e3673f2 | same (t19, t21) |
| `scripts/track_budget.py`, `scripts/crop_congestion.py` | the strip's track budget and congestion picture | bfb4705 | `runs/top_track_budget.rst` |
| `scripts/ir_maps/` | static drop from feed point to partition pin | bfb4705 | `runs/top_ir_budget.rst` |
| `scripts/port_slack.py` | slack at each port from a timing report | fa1706a | `doc/integration.rst` |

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
