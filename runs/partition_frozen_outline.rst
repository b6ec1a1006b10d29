=================================================
Partition on the frozen outline, p08 and ECO e02
=================================================

Run p08 builds the partition on the frozen outline, 83.808 x 328.32 um,
from the unchanged netlist (``make part-place``, then
``make -f flow/kdm_part_back.mk part-final``, eight threads). Against p07 it
has a gap of two rows between stacked staging macros, M5 straps every 2.7 um
per rail instead of 5.4 um, and 90 groups of spare gates. The ECO e02 then
mends the routed partition in rounds (``make -f flow/kdm_part_back.mk
part-gds part-views``).

Floorplan and placement
=======================

The macros stand as placed by flow/kdm_part/macros.tcl, the table below the
column and a gap of 1.056 um between stacked macros (place_macro puts the
macros on the M4 track grid, so the two rows of 1.08 um come out 24 nm
short)::

    [INFO FLW-0922] macros: u_table_ram.u_macro at (0.540 112.320) MY
    [INFO FLW-0922] macros: g_pair\[0\].u_left.u_macro at (0.540 119.904) MY
    [INFO FLW-0922] macros: g_pair\[0\].u_right.u_macro at (0.540 142.560) MY

flow/scripts/spare_cells.tcl put in 90 groups of ten gates and a tie cell
(990 cells) after global placement::

    [INFO FLW-0943] spare cells: 90 groups of 10 gates and a tie cell, 990 cells
    [INFO FLW-0930] cells 91901, flops 9041, cell area 11999.4 um2, macro area 1532.4 um2, core 27027.2 um2, utilization 50.1%

The spares were marked don't-touch before their supply pins were joined,
and global_connect skips such cells (ODB-0383), so their VDD and VSS pins
stayed open in p08's database; the rails touch them in the layout. The
script now joins the supplies first, and the ECO joined the 1,980 open pins
of p08 (FLW-0984).

Clock tree and routing
======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (8 threads)
   * - clock tree, repair at SS and FF, hold margin 10 ps
     - 6,500 hold endpoints, 8,114 hold buffers
     - 6.5 min
   * - global route
     - no overflow
     - 13.7 min
   * - detailed route
     - no violation, 28.6 GB peak
     - 43.0 min
   * - final report
     - 14,661 um2, 54% of the core
     - 3.2 min

ECO e02
=======

flow/kdm_part/eco.tcl buffers the scan_out ports, repairs slew and
capacitance with a 20% margin and hold with 10 ps on the extracted
parasitics, and routes again. It then extracts the result and repeats while a
slew or capacitance is over, up to three rounds.

The first attempt rerouted the nets of the changed cells and their
neighbours within 2 um, as e01 did (47,465 nets), and stopped after
45 minutes::

    [ERROR DRT-1231] Pin g_lane\[7\].u_lane/s2_residual\[1\]$_DFF_P_/SI does not have access point

Each round now routes every signal net again from the incremental global
route, which takes about 40 minutes a round.

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Detailed route
     - Violations after extraction
   * - 1
     - 11 scan_out buffers, 23 buffers on 17 slew nets, 321 hold buffers
     - no violation
     - 9 slews, no capacitance
   * - 2
     - 9 buffers on 6 nets, 3 resized, 82 hold buffers
     - one M4 short left
     - 2 slews, no capacitance
   * - 3
     - 117 cells changed
     - one M4 short left
     - none

The short left by round 3 lies between net14744 and the east edge of
g_pair[0].u_left at x = 17.22 um, y = 133.63 um on M4, the same class of
fault as e01's at the stacked macros::

    violation type: Short
        srcs: net:net14744 inst:g_pair\[0\].u_left.u_macro
        bbox = (17.2210, 133.6320) - (17.2600, 133.6560) on Layer M4

