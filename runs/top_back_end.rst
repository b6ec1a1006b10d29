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
