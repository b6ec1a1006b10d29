==============================================
Top back end, trial runs t02a to t02c and t02
==============================================

The top is placed again on the routed partition's views
(``make top-place``), then taken through its clock tree, routing, fill and
GDS in its own work area (``make -f flow/kdm_top/back.mk top-gds``). The
trials ran on the partition's earlier views from its clock tree, to find
the top's own problems while the partition was still routing.

Clock tree
==========

The tree builder reads each partition's insertion delay from its Liberty
view (min and max_clock_tree_path of core_clk, 332 to 428 ps at SS in the
view from the partition's tree) and balances the strip's registers against
it. After the tree and repair at both corners the trial top stood at
+89.4 ps setup and +9.1 ps hold with 2,357 hold buffers. As in the
partition, scan_en is buffered right after the tree (363 buffers on one
net), since it was constant until then.

Global route
============

t02a, on the stock 25% derate of every layer, ended its 30 rounds with an
overflow of 186, of which 152 on M6::

    M4              911006        235201           25.82%             2 /  0 / 32
    M6             2403719        191516            7.97%             3 /  0 / 152
    Total         10809580       1004570            9.29%             6 /  0 / 186
    [ERROR GRT-0116] Global routing finished with congestion.

The congested gcells lay in one row above partition 3 (y = 107.7 um,
x = 302 to 309 um), where the partitions' M6 straps leave three tracks a
gcell, and a few in the strip. The nets there are the broadcast record bits
of the west and east legs, which run along the strip to four partitions
each, pushed up over the partitions on M6 by the crowding at the partitions'
pins. M6 was 8% used in all.

t02b lowered the derate of M6 and M7 to 5% (grt_pre.tcl). It ended with an
overflow of 195, no better, so the derate was not the cause. The top now
routes with -allow_congestion and ten rounds, and leaves the residue to
detailed routing. Two further steps of the stock global-route stage then had
to change:

* the incremental route after the stage's repair ran for over 20 minutes
  without an end (a stack showed FastRoute's maze routing inside
  endIncremental), so the top skips that repair (SKIP_INCREMENTAL_REPAIR) and
  its timing is judged after detailed routing,
* ORFS ends its other incremental routes without -allow_congestion, and
  antenna repair after the congested route left the router without routes
  (EST-0005 at the next estimate_parasitics). grt_pre.tcl makes every call
  allow the overflow, and the top skips antenna repair, which the kit has no
  rules or diode cell for.

t02 then ended global routing with an overflow of 326 (M4 165, M6 83, M2 74)
at 7.0% use of the resources, and went on to detailed routing.

Detailed routing of t02 took 48 minutes on eight threads and ended with no
violation (18,046, 4,895, 3,515, 207, 9, 0 over its rounds) and no antenna
violation.

t03: spreading the strip
========================

The congestion map of t02 showed the overflow in the middle 300 um of the
strip, where its logic packed at a placement density of 0.55. t03 placed the
top at 0.30, which spread the logic from about x = 60 to 600 um. Setup after
the tree fell from +89.4 to +8.2 ps, and global routing ended worse::

    M2             1027055        275482           26.82%             1 /  0 / 51
    M4              911006        273439           30.02%             2 /  0 / 231
    M6             2584570        289171           11.19%             3 /  0 / 419
    Total         12337961       1117234            9.06%             8 /  0 / 704

The spread logic lengthened the long horizontal buses, so the demand grew
faster than the room. t03 was stopped at global route and the density went
back to 0.55. The strip's horizontal capacity for the two legs' broadcast
record buses (183 bits to four partitions each) is the limit, not the
packing of its cells.

Signoff of t02
==============

The whole run of t02 (``make signoff-top``, on the partition's views and GDS
from e01 and the feed points of signoff/kdm_top.bumps.toml) passes the
bench, coverage, mutants, gate simulation and the design checks, and fails
on what the congested routing did to the wires:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup at SS
     - -118.6 ps, 80 of 8,947 endpoints (lookup_select to bound_low in the selector)
   * - hold at SS, TT, FF
     - -175.8, -173.1, -171.7 ps; 261, 405 and 596 endpoints
   * - output hold
     - -12.6 ps at FF on out_data[75]
   * - slew
     - 652 pins over 0.32 ns at SS, worst 1.512 ns
   * - capacitance
     - 47 pins over 92.16 fF at SS, worst 114.8 fF
   * - port skew
     - 180 ps against 57 ps at SS, 57 of 260 port registers
   * - clock pin slew at TT
     - 70.1 ps against 60 ps, 7 pins (reset synchronizer)
   * - static drop
     - VDD 9.65%, VSS 13.0% against 2.0%, both inside partitions

The worst hold path shows the cause. Its capture register hangs on a leaf of
the tree whose buffer drives a detoured net (222 ps in one leaf buffer,
against about 35 ps elsewhere), so its clock arrives 300 ps after the
launching register's. The slews and the setup misses sit on the same
detoured nets. The stage's own repair after global routing was skipped, and
the ECO that repairs the partition has no counterpart at the top yet.

The drop lies inside partitions 4 and 7, at mid-height, with the feed points
on the M9 straps. The top's grid reaches each partition only through M6 and
M7 straps at a 11.68 um pitch joined to the partition's 16 M5 pin shapes per
rail; that path is the first suspect, and was not analysed further in this
pass.

DRC ran on 548 of the die's 2,738 windows and passed, as did LVS (metal
traced to the cells' and partitions' pins). The run's rtl and equiv checks
stopped on an [[inserted]] pattern that named the partitions' scan_in pins,
which signoff takes as top ports only; with it taken out they were run again
on their own (excerpt in excerpts/kdm_top_t02_signoff.txt). equiv then
passes every item but the 128 partition scan_in pins, which the top's
stitching rewires and [[inserted]] cannot name, so that row is a tool row
and the top's scan shift simulation stands in for it. rtl also lists 139
selector registers as different from the RTL, which is not analysed yet.

Flat timing of t02 with eight copies of e01 (``make flat-timing``, excerpt in
excerpts/kdm_top_t02_flat_summary.txt) agrees with the run on the
partition's Liberty for hold, and is worse for setup into the partitions
(-450.8 ps against -118.6 ps). The IR sum of both levels is 10.1% on VDD and
13.5% on VSS against 2.5% (``make ir-sum``).