An attempt to route that net alone in a new session, from 6_1_fill.odb,
failed: the detailed router found no usable guides there and broke the
connectivity of most nets (checkConnectivity), so its result was not written.
e02 is therefore the layout of round 3 with this one short, and its final
report, GDS and views at SS, TT and FF come from it. The gap of two rows
between stacked macros did not keep the router's M4 wires off the macro's
edge, so the fault needs a routing blockage or pin-access fix at the macro
edge rather than more space.

Signoff of e02
==============

The whole run (``make signoff-part SIGNOFF_ARGS=--record``) passes 22
checks, among them slack (setup +3.3 ps at SS, hold +9.3 ps at FF), size
(82,349 of 166,000 cells), ir (VDD and VSS within 0.5% over the 31 M5 pin
shapes a rail), electrical (no slew or capacitance over), equiv, rtl,
gatesim and the bench. Power at TT is 55.6 mW. It fails on routing, drc and
lvs, with the same cause::

    fail rules/Min_Area/M2: 15908 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 18955 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS

flow/kdm_part/eco.tcl extracts the routed block after each round to count
the slews left (kdm_eco_extract), in the same session, and that extraction
drops the detailed router's patch wires from the database that the ECO then
writes. e01's ECO did not extract in its session and was clean. The
extraction must move out of the ECO's session (write the database, extract
in a session of its own) before the next ECO run.


e03: the ECO with its block written before extraction
=====================================================

e03 repeats e02 from p08 with the fix of commit 479e38d: each round writes
6_0_eco.odb before it extracts, and fill runs in a session of its own
(flow/scripts/eco_fill.tcl). The three rounds made the same repairs as in e02,
and round 3 again left 0 slews and capacitances over and one M4 short
between net14744 and the east edge of g_pair[0].u_left at (17.22, 133.63).
net14744 joins the wd_in[18] pins of g_pair[0].u_left and g_pair[1].u_left
to a BUFx2 placed by the ECO. The short lies on an M4 track between two of
the macro's pins, 39 nm inside its M4 obstruction.

The whole run of e03 (``make signoff-part SIGNOFF_ARGS=--record``, excerpt
in excerpts/kdm_part_e03_signoff.txt) says SIGNOFF PASS with 28 checks
passed, after the pending rows of routing, drc and lvs were removed (the
first run of e03 failed only on those rows, since nothing failed under them).
Its figures equal e02's: setup +3.3 ps at SS, hold +9.3 ps at FF, 55.6 mW at
TT, 88,121 cells after synthesis.

signoff treats the SRAMs as black boxes with their LEF pins, so its routing
and drc checks do not see the short against the macro's obstruction that
the detailed router reports. We tried to clear it with a route mend stage
(flow/scripts/eco_route_mend.tcl) on e03's block: take the wires off the 28
nets with a pin within 2 um of the fault and route them again from an
incremental global route. The detailed router stopped with DRT-1231 on
g_lane[6].u_lane/s1_residual[67]$_DFF_P_/SE, a pin whose net kept its
wires; after freeing that instance's nets it stopped again on
g_lane[7].u_lane/s2_r[19]$_DFF_P_/SI, and the first pass of each try ended
with more faults than the last (387, 340, 604), so the run was stopped after
48 minutes. e03 stays the final partition, with the short listed as open in
the README. The partition's flow does not run the mend stage, so that it
rebuilds e03; the top's ECO keeps it, and it does nothing on a clean route.
A fix at the cause would keep the router's M4 off the macro's pin column,
for example with a routing blockage over the last 0.1 um of each staging
macro's pin edge, in a new route of the partition.


Utilization of the routed partition and the hold margin (h5)
============================================================

