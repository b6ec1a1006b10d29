===========================
Top on the frozen outline
===========================

The top was built again on the frozen outline (die 709.344 x 354.672 um,
partitions 83.808 x 328.32 um, strip 25.11 um) with the RTL whose scan links
run through the partitions. Placement ideas were judged at global route, on
views of the placed and stitched partition of p08 (ideal clock), four threads
each, before the routed partition's views existed. Overflow is the global
router's total after ten rounds, or its 2D overflow summed over the gcells
after five rounds where a run was stopped there.

Placement trials
================

.. list-table::
   :header-rows: 1

   * - Run
     - Change against t04
     - Overflow after 5 rounds
     - Final overflow
   * - t04
     - none: density 0.55, t02's grid, 25% derate on M2 to M5
     - 3,476
     - 1,513 (M2 259, M4 495, M6 755, M7 4)
   * - t05
     - density 0.75
     - 9,533
     - stopped
   * - (region)
     - selector, gearbox, scheduler, drain and record leg in a region of
       180 um at the centre
     - global placement diverged (GPL-0304)
     - none
   * - t06
     - the selector's 1,856 registers set FIRM before global placement in a
       block of 93 um west of the centre, rows filled in name order
     - 65,922
     - stopped
   * - t07
     - the class-size array's 1,135 registers set FIRM in 16 columns of four
       class sizes each, in class order, west of the centre
     - 41,848
     - stopped
   * - t08
     - t07 with the new grid (runs, Top static drop)
     - 33,158
     - stopped
   * - t09
     - the new grid, no preset registers, 15% derate on M2 to M5
     - 902
     - 524 (M2 73, M4 212, M5 1, M6 238)

The track budget of t04 (``scripts/track_budget.py`` on its global route)
matches t02's. At the busiest cut (x = 277 um) 1,240 nets cross against
1,027 strip tracks: 736 of the selector's own logic, 275 of the west leg, 146
of configuration and 51 input bits. Among the selector's nets, 252 come from
class-size registers and 116 from lookup_select, so the class-size array and
its AND-OR lookup are spread across the cut.

Packing the strip tighter (t05) or holding the selector's registers together
(t06 to t08) made the route far worse, in the gcells of the packed region
itself. The array's compare and lookup logic needs more wiring than a
22 um tall block of the strip holds, and spreading it along the strip is
what t04 already does. The new grid changed little at global route (t08
against t07). The global route still overflows at 15% derate, so the
requirement of no overflow before detailed routing is not met, and the
final top (t10) was taken into detailed routing from this state, as t02 was
with 326.

Not tried: carrying the records in two beats, which would take about 90 of
the west leg's nets off the busiest cut but not the selector's own 736; and a
selector whose lookup is split over two cycles, which is an RTL change.

Final top t10
=============

t10 is t09's set-up on views of the routed partition p08, before its ECO
(written by the present views.tcl), so that the tree builder balances the
strip against the partition's real insertion delay (``make -f
flow/kdm_top/flow.mk top-place``, then ``make -f flow/kdm_top/back.mk
top-final``, seven threads). The netlist has 17,348 cells at synthesis,
20,289 in the strip after placement with 220 spare cells, 17.2% of the
strip's rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - clock tree, repair at SS and FF
     - 1,341 hold endpoints, 2,274 hold buffers
     - 0.8 min
   * - global route, 15% derate on M2 to M5
     - overflow 612 (M2 44, M4 118, M6 450)
     - 3.2 min
   * - detailed route
     - 23,442, 7,539, 6,252, 977, 259, 57, 41, 41, then no violation;
       11.3 GB peak
     - 49.6 min

In its ECO session, on the extracted parasitics and the same views, the
routed top read setup -97.6 ps at SS on 100 endpoints before repair and
about -31 ps after sizing, with 244 slews, one capacitance and 674 hold
endpoints; the round put in 35 buffers for slew and 712 hold buffers. Its
reroute of the 20,828 nets near changed cells is the step that had not
finished when these records were written, and the top's views, GDS and whole
signoff run of t10 follow it.

Partial signoff of t10 before its ECO
=====================================