The routed floorplan check holds the partition to 54% of the core (cells,
taps and macros over 27,027.2 um2), and e03 reads 54.43%: 115.4 um2 over.
Cell area by kind in e03's final database (``openroad -python``, counting
instances by name; fill and decap left out, as in the check):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share of the core
   * - logic (synthesized, resized)
     - 86,443
     - 11,765.1
     - 43.53%
   * - SRAM macros
     - 5
     - 1,532.4
     - 5.67%
   * - hold buffers
     - 9,021
     - 670.4
     - 2.48%
   * - clock tree
     - 1,683
     - 284.1
     - 1.05%
   * - slew and capacitance repair
     - 1,300
     - 242.4
     - 0.90%
   * - well taps
     - 4,054
     - 118.2
     - 0.44%
   * - spare cells
     - 990
     - 97.1
     - 0.36%

Of the 9,021 hold buffers the tree stage put in 8,114 (54.05% of the core
after it), the global route's repair 470 and the ECO the rest. Nearly every
scan link between neighbouring flops needs one at FF with the 10 ps hold
margin, which the partition keeps because hold inside a block reads 4 to 6
ps worse in flat timing than alone (flat timing of t11w with e03: hold
+2.9 ps at FF against the partition's +9.3 ps alone).

Trial h5 repeated the tree stage from p08's stitched placement with a hold
margin of 5 ps (``make -f flow/kdm_part_back.mk BACK_WORK=build/kdm_part_h5
HOLD_SLACK_MARGIN=5 ORFS_CORES=4``, tree stage only)::

    [INFO RSZ-0046] Found 4795 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5878 hold buffers.

    tree stage            hold buffers   area (um2)   utilization   worst hold at FF
    p08, 10 ps margin     8,114          591.5        54.05%        +8.5 ps
    h5, 5 ps margin       5,878          428.5        53.44%        +3.5 ps

The 163 um2 that h5 saves would bring the routed partition under 54%, but
its +3.5 ps is less than the 4 to 6 ps that the partition loses in flat
timing, so hold would fail at the top. The 54% target and the hold margin
that flat timing needs are in conflict on this netlist and outline; the
partition stays at 10 ps and 54.43%, and the target is listed as open.
A margin between the two (6 to 7 ps), or hold buffers of less area per
picosecond, would need a new partition route, ECO and views, and the top
built again on them; h5 went no further than the tree stage.


Hold cells of less area (h6)
============================

The platform's list of cells not to use bars every name with ``xp`` in it,
and with them the hold cells HB1xp67 to HB4xp67, so every hold buffer of
p08 and e03 is a BUFx2. Trial h6 repeated the tree stage of p08's stitched
placement (same md5 as h5's) with the 10 ps margin and a list that bars the
other ``xp`` cells by name and frees the HB cells (``make -f
flow/kdm_part_back.mk BACK_WORK=build/kdm_part_h6 ORFS_CORES=4
ORFS_DONT_USE=...``, tree stage only; the setting is now
``KDM_PART_HOLD_CELLS=1`` in flow/kdm_part_back.mk)::

    [INFO RSZ-0046] Found 6514 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5280 hold buffers.

    tree stage            hold buffers          area (um2)   utilization   worst hold at FF
    p08, 10 ps margin     8,114 BUFx2           591.5        54.05%        +8.5 ps
    h5, 5 ps margin       5,878 BUFx2           428.5        53.44%        +3.5 ps
    h6, 10 ps margin      5,280 HB4xp67         538.8        53.5%         +9.8 ps

(utilization by the floorplan check on each 4_cts.odb; h6's tree summary
reads setup +0.2 ps and hold +9.8 ps.) h6 keeps the hold margin that flat
timing needs and comes within 0.1 point of h5's utilization, so the
partition's third attempt at 54% is p09: h6's tree stage routed, repaired
and mended by the ECO as e03 was, with ``KDM_PART_HOLD_CELLS=1``.


p09: h6's tree stage routed, with the ECO
-----------------------------------------

p09 continued from h6's tree stage (its 4_cts.odb copied, since h6 ran
with the same list of cells on make's command line) through the global
route's repair, detailed routing, the final report and the ECO, with
``KDM_PART_HOLD_CELLS=1`` at 8 threads (``make -f flow/kdm_part_back.mk
BACK_WORK=build/kdm_part_p09 ECO_WORK=build/kdm_part_p09e
KDM_PART_HOLD_CELLS=1``, then the views and the GDS in p09e). The global
route's repair added 205 hold buffers (53.6% after it); detailed routing
ended at 0 violations; the ECO changed 379 cells, routed every net again
(21,878 violations to 0 in 7 iterations) and left no slew or capacitance
over. The final database holds 5,604 HB4xp67 (571.9 um2) and one HB1xp67
where e03 held 9,021 BUFx2 (670.4 um2).

A whole signoff run on p09 (``signoff run signoff/kdm_part.toml --out
build/signoff/kdm_part.p09 -j 4``, with build/kdm_part_eco linked to p09e
for the run; not recorded) said SIGNOFF PASS, 29 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - e03 (record)
     - p09
   * - setup, SS
     - +3.3 ps
     - +12.4 ps
   * - hold, FF
     - +9.3 ps
     - +8.2 ps
   * - utilization (signoff)
     - 54.43%
     - 53.70%
   * - cell area
     - 13,059.5 um2
     - 12,863.2 um2
   * - placed cells
     - 99,445
     - 95,939
   * - static drop
     - 0.396%
     - 0.396%
   * - power at TT
     - 55.6 mW
     - 55.1 mW

The routed floorplan check reads 53.7% on p09's 6_final.odb (PASS, bound
54%; 39 passed, 0 failed). p09's hold at FF (+8.2 ps) keeps more than the 4
to 6 ps that flat timing takes. The top of record is built and timed on
e03's views, so p09 is not the partition of record yet: taking it means
building the top again on its views, which was not done here.


p09's record and release runs, and why e03 stays
-------------------------------------------------

For a while p09 was taken as the partition of record (commit 71153d0:
``KDM_PART_HOLD_CELLS=1`` by default, ``PART_RUN=p09``, build/kdm_part_eco
holding p09's ECO and the views beside the placed partition p09's). Its
whole signoff run with ``--record`` (``signoff run signoff/kdm_part.toml
-j 6 --record``, runs/excerpts/kdm_part_p09_record_run.txt) says SIGNOFF
PASS, 28 checks passed (record not compared, since the run wrote it), and a
whole run with ``--release`` against that record
(runs/excerpts/kdm_part_p09_release.txt) says SIGNOFF PASS, 29 checks
passed. The figures: setup +12.4 ps at SS,
hold +8.2 ps at FF, 12,863.2 um2 of cells, 439,745 um of wire, 55.13 mW at
TT, static drop VDD 0.372% and VSS 0.396% (at u_table_ram.u_macro),
utilization 53.70%. These are p09's figures of the unrecorded run above, to
the digit. The router's own reports of p09's detailed route and of its
ECO's route are empty (no violation), so the M4 short that e03's report
kept inside g_pair[0].u_left's obstruction (design review I-9) is not in
p09. The own checks on p09's final netlist pass: the shift simulation of
its 16 chains (``make scan-shift-part``, 9,041 flops, 822 shift cycles,
Icarus), the fault simulation (``make fault-coverage``: 99.43% fault
coverage, 100.00% test coverage, runs/fault_coverage.rst) and the staging
read's three stages (``part-rebank``: +695.1, +650.5 and +544.7 ps at SS,
runs/excerpts/kdm_part_p09_rebank_paths.txt).

The committed back end rebuilt p09's first two stages byte for byte. A make
of the rebank target, run before the work area had its stitch key, started
the back end again in build/kdm_part_back at 8 threads with the default
``KDM_PART_HOLD_CELLS=1``; it was stopped in its global route. Its stitched
placement and its 4_cts.odb have the md5 of h6's (aee0b888... and
7d0072c8...), although h6 ran at 4 threads with the cell list on make's
command line. p09's route and ECO were not rebuilt by it, and the later
stages in build/kdm_part_back are p09's own.

The top built on p09's views (t20, runs/top_frozen_outline.rst) missed setup
by 91.1 ps at SS at partition 0's record pins and kept 5 slew misses after
its ECO. So e03 stays the partition of record, under the signed-off top
t19: ``KDM_PART_HOLD_CELLS`` is 0 by default again, ``PART_RUN=e03``, the
work areas hold e03 again, and runs/signoff.csv holds e03's rows as its own
``--record`` run wrote them (p09's rows were taken out). p09 remains the
partition that meets 54%, signed off alone.

p09's views with the input slew limit, from the committed flow
---------------------------------------------------------------

With the work areas linked to p09's again (build/kdm_part_back to
build/kdm_part_p09, build/kdm_part_eco to build/kdm_part_p09e) and
``KDM_PART_HOLD_CELLS=1``, ``make part-views`` at 170b0d4 wrote the three
Liberty views, the abstract and the GDS once more from p09's ECO'd block,
one corner a session; all five are equal byte for byte to
build/kdm_part_p09_views_lim, on which t21 to t24 are built. Only the view
stage ran: p09's stitched placement and tree stage had been written again
(equal by md5, above) after its route, so the stage files from the global
route on were given their old order of dates by hand first. A first
attempt, before that, started p09's global route again and was stopped in
its pin access; it wrote nothing but the global route's log, which holds
only that stopped run. A whole signoff run with ``--release`` on these
work areas (``signoff run signoff/kdm_part.toml --release -j 6``,
runs/excerpts/kdm_part_p09_release_views_lim.txt) says SIGNOFF PASS, 29
checks passed, with p09's figures to the digit. The work areas were then
linked to e03's again, and the views beside the placed partition are e03's.