``signoff run signoff/kdm_top.toml --only slack,clocks,electrical,ir,power``
on t10's final report database (copied into the ECO area), with the bump
feed points regenerated from it (``make top-bumps``) and the partition's
views of e02 (excerpt in excerpts/kdm_top_t10_pre_eco_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Item
     - t10 before ECO
     - t02
   * - static drop, VDD and VSS
     - 1.466%, 1.514% (pass)
     - 9.65%, 13.0%
   * - IR sum with the partition (e02)
     - 1.838%, 1.910% (pass)
     - 10.1%, 13.5%
   * - setup at SS
     - -97.6 ps, 98 endpoints
     - -118.6 ps, 80 endpoints
   * - hold at SS and FF
     - -93.5 ps, -81.5 ps
     - -175.8 ps, -171.7 ps
   * - slews over at SS
     - 211, worst 1.431 ns
     - 652, worst 1.512 ns
   * - port skew at SS
     - 80.7 ps on 25 of 276 port registers
     - 180 ps on 57 of 260
   * - power at TT
     - 456.6 mW
     - 456.6 mW

The new grid meets the top's 2.0% with the feed model unchanged. The worst
setup path runs from the register port's command register to the selector's
class sizes, and the worst hold sits on the class sizes' own scan links, both
in the congested middle of the strip.


Global route with more congestion rounds (g50)
==============================================

The global router of t10 stopped after its ten congestion rounds with the
strip still over capacity between x = 250 and 350 um (174 gcells in the 2D
report, 612 in the layer totals, M6 450 of them), all in the strip under
partitions 2 and 3, by one or two tracks a gcell. The reports after five and
ten rounds (611 and 270 in the 2D sums) showed the overflow still falling,
so the same global route was run again on t10's clock tree with up to 50
rounds (g50, ``GLOBAL_ROUTE_ARGS=-congestion_iterations 50``, four threads,
work area of its own):

.. list-table::
   :header-rows: 1

   * - Congestion rounds
     - Gcells over capacity (2D)
   * - 10
     - 224
   * - 20
     - 23
   * - 30
     - 6
   * - 34 (router stops)
     - 0

The router ended with no overflow on any layer after 34 rounds, in 25
minutes against two. Wire length grew from 540,276 to 567,398 um (5%), and
M7 use from 0.26% to 1.11%, so the last detours go up over the partitions on
M6 and M7, as the plan allows. The rounds past 20 took one to seven minutes
each. The strip's logic did not need to move: its placement of t04 to t10
fits once the router is given the time.

The top's ECO now routes its repaired block again from the global route with
up to 50 rounds and without -allow_congestion (flow/kdm_top/back.mk, ECO),
so that a route that still overflows stops the flow before detailed routing.
The first route of the top keeps its ten rounds, since it only serves the
ECO's parasitics.

ECO of t10, first stage (t10e1)
===============================

The incremental reroute that the partition's ECO uses did not suit the top:
on t10 it spent over 35 minutes in the global router's maze routing for the
21,133 nets that the repair touched, without an end. The first stage of the
top's ECO (flow/kdm_top/eco.tcl) therefore repairs t10's placement on the
parasitics of its final report and routes it again from the global route
(30 congestion rounds, see above):

* Port registers (flow/kdm_top/port_skew.tcl): the branch that serves
  x = 200 to 345 um leaves the root westward to x = 186 um and comes back,
  so its leaves gave 695 to 727 ps at SS, against 580 to 605 ps for the
  branch of x = 400 to 480 um and a mean of 656.7 ps (the ECO session's
  timing). Six early branches got two to four delay buffers, two late ones
  were driven from their grandparent's net, and 18 clock pins moved to a
  nearby leaf: 31.4 ps from the mean by the session's estimate, against
  75.5 ps before.
* Repair on t10's parasitics: 246 slews and one capacitance (92 cells
  resized, 37 buffers), 7 setup endpoints, 899 hold endpoints (860 hold
  buffers, mostly on the selector's class-size scan links).
* Global route: 5 gcells one track over in the 2D report (510 in the
  layer totals, M6 505), detailed route 0 violations in 51 minutes.

A partial signoff run of t10e1 (excerpt in
excerpts/kdm_top_t10e1_signoff.txt) shows that the new route undid much of
the repair, since the repair had been judged on t10's wires:

.. list-table::
   :header-rows: 1

   * - Item
     - t10 before ECO
     - t10e1
   * - setup at SS
     - -97.6 ps, 98 endpoints
     - -432.2 ps, 102 endpoints (u_gearbox.block to u_selector.compare_ge)
   * - hold at FF
     - -81.5 ps, 202 endpoints
     - -56.1 ps, 215 endpoints (west leg into partition 3)
   * - slews over at SS
     - 211, worst 1.431 ns
     - 460, worst 1.778 ns
   * - capacitance over at SS
     - 0
     - 19, worst 57.1 fF at an HB1xp67 wire buffer
   * - port skew at SS
     - 80.7 ps
     - 111.4 ps (pin_data[57] at 733.1 ps, mean 621.8 ps)
   * - clock pin slew at TT
     - pass
     - 97.6 ps on 11 pins
   * - static drop, VDD
     - 1.466%
     - 1.466%

Two gaps of the first stage showed there. Its session did not apply the
flow's list of cells not to use, so repair_design placed HB1xp67 wire
buffers, which cannot drive the loads it gave them. And test_mode's case
analysis kept repair_design off the nets behind it: the inverted test_mode
reaches the strip's reset gating through one INVx1, whose net has the
1.778 ns slew. The worst slew pins are those of t10's list. The second
stage (flow/kdm_top/eco_touch.tcl) works on t10e1's routed block with its
own parasitics, applies the list, leaves test_mode free during repair,
balances the port registers again and routes only the changed nets again.

ECO of t10, second stage (t10e2)
================================

The second stage was first written as an incremental reroute of the changed
nets on t10e1's routed block. Its repair on t10e1's own parasitics (with the
dont-use list, test_mode free and the port registers balanced again, 31.4 ps
by the session's estimate against 104.6 ps) changed 1,712 cells, among them
1,082 hold buffers and 194 repair buffers, and marked 21,840 nets for the
incremental global route, which ran for over 30 minutes in maze routing
without an end and was stopped. It then ran as eco.tcl again on t10e1 with
those two changes, and the result was routed again from the global route
(10 gcells over in the 2D report after 30 rounds, 466 in the layer totals;
detailed route 0 violations). Its partial signoff run (excerpt in
excerpts/kdm_top_t10e2_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Item
     - t10e1
     - t10e2
   * - setup at SS
     - -432.2 ps, 102 endpoints
     - -297.6 ps, 165 endpoints; output setup -280.2 ps at scan_out[1]
   * - hold at FF
     - -56.1 ps, 215 endpoints
     - -226.7 ps, 725 endpoints (in_data[40] to pin_data[40])
   * - slews and capacitances over at SS
     - 460 and 19
     - 284 and 4; worst slew 0.631 ns at clkbuf_1_0_3_core_clk_regs/A
   * - port skew at SS
     - 111.4 ps on 19 of 276
     - 191.4 ps, every port register over, mean 715.0 ps
   * - clock pin slew at TT
     - 97.6 ps on 11 pins
     - 129.9 ps on 83 pins
   * - static drop, VDD and VSS
     - 1.466%, 1.514%
     - 1.466%, 1.514%

The setup, slew and capacitance repairs held better on the second route,
but the clock did not: the second balance drove two more leaf buffers from
a trunk net (clknet_3_1_1), whose new route and load gave a slew of 0.63 ns
at the next trunk buffer, and the west half of the tree came out about
190 ps later than the east half. The balance estimates a moved branch by
the arrival at its new driver and a wire rate, and takes no account of the
load it adds to a trunk or of the trunk's new route. The flow therefore
stops after the first stage, and t10e1 is the top whose figures the README
gives. A balance that builds its own taps from the root, or a tree built
again for the port registers at the clock tree stage, is what the port
skew needs next.


Clock wires under the router's congestion rounds
================================================

g50's global route (no overflow after 34 rounds) was read with the
parasitics of that route (``estimate_parasitics -global_routing`` on its
database, with the SDC of the class-size multicycle paths): setup -619.5 ps
and hold -663.7 ps. The rounds that remove the last overflow detour the
clock wires with the signals: the leaf driver clknet_4_2__leaf_core_clk_regs
carried 155.1 fF there against 47.5 fF on t10's ten rounds, and a leaf
buffer behind it took 603 ps. The route of the top therefore keeps its ten
rounds and -allow_congestion; the overflow that it leaves (about 570 to 670
in the layer totals, all one or two tracks a gcell in the strip) is taken up
by the detailed router, as on t02 and t10.

Port registers with a tree of their own (t12, t13)
==================================================

The 277 registers on core_clk's port paths stand in the bottom row along
the whole south edge (x = 6 to 703 um) and a few chain ends inside the
strip. t12 and t13 moved their clock pins before the tree onto the net of
one buffer at the core_clk pin (``port_tree.tcl``, not kept), so that the
tree builder gave them a tree of their own (18 leaf buffers); it balanced
the two trees with 25 delay buffers, and a chain of two BUFx12 at the port
tree's input brought the port registers' mean within 10 ps of the other
registers' on the placement estimates. Their spread from the mean was
53.3 ps there, against 58.2 ps in the single tree (t11).

On the first global route the port tree came out 125 ps later than its
estimate in its west half and 83 ps later in its east half (the west trunk
crosses the congested middle of the strip), so its spread grew to 74 to
82 ps and its mean moved about 100 ps away from the other registers'. Hold
repair then put in 3,158 buffers at the tree and 3,525 more on the first
global route (t11: 2,467 and 1,170), and the routed t13r read setup
-207.8 ps and 217 slews where t11r read -64.2 ps and 162 (the ECO
session's timing on each final report's extraction). Leaf moves made at the
tree stage onto the main tree's leaves (t12) came out up to 160 ps later
than estimated. The separate tree is not kept.

Repair on the first global route (t11r)
=======================================

t11 is t10's placement with the tree stage of this session: test_mode left
free with scan_en (the inverted test_mode net is buffered now, 374 buffers
in three nets), and the port registers balanced on the placement estimates
(``kdm_port_skew_balance core_clk 25 40``: two leaf branches delayed,
39 clock pins moved, 58.2 to 50.4 ps from the mean). The route stage then
runs in a work area of its own (``flow/kdm_top/back.mk``, route):
``grt_repair.tcl`` repairs the block on the parasitics of the first global
route, and the flow routes it again from the global route with the same ten
rounds. ORFS's own repair at global route, which reroutes each changed net
incrementally, made no progress in its hold repair after ten minutes on
t13's block and was stopped.

.. list-table::
   :header-rows: 1

   * - State (ECO session timing, SS and FF)
     - Setup
     - Hold
     - Slews over
     - Port skew
   * - t11 after the tree (placement estimates)
     - +55.7 ps
     - +9.6 ps
     - 0
     - 50.4 ps
   * - first global route
     - -64.7 ps
     - -82.7 ps
     - 48
     - 71.5 ps
   * - repaired on it (1,170 hold buffers)
     - +22.7 ps
     - +10.0 ps
     - 2
     - 71.5 ps
   * - second global route (overflow 568)
     - -40.8 ps
     - -9.1 ps
     - 27
     - 79.8 ps
   * - routed (final report's extraction)
     - -64.2 ps
     - -14.8 ps
     - 162
     - 71.6 ps

The second route gives the setup repair back (routed -64.2 ps against
-64.7 ps on the first route) and keeps most of the hold repair (-82.7 to
-14.8 ps in the session, -7.7 ps in signoff); the slews come back in
detailed routing (27 on the second global route, 162 routed). A route with
other settings lost far more (t10e1: -432.2 ps after 30 rounds). A second
global_route call in one session on the same block read +17.6 ps setup and
-40.9 ps hold, so one route of this strip differs from the next by some
50 ps; the last misses are left to the ECO on the routed block.

Partial and whole signoff of t11r
=================================

``signoff run signoff/kdm_top.toml --only slack,clocks,electrical`` on
t11r's final database (excerpt in excerpts/kdm_top_t11r_signoff.txt), then
the whole run with ``--record`` (excerpts/kdm_top_t11r_whole_run.txt):

.. list-table::
   :header-rows: 1

   * - Item
     - t10e1
     - t11r
   * - setup at SS
     - -432.2 ps, 102 endpoints
     - -64.2 ps, 2 endpoints (u_config.command_addr to u_config.port_rdata);
       output setup -10.0 ps at scan_out[3]
   * - hold at FF
     - -56.1 ps, 215 endpoints
     - -7.7 ps, 8 endpoints (u_west_cfg_leg's scan links)
   * - slews over at SS
     - 460, worst 1.778 ns
     - 162, worst 0.451 ns (no test_mode net among them)
   * - capacitance over
     - 19
     - 0
   * - port skew at SS, TT, FF
     - 111.4 ps at SS
     - 88.9, 77.0, 70.7 ps (53 of 276 over at SS)
   * - clock pin slew at TT
     - 97.6 ps on 11 pins
     - 77.5 ps on 2 pins

The ECO session's timing on the same extraction read the port skew 71.6 ps,
so signoff's spread is about a quarter wider than the session's.

ECO on the routed top, rerouting only changed nets (t11e, t11f, t11g)
=====================================================================

``flow/kdm_top/eco.tcl`` repairs the routed block on its extraction and
routes again only the nets of the cells that changed, from an incremental
global route (``kdm_eco_reroute`` in flow/scripts/eco_rounds.tcl), then
extracts and measures again.

* First try: the neighbours' nets by 5 um bins came to 21,919 nets, and the
  incremental global route of them had not ended after six minutes; the
  neighbours are now only the cells within 0.3 um of a changed cell's
  outline (8,883 nets on t11e), or none (2,480 nets on t11f).
* The detailed router stopped with DRT-1231 on pins of changed cells,
  whose own nets had no wires left, so the retry now frees the nets of
  every cell within 2 um of the pin (t11f: 171 and 133 nets, two retries).
* t11e (0.3 um neighbours) reached 3,352 violations after two iterations
  and was then killed by the kernel for memory, beside two sessions of
  stopped runs that had not ended; it was not repeated.
* t11f (changed nets only, port balance on): the balance delayed three
  pure branches, moved 35 clock pins and put delay buffers on 119, and its
  edits left the touched nets without parasitics, so the repair that
  followed saw 430 slews where the extraction had 162 (189 cells resized,
  126 buffers, 474 hold buffers). After the reroute (1,395 cells changed)
  the session read setup -253.3 ps, hold -83.0 ps, 252 slews and a port
  skew of 148.6 ps, worse on every count than t11r; its second round was
  stopped. The ECO's port balance is off since (KDM_ECO_PORT_BALANCE).
* t11g (one round, no port balance, slew margin 10%, hold margin 0):
  283 cells changed, 1,977 nets routed again.
  After the reroute the session read setup -531.8 ps, hold -6.6 ps and 165
  slews: a BUFx2 wire buffer that repair_design had put on a long net of
  the selector (u_gearbox.block[9] to u_selector.compare_ge[38]) drives
  80.3 fF on its new net, whose incremental route found no room in the
  strip and detoured, and the AO32x1 behind it takes 803 ps. Not kept.

In the strip, which the first route leaves one or two tracks over capacity,
a net that is routed again alone finds no room near its old path, so an ECO
that adds or reroutes nets there loses more than it repairs. t11r, the
route stage's own result, stays the top of the flow; the ECO target
(``top-eco``) is kept for a block with room, with its round count and port
balance off by default.

Threshold-voltage ECO on the routed top (t11w)
==============================================

Every ECO above that routed nets again lost more than it repaired, so the
next stage changes no wire: ``flow/kdm_top/eco_vt.tcl`` swaps cells for
their twins of another threshold-voltage flavour (R, L, SL). The kit's
three cell LEFs give each cell the same outline and pins in every flavour
and differ only in the threshold-voltage layers (compared for all 212
cells), so the routed block and its extraction stay valid. The session
loads SS, TT and FF with the route stage's extraction on each and leaves
scan_en and test_mode free, as the flow's repairs do.

What the port skew measures. signoff holds every register on a port path
within 5% of the period (57.1 ps) of the mean arrival of *all* registers
of core_clk, not of the port registers alone, as the tree stage's balance
(port_skew.tcl) had judged it. On t11r the mean of all 3,450 registers was
601.3 ps at SS, the port registers lay from -43.9 to +88.9 ps around it,
and the tree's two halves differed by about 100 ps: below
clkbuf_1_0_0 (1,338 registers) the mean was +58.4 ps, below clkbuf_1_1_0
(2,112 registers) -39.1 ps. The 53 port registers over the limit were all
in the late half.

Passes (FLW lines in ``runs/excerpts/kdm_top_t11w_eco_vt.txt``):

1. Port skew: each step tries the trunk and branch buffers of 250
   registers or more and the buffers above the worst port register, in the
   direction that helps, and keeps the best trial; no trial may leave a hold
   slack worse than the worst before the pass. Nine steps: the late half's
   trunk (clkbuf_1_0_0 to _3) to SL, the early half's (clkbuf_1_1_0 to _3)
   to R, and one leaf; worst 88.9 to 52.0 ps (target 52.1, a 5 ps margin).
   A first trial with a 10 ps margin went on to slow branches of the early
   half for under a picosecond a step, and left hold -8.9 ps at FF on
   registers fed from partition pins through cells that were already R.
2. Setup and hold on the paths' cells (4 and 16 swaps): setup -64.1 to
   +5.7 ps at SS.
3. Slew: the drivers of pins over the limit to a faster flavour, within a
   3 ps hold guard (93 swaps): 162 to 77 pins at SS.
4. Hold where no data cell is left to slow (partition pins through R
   cells into port registers of the early half, -6.0 ps at FF): the
   capturing clock is made earlier from its leaf up, within the setup
   margin, the worst hold before and the skew target (9 swaps, among them
   the register tree's root buffers, which move all top registers against
   the partitions' tree): +3.0 ps at FF.

131 swaps in all (list in the stage's 6_0_eco_vt.tsv); the session read
setup +8.3 ps at SS, hold +22.6, +10.8 and +3.0 ps at SS, TT and FF, port
skew 52.1 ps and 77 slews. signoff agreed, first in a partial run (slack,
clocks, electrical) and then in the whole run (``signoff run
signoff/kdm_top.toml -j 6 --record``, 71 min;
``runs/excerpts/kdm_top_t11w_whole_run.txt``): 27 checks pass, among them
slack (setup +8.3 ps at SS, hold +3.0 ps at FF), drc, lvs, equiv and
routing; port skew 48.7, 48.7 and 52.1 ps at SS, TT and FF against 57.1;
open are electrical (77 slews at SS, 50 at TT, 53 at FF) and clocks (clock
pin slew 75.8 ps at TT on 2 pins). Flat timing with eight copies of e03
passes in func and shift at SS and FF (setup +8.3 ps, hold +2.9 ps;
``runs/excerpts/kdm_top_t11w_flat_summary.txt``).

What the swaps cannot mend:

* 77 slews at SS. Their drivers are already SL: nine BUFx2 drive three
  loads each over about 190 um (their own output slew is over), and the
  others are BUFx5, BUFx6f and one BUFx16f on nets of 50 to 175 um, whose
  far loads see the wire's RC (up to 0.446 ns on a scan link that crosses
  half the strip).
* Clock pin slew 75.8 ps at TT on 2 pins, at the far end of the leaf net of
  clkbuf_leaf_30 (17 registers), which the route left long in the strip;
  its driver is already SL.

Held-wire trial (t11r, by hand): ``flow/scripts/held_route.py`` routed
three of the long slew nets (net7889, net5277, net6528), their wires taken
out of the DEF, in a scratch session where every other net's wires were
special wires, so that only those three nets were routed. The global route
took them alone (441 um); the detailed router reported 346, 136, 125, 60
and 60 violations in its first five iterations; 43 of the last 60 were
shorts (41 on metal, 2 on cuts), each between one of the three nets and a
held net or a rail. It was stopped there
(``runs/excerpts/kdm_top_t11r_held_trial.txt``). A long net has no room
near its old path in the strip even when nothing else may move, so
rebuffering those nets needs the strip relieved first, or room made
around them.

Held wires with a corridor (trial on t11r, by hand): the same three nets,
their old wires marking a corridor, and every short signal net (no side of
its wires' box over 15 um) within 2 um of those wires routed again with
them, every other net held (``KDM_HELD_FREE_UM=2``,
``KDM_HELD_FREE_EXTENT_UM=15``): 4,114 short nets and the three long ones,
4,117 in all. The detailed router went from 7,139 violations to 123 after
25 iterations and then oscillated between about 120 and 1,200 as it raised
its costs, and was stopped after 44 (``runs/excerpts/kdm_top_t11r_held_trial.txt``); shorts against
the rails and held nets remained, 11 of them on net5277. It converges far
further than with nothing freed. A wider corridor (5 um, nets up to 30 um:
6,860 short nets freed) fell from 13,040 to 429 violations in 16
iterations, still falling, when it was stopped for want of time; it is the
next trial of this kind, run to its end; the ECO that would buffer the slew nets and route them so was
not built in this pass.

Route stage with wider repair margins and split clock leaves (t14b, t14c)
=========================================================================

Why t11r's slews stayed. The 77 pins that t11w leaves over the slew limit
had read 235 to 476 ps at SS on t11r's second global route, with drivers a
flavour slower than at the end; their nets were routed on M2 to M4 at 1.2
to 1.5 times their half-perimeter, and the far loads saw up to 1.45 times
the slew of the global route's estimate. The repair on the first global
route (grt_repair.tcl) had worked to a 10% margin, so every net between
about 220 and 290 ps on the estimate was left alone and came out over the
limit once routed. The clock pin slew is the same story on one leaf:
clkbuf_leaf_30's west end went up to M7 over a partition and back. On
t11r's second global route the six leaves with routed pins over 50 ps at TT
were all among the twelve whose slowest pin read over 55 ps at SS on the
estimate (leaf_30 first, 88.1 ps).

Changes (flow/kdm_top/back.mk, grt_repair.tcl, clock_split.tcl):

* the repair on the first global route works to margins of
  KDM_GRT_SLEW_MARGIN and KDM_GRT_CAP_MARGIN percent of the limits (10 and
  10 before);
* each clock leaf whose slowest pin reads over KDM_GRT_CLOCK_SLEW ps at SS
  on that estimate is split in two after the repair: its pins are halved
  along the strip, a twin of the leaf buffer drives the far half from the
  leaf's own input net, and both buffers sit at their half's centroid
  (clock_split.tcl). Splitting before the repair stopped it with EST-0104,
  since the estimator does not follow edits made outside the resizer.

The tree and the first global route are t11's: both were rebuilt from the
committed scripts in each trial's own work area and came out byte-identical
(md5 of 4_cts.odb and 5_1_grt.odb). Each trial routed at 8 threads.
Second global routes (``runs/excerpts/kdm_top_t14_grt_slews.txt``, by
``flow/scripts/grt_slews.tcl``):

.. list-table::
   :header-rows: 1

   * - Run
     - Margins (slew, cap)
     - Leaves split
     - Buffers (repair_design)
     - Overflow
     - Setup (estimate)
     - Data pins over 320 / 256 / 224 ps
     - Slowest leaf pin at SS
   * - t11r
     - 10%, 10%
     - none
     - 44
     - 568
     - -40.8 ps
     - 24 / 384 / 766
     - 88.1 ps
   * - t14a
     - 40%, 20%
     - none
     - 520
     - 646
     - -4.0 ps
     - 8 / 66 / 152
     - not measured
   * - t14b
     - 50%, 30%
     - none
     - 1,619
     - 652
     - -11.2 ps
     - 0 / 18 / 54
     - 84.5 ps
   * - t14c
     - 50%, 30%
     - 10 over 55 ps, after the repair
     - 1,619
     - 592
     - +2.9 ps
     - 11 / 12 / 56
     - 81.8 ps (leaf_89, 6 pins)
   * - t14e
     - 50%, 30%
     - 10, before the repair
     - 1,616
     - 684
     - -6.4 ps
     - 0 / 21 / 26
     - 81.7 ps (leaf_89, 6 pins)
   * - t14f
     - 50%, 30%, wires at most 100 um
     - 10, before the repair
     - 3,366
     - 474
     - -35.6 ps
     - 0 / 6 / 17
     - 81.6 ps (leaf_89, 6 pins)
   * - t14g
     - 50%, 30%, wires at most 100 um
     - 9, before the repair (leaf_174 left whole)
     - 3,366
     - 486
     - +24.7 ps
     - 0 / 3 / 10
     - 81.7 ps (leaf_89, 6 pins)

t14a was stopped in its detailed route once t14b's global route read
better, to free its cores for t14c. t14b routed to no violation (detailed
route 1 h 30 min, beside two other routes) and, after the same
threshold-voltage ECO as t11w (103 swaps), a partial signoff run
(``runs/excerpts/kdm_top_t14bw_partial.txt``) passed slack (setup +23.8 ps
at SS, hold +1.7 ps at FF) and left one slew pin (0.3395 ns at SS, a scan
link fed by a BUFx16f over 160 um) and 12 clock pins over 60 ps at TT
(69.6 ps, all on clkbuf_leaf_181, which t14b does not split): the margins
take the slews from 162 (t11r) and 77 (t11w) to one, and the clock pins
need the split.

t14c (the same margins, ten leaves split after the repair) also routed to
no violation; its pre-ECO extraction read no register clock pin over
55.3 ps at TT. After its threshold-voltage ECO (177 swaps) the partial run
(``runs/excerpts/kdm_top_t14cw_partial.txt``) passed clocks, clock pin
slew included, and left two slew pins (0.358 ns at SS on one BUFx5 net of
130 um) and hold misses at FF (-21.6 ps, 12 endpoints) and TT (-8.5 ps),
all on scan links into registers of split leaves: the split had moved the
clock under links that the hold repair had already mended, and a link from
one flop's output to the next one's scan input has no cell for the ECO to
slow. The port skew, 136.1 ps after routing, was brought to 52.1 ps by the
ECO (``runs/excerpts/kdm_top_t14_eco_vt.txt``). So the split now comes
before the repair (t14e), with the split nets routed again incrementally
and the estimate taken again, which a standalone trial on t11r's first
global route showed to take 6 s. The first try of it (t14e) stopped at the
repair with EST-0104 even so; a placement estimate ahead of the global-route
estimate clears the invalidated nets, and the repair then ran (standalone
trial, then t14e and t14f in the flow).

t14e and t14f split the same ten leaves before the repair, t14f also with
wires bounded to 100 um (KDM_GRT_MAX_WIRE), against the single slew pins
that t14b and t14c left on nets of 130 and 160 um. On the second global
route (same excerpt) t14e read overflow 684, setup -6.4 ps and data pins
over 320/256/224 ps 0/21/26; t14f overflow 474, setup -35.6 ps, 0/6/17
(3,366 repair buffers against 1,616). t14f routed to no violation; t14e's
detailed route was still at 66 violations in its seventh iteration, on one
thread for some 40 minutes, and was stopped. t14f's routed block read, in
its ECO session, one slew pin, but hold -52.0 ps at FF and a port skew of
186.2 ps: the split had hung the twin of clkbuf_leaf_174 on the output of
port_skew_buf_3, a BUFx2 delay buffer that the tree stage puts in front of
that leaf to balance its port registers, so that a weak buffer drove two
BUFx12 inputs some way apart (its ECO was stopped after 22 port-skew
steps, at 83.6 ps). t14c had the same twin (port skew 136.1 ps
after routing, FF hold -21.6 ps after its ECO). The split now leaves whole
a leaf whose input is not driven by a buffer of the tree itself (FLW-0982;
only clkbuf_leaf_174 on this tree), and the next route stage (t14g) runs
with it and with the 100 um bound as the flow's defaults.

A whole signoff run of t14bw (without ``--record``, 109 min beside t14g's
route; ``runs/excerpts/kdm_top_t14bw_whole_run.txt``) passed 27 checks,
among them slack (setup +23.8 ps at SS, hold +1.7 ps at FF), drc, lvs,
equiv, routing, ir (1.514%), power (457.1 mW) and mutants; open were
electrical (the one slew pin) and clocks (the 12 pins of clkbuf_leaf_181,
69.6 ps at TT), and the record check failed on the cell area, 3,503.9 um2
against t11w's recorded 3,260.7 um2: the wider margins add about 240 um2 of
buffers. Port skew 52.0 ps.

At the time, t11w stayed the top of record and the flow's route stage
carried t14g's settings (50%/30% margins, wires at most 100 um, leaves split
before the repair but not behind a port-skew buffer). The next section
records t14g's outcome and the return to t14b's settings.


t14g routed, and the tree's branch nets in the strip (t14h, t14i, t15a, t15b)
==============================================================================

t14g's detailed route (8 threads, 1 h 53 min beside the partition's
placement and route in another work area) ended with no violation after
some twenty iterations (82 in the sixth, 50 in the seventh, 27 in the
twelfth). Its threshold-voltage ECO (``runs/excerpts/kdm_top_t14g_clock_branches.txt``)
read the routed block as::

    Vt ECO routed: ss setup -81.5 ss hold -15.3 tt setup 126.8 tt hold -35.0 ff setup 215.3 ff hold -55.0, 0 pins over the slew limit
    Vt ECO after port skew (worst 73.6 ps): ...
    Vt ECO after 0 slew, then 2 setup and 3 hold swaps: ss setup 5.0 ss hold 1.5 tt setup 194.1 tt hold -9.4 ff setup 255.0 ff hold -31.0, 0 pins over the slew limit

No pin is over the slew limit (t14b: 3 before its ECO, 1 after), but the
port skew stops at 73.6 ps (57 allowed) and FF hold at -31.0 ps. The ECO
was stopped after 1 h 40 min in its pass of hold swaps on capturing clocks
(t14b's whole ECO took 15 minutes), and t14g had no signoff run: its port
skew alone fails the clocks check.

Cause. The late port registers are those of clkbuf_leaf_171 to _173 and
_177/_178 under the tree's level-4 branch clkbuf_4_2__f, at 126 to 136 ps
from the mean of all registers after routing (t14b: 64 to 74 ps). The
capture clock path of pin_data[57] (same excerpt, flow/scripts/routed_clock_path.tcl,
TT) shows the difference on one wire: clkbuf_4_2__f's net carries 71.7 fF
in t14g against 44.4 fF in t14b, and the slew at clkbuf_leaf_172's input
is 245.9 ps against 92.8 ps, for a wire delay of 74.7 ps against 26.5 ps.
The net joins 13 leaf buffers spread over 112 um of the strip's congested
middle, and its routed wire is 301 um long against 149 um in t14b. The
second global route already showed it: on its estimate at SS
(flow/scripts/grt_clock.tcl) t14g's port skew is 91.4 ps and hold -29.7
ps, t14b's 72.1 ps and +5.5 ps, and the slowest input slew among a
branch's loads is 246.9 ps on clkbuf_4_2__f's net (t14b 150.4 ps). The 100
um wire bound and the split add some 1,750 buffers and twins to the same
middle, and the branch nets of the tree, each a level-4 buffer driving 9 to
21 leaves across about 110 um, take the detours.

What does not fix it, judged on the global route's estimate (same excerpt):

* t14h: clock nets on M4 to M7 in the pre-route script. The platform's own
  set-up already routes them there; the second global route came out the
  same as t14g's (overflow 486, port skew 91.4 ps).
* t14i: clock nets on M5 to M7 (t14g's repaired block, second global route
  only). The branch slews fall (175.5 ps on clkbuf_4_2__f's net) and hold
  reads -4.0 ps, but the port skew stays at 88.8 ps and the overflow grows
  from 486 to 972, 748 of it on M6, where the legs have their band.
* t15a: the tree with ``-sink_clustering_levels 2``: the tree builder made
  the same tree as t11's (234 buffers, the same port skew and hold buffers).
* t15b: the tree with ``-distance_between_buffers 50`` (232 buffers, one
  level fewer): on its first global route port skew 127.7 ps, hold
  -136.7 ps and a branch slew of 307.3 ps, against t11's tree's 71.5 ps,
  -82.7 ps and 151.8 ps.

A fix at the cause would give the tree shorter branch nets in the strip:
more H-tree levels along its length, so that a level-4 buffer drives fewer
leaves over a shorter span. The tree builder stops its H-tree when a branch
holds at most 15 clusters (CTS-0032), and no option tried here moved that.

The route stage therefore goes back to t14b's settings (KDM_GRT_CLOCK_SLEW=0
and KDM_GRT_MAX_WIRE=0 in flow/kdm_top/back.mk, 50%/30% margins). With
them the committed scripts rebuild t14b's repaired block byte for byte (md5
of 4_cts.odb, run t14b2), and t14bw, the threshold-voltage ECO on t14b,
becomes the top of record: its whole signoff run with ``--record`` is in
``runs/excerpts/kdm_top_t14bw_record_run.txt``. t14b2 went on to route that
block in detail and to run the ECO stage (8 threads, beside the signoff run
and the own checks, ``make -f flow/kdm_top/back.mk`` with
ROUTE_WORK=build/kdm_top_t14b2 and ECO_WORK=build/kdm_top_t14b2w). Its
violation counts per iteration were t14b's (24,746 to 0 in 13 iterations),
and its 5_route.odb, 6_final.odb, 6_final.def and 6_final.v have the md5 of
t14b's; the SPEF differs only in its ``*DATE`` line. The threshold-voltage
ECO made the same 103 swaps (6_0_eco_vt.tsv equal) with the same figures
(final: setup +23.8 ps at SS, hold +1.7 ps at FF, port skew 52.0 ps, one
slew pin), and its 6_0_eco.odb has the md5 of t14bw's, as do the filled
block and the final 6_final.odb, 6_final.def and 6_final.v; the final SPEF
again differs only in its date line. So the flow's defaults rebuild the
top of record byte for byte at 8 threads.

The whole signoff run of t14bw with ``--record`` (104 minutes) says SIGNOFF
OPEN: 27 checks pass and the two pending rows, electrical and clocks, hold
the only failures, with the same figures as the earlier run without
``--record``: setup +23.8 ps at SS, hold +1.7 ps at FF, port skew 51.7,
52.0 and 51.4 ps at SS, TT and FF, IR VDD 1.466% and VSS 1.514%, 457.1 mW.
The own checks on t14bw (``runs/excerpts/kdm_top_t14bw_own_checks.txt``)
pass except the partition's utilization: flat timing in func and shift at
SS and FF (setup +10.0 ps at SS, hold +1.7 ps at FF), the top's views
within 5.4 ps of flat timing, e03's within 1.1 ps, IR sum VDD 1.838% and
VSS 1.910%, SLVT share 6.62% of the top's own cells, the withdrawn macro in
none of 15 files, the shift of all 17 chains, and the top's 58 floorplan
items.


Routed fix of the last slew misses (t16, t17)
=============================================

t14bw's open items were 12 clock pins of one leaf (clkbuf_leaf_181, 69.6
ps at TT against 60) and one scan link (to
u_selector.class_size[1][110]/SI, 0.3395 ns at SS against 0.32), whose
drivers the threshold-voltage ECO had already made as fast as a flavour
makes them. At TT in t14bw's signoff extraction, the leaf's 27 sinks sit
along the south edge between x = 181 and 262 um with its driver at 209
um: the 14 sinks east of 222 um read 45 to 69.6 ps and 531 to 540 ps of
arrival, the 13 to the west 30 to 43 ps and 521 to 526 ps. The scan link
runs from a BUFx16f at x = 413 um to the flop at x = 260 um over 209 um
of routed wire. A stage between the ECO and the threshold-voltage ECO now
finds such pins (flow/kdm_top/eco_fix_find.tcl, one corner a session:
register clock pins within 1 ps of 60 ps at TT, standard-cell inputs
within 10 ps of 320 ps at SS; the partitions' and memories' pins keep the
limits of their own views) and mends them on the routed block
(flow/kdm_top/eco_fix.tcl): a clock leaf's slow sinks (over 45 ps) get a
copy of its driver at their centre, and a data net's slow sinks a BUFx6f
half-way from the driver.

t16, the first form, fed each new leaf buffer from the leaf's parent net
and, like the ECO rounds, routed again the signal nets of every cell within
0.3 um of a new one. With a margin of 3 ps it split three leaves
(clkbuf_leaf_181, and 44 and 158, whose worst pins read 58.2 and 57.5 ps) and
buffered two nets (the scan link, and a flop output to six pins that the
flavour swaps later mend on their own). The router stopped twice on
scan-enable pins without access (DRT-1231), which routed 121 and then 308
nets again beside the first 93, and it ended with 1,093 violations (571
shorts, 334 end-of-line keep-outs), unchanged over its last 57 iterations,
all within 20 um of the south edge between x = 160 and 360 um; the two
branch nets that it routed again (clknet_4_1 and clknet_4_3, 54 and 42
violations) were among the worst. The threshold-voltage ECO that followed
read setup -143.4 ps at SS, hold -109.5 ps at FF and port skew 153.7 ps
from the mean on that block: the branch nets, routed again in the
strip, detoured, as t14g's had. t16 was stopped there.

t17 keeps every branch net: the new leaf buffer hangs on the leaf net
itself, which puts one buffer delay on the slow sinks' clock. Those sinks
lie within 3 ps of the mean port register arrival in t14bw (the port skew
limit is 57 ps; the worst port register, u_selector.class_size[1][431],
is 52 ps late and not on this leaf), so the delay is within their skew.
The 1 ps margin leaves leaves 44 and 158 alone. No neighbour's net loses
its wires; if the router finds a pin without access, only nets of at most
8 pins near it are routed again, and the stage fails if the router leaves
any violation. t17 added its three cells (the leaf buffer at x = 234.7 um,
the two BUFx6f at 227.3 and 336.7 um) and routed 6 nets again, and the
router stopped on u_gather.out_data[57]/SE, a scan-enable pin 80 um from
the nearest new cell, twice: routing its 96 small neighbours' nets again
did not free it. t18 also routed the pin's own net again (net8245, 12
pins); the router then stopped on two more scan-enable pins
(u_record_leg.held_record[180] and [127]), routed 361 nets again in all,
and its violations fell from 1,324 to 343 in four iterations and then
stayed at 334 for twelve. Both were stopped. On this routed block the
router does not find access to some scan-enable pins once it routes in
their region again, and nets routed again one by one in the strip's
crowded rows do not come out clean, as in the ECO rounds (t11f, t11g) and
the held-wire trial.

t19 routes every signal net again in detail on the guides of the first
route, with the changed nets on new guides and the clock nets (other than
the changed leaf) on their old wires, so that the tree keeps its wires and
latencies and the router is as free as in the route stage, where t14b's
violations went from 24,746 to 0 in 13 iterations.
t19 (``make -f flow/kdm_top/back.mk`` with ROUTE_WORK=build/kdm_top_t14b and
ECO_WORK=build/kdm_top_t19, 8 threads, beside the partition's p09) found
the same leaf and scan link at TT and SS and, on the block before the
flavour swaps, a flop output to six pins within 10 ps of the limit
(u_selector.class_size[1][373]/QN), so it added three cells: the leaf
buffer clkbuf_leaf_181_core_clk_regs_eco (BUFx12) at x = 234.7 um on the
leaf net with the 14 east sinks, and two BUFx6f, at 227.3 um (the flop's
six loads) and 336.7 um (the scan link). The router started from 25,518
violations and reached 0 in 17 iterations (71 minutes, peak 11.9 GB), and
the extraction read no slew or capacitance over at the flow's corners.
The threshold-voltage ECO then started from port skew 95.8 ps (t14bw's
started from 75.0 ps: the east sinks now come one buffer later) and ended
after 106 swaps at port skew 50.7 ps, setup +12.9 ps at SS, hold +1.8 ps
at FF and no pin over the slew limit (t14bw: 52.0 ps, +23.8 ps, +1.7 ps,
one pin). On the final database with its own extraction, the finding
script with no margin (KDM_FIX_CLOCK_MARGIN=0, KDM_FIX_DATA_MARGIN=0)
plans no edit at TT or SS.

The whole signoff run of t19 with ``--record`` (76 minutes, drc 4,102 s;
``runs/excerpts/kdm_top_t19_record_run.txt``) says SIGNOFF PASS, 29 checks
passed: setup +12.9 ps at SS (u_record_leg.west_rec_valid[0] to partition
0's rec_valid), hold +1.8 ps at FF, no pin over the slew limit (worst
0.3042 ns at SS), port skew 50.4, 49.0 and 50.7 ps at SS, TT and FF, and
clock pin slew 59.99 ps at TT on u_selector.class_size[0][317], a sink of
clkbuf_leaf_158, which t14bw read at 57.5 ps and the 1 ps margin of the
finding script left alone: routing every signal net again moved its
neighbours' coupling. It passes with 0.01 ps to spare. IR VDD 1.466% and
VSS 1.514%, 457.1 mW at TT, 3,504.4 um2 of cells. The own checks on t19
(``runs/excerpts/kdm_top_t19_own_checks.txt``) pass except the partition
of record's utilization: flat timing in func and shift at SS and FF
(setup +10.0 ps at SS, hold +1.8 ps at FF), the top's views within 5.4 ps
of flat timing, e03's within 1.4 ps, IR sum VDD 1.838% and VSS 1.910%,
SLVT share 6.62%, the withdrawn macro in none of 15 files, the shift of all
17 chains, and the top's 58 floorplan items. t19 is the top of record
(build/kdm_top_eco linked to it, ``TOP_RUN=t19``).


The top on p09's views (t20, started)
=====================================

To take the partition p09 (hold cells, 53.7%), the top must be built again
on its views. t20 runs the committed top back end from t14b's placement
with p09's views (``make -f flow/kdm_top/back.mk
KDM_PART_VIEWS=build/kdm_part_p09_views BACK_WORK=build/kdm_top_t20_back
ROUTE_WORK=build/kdm_top_t20 ECO_WORK=build/kdm_top_t20w``, 8 threads; the
views folder holds p09e's LEF, Liberty at SS, TT and FF and GDS). Its tree
came out as t14b's: port skew 50.3 ps after the tree's repair (t14b 50.4),
the same mean arrival (629.2 ps against 629.1), 2,452 hold buffers against
2,467. On the first global route it read setup -118.8 ps and hold -123.0 ps
(t14b -64.7 and -82.7) and 45 slews, and the repair brought them to setup
+7.6 ps, hold +10.0 ps and none (t14b +22.7 ps); the second global route
ended with an overflow of 651 in its layer totals (t14b 652). Detailed
routing had started when this record was written; t20 was not carried
through its route, ECO or signoff here.