p10: the partition of the mended staging controller
====================================================

p10 is the partition of the current RTL (design review I-15), laid out by
``make part-views`` at 8 threads with the committed flow's defaults
(``KDM_PART_HOLD_CELLS=1``). Its tree stage put in 5,758 hold buffers; its
detailed route ended at 0 violations in 84 minutes (peak 28.4 GB). The
port-skew check on its routed block read 20.7, 14.9 and 13.3 ps at SS, TT
and FF (442 registers, within the plan's 30 ps).

The final report's extraction leaves 258 pins over the 320 ps slew limit
(a timer session on 6_final.odb with 6_final.spef at both corners). The
ECO's round 1 (flow/kdm_part/eco.tcl: scan_out buffers, repair_design,
hold to 10 ps, every signal net routed again from the incremental global
route) reached 0 router violations in 8 iterations (104 minutes in all)
and left 244 pins over the limit. 238 of them lie on one net in each of
lanes 0 to 6 of u_quotient: an INVx1 fed by a tie cell, whose constant 1
reaches 33 gates over about 40 um, at 472 to 552 ps on the driver. The
other six are within 4 ps of the limit on repeater nets. repair_design
finds 8 violations in that session and does not treat the constant nets,
so the ECO now runs its later rounds as a stage of their own
(flow/kdm_part/eco_late.tcl, from round 1's saved block), and each later
round sizes up the inverter or buffer that drives a net still over the
limit.

Round 2, first form (p10r2t): 4 cells resized and 8 buffers put in by
repair_design, the seven INVx1 sized to INVx3 (worst slew 185 to 241 ps on
round 1's parasitics), 32 hold buffers; 139 changed cells, and only their
nets and those of the cells within 2 um routed again (6,954 nets). The
router stopped twice with DRT-1231 on flop SE pins (g_lane[5]
s2_residual[131], g_lane[4] s1_residual[41]) and its retry freed 179 nets
each time. The third try went from 17,961 violations to 7,616 by its 4th
iteration and stayed there until its 64th, each later iteration taking no
time (1 h 10 min for the try). The extraction afterwards read 0 slew and 0
capacitance violations, but the router's report holds 7,616 markers over
the whole partition (Short 3,171, Lef58EolKeepOut 2,942, Metal Spacing
836, Lef58SpacingEndOfLine 439, Lef58CutSpacingTable 152, Cut Short 76,
mostly on M2). The flow went on to write views and a GDS from that block;
they were not used. Round 2 now routes every signal net again, as round 1
does.

Round 2 (flow/kdm_part/eco_late.tcl from round 1's saved block, ``make
part-views``, 8 threads): the same 139 changed cells (4 resized and 8
buffers by repair_design, the seven INVx1 to INVx3, 32 hold buffers), then
every signal net (96,043) routed again from 23,208 violations to 0 in
seven passes (1 h 30 min, peak 31.2 GB). The round's extraction reads 0
slew and 0 capacitance violations (FLW-0983), so no third round ran. The
flow then wrote the fill, the final report, the GDS and the three views,
one corner a session.

p10's whole signoff run with ``--record`` (``signoff run
signoff/kdm_part.toml -j 6 --record``, runs/excerpts/kdm_part_p10_record_run.txt)
says SIGNOFF PASS, 28 checks passed; it wrote the partition's rows of
runs/signoff.csv. Its figures: setup +0.3 ps at SS, hold +8.6 ps at FF,
12,948.1 um2 of cells, 454,338 um of wire, 55.46 mW at TT, static drop
0.397% (2.78 mV), port skew 17.9 ps and clock skew 45.9 ps in the clocks
check, 88,428 cells at synthesis, and utilization 54.01% in its placement
check, whose bar is wider than the plan's.

Own checks on p10 (runs/excerpts/kdm_part_p10_own_checks.txt): the
port-register skew reads 22.1, 14.1 and 12.2 ps from the mean of 442
registers at SS, TT and FF (limit 30 ps, PASS at each corner). The routed
floorplan check fails one item of 39: the partition fills 54.01% of its
core (cells, taps and macros; 13,066.3 um2 of cells and 1,532.4 um2 of
macros on 27,027.2 um2), about 4 um2 over the 54% bound; p09, with the
same flow on the frozen RTL, read 53.7%. The ECO's two rounds put in
200 hold buffers (168 and 32), 25 repeaters (17 and 8) and 7 scan_out
buffers and sized 11 cells, and the tree stage put in 5,758 hold buffers
against h6's 5,280. The miss is listed, not
mended: taking 4 um2 out needs another ECO round that routes every net
again (about 100 minutes), new views, and the top built again on them.


p11: the partition of the mended staging controller within 54%
================================================================

p11 is the partition of the current RTL laid out again with the ECO whose
rounds also recover area (flow/kdm_part/eco_sizing.tcl, commit 6a2fa3b):
``make part-place`` at 8 threads, then ``make -f flow/kdm_part_back.mk
ORFS_CORES=12 part-gds part-views`` from an empty build folder. Placement
and the tree stage ran with the same scripts as p10 (5,758 hold buffers in the tree stage, as in p10). The
detailed route went from 22,578 violations to 0 in six iterations
(1 h 11 min, peak 31.2 GB). Before the ECO the partition fills 53.936% of
its core.

Each ECO round runs kdm_round_repairs on the round's extraction:
repair_design at 20% slew and capacitance margins, the drivers of nets
still over the slew limit sized up, repair_timing -setup with a 5 ps
margin, area recovery, and hold repair to 10 ps. Area recovery steps a
buffer or inverter down to the next-smaller cell of its threshold voltage
where every pin keeps 60 ps of setup slack and the input net 15 ps of
hold slack, keeps the step only where setup keeps 30 ps and the output
net's slews stay within 256 ps, and skips clock, spare and don't-touch
cells and the drivers of macro pins; it stops at 53.8% of the core. A
round then legalizes and routes every signal net again, and the next
round follows while a slew or capacitance miss, negative setup slack or
more than 54.0% utilization is left (FLW-0937), up to three rounds.

- Round 1 (flow/kdm_part/eco.tcl): 7 scan_out ports buffered, 17
  repeaters in 13 nets, the seven INVx1 drivers of the constant nets
  sized to INVx2 or INVx3, 3 setup endpoints mended by 28 threshold-voltage
  swaps, 1,806 cells sized down (36.7 um2, 53.936% to 53.800%), 168 hold
  buffers; 53.863% after the repairs, 2,335 cells changed. Every signal
  net (96,003) routed again: 22,961 violations, then 4,005, 3,026, 128, 4
  and 0 (1 h 20 min, peak 32.7 GB). Its extraction leaves 4 slew misses,
  worst setup slack +4.9 ps.
- Round 2 (flow/kdm_part/eco_late.tcl): 28 repeaters in 19 nets and 4
  cells resized by repair_design, no constant-net driver left to size, 1
  setup endpoint mended by one cell sized up, 1,284 cells sized down
  (20.0 um2, 53.874% to 53.800%), 48 hold buffers; 53.818% after the
  repairs, 1,507 cells changed. Every signal net (96,079) routed again:
  22,996 violations, then 3,677, 3,213, 148, 4, 1, 1 and 0 (the router's
  own time 1 h 0 min, peak 34.0 GB). Its extraction leaves no slew or
  capacitance miss, worst setup slack +9.0 ps, 53.818% (FLW-0937), so no
  third round ran.

The flow then wrote the fill, the final report, the GDS and the three
views, one corner a session; the whole back end, from the placed
partition to the views, took 5 h 2 min on 12 threads (15:52 to 20:54 by
the run's log). ``python3 scripts/check_floorplan.py
build/kdm_part_eco/results/asap7/kdm_part/base/6_final.odb --level
kdm_part --util-max 54`` (the partition's half of make
routed-floorplan-check) passes its 39 items: 53.8% of the core (cells,
taps and macros), 12,895 um2 of cells without taps
(runs/excerpts/kdm_part_p11_own_checks.txt). The layout picture
doc/img/kdm_part_route.png is drawn from p11's GDS.

p11's whole signoff run with ``--record`` (``signoff run
signoff/kdm_part.toml -j 6 --record``, 63 minutes beside the top's t30,
runs/excerpts/kdm_part_p11_record_run.txt) says SIGNOFF PASS, 28 checks
passed; it wrote the partition's rows of runs/signoff.csv. Its figures:
setup +9.0 ps at SS (p10: +0.3 ps), hold +8.1 ps at FF (p10: +8.6 ps),
12,895 um2 of cells, 454,330 um of wire, 55.40 mW at TT, static drop
0.397% (2.78 mV), port skew 18.0 ps and clock skew 46.3 ps in the clocks
check, 82,661 cells without buffers and ties, 88,428 at synthesis.

Own checks on p11 (same excerpt file): the port-register skew reads 22.2,
14.6 and 12.2 ps from the mean of 442 registers at SS, TT and FF (limit
30 ps, PASS at each corner); the shift simulation of the final netlist
passes its 16 chains (9,041 flops, 822 shift cycles, Icarus); the
stuck-at estimate reads 99.37% fault coverage and 100.00% test coverage
(runs/fault_coverage.rst, section p11). p11 is the partition of record.


Rebuild of the partition from a clean checkout (stopped)
========================================================

A clone of commit d305064 with its own empty build folder ran
``make part-place`` and then ``flow/kdm_part_back.mk`` through detailed
routing (8 threads), beside the top's runs. Its 3_place.odb and the
stitched 3_place.odb have the md5 of the ones that e03 was built from. Its
4_cts.odb differs by md5 but not in content: the same 8,114 hold buffers,
cell area and tree summary, and DEF files written from both differ only in
the order in which the supply nets list their cell pins. The run was
stopped at the start of its ECO, to give the cores to the top's signoff
run, so the routed partition, e03's ECO and views were not rebuilt from the
clean checkout.
