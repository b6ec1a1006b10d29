=====================================================
Partition back end, run p07 and its ECO e01
=====================================================

Run p07 takes the placed partition of p06 through scan stitching, the clock
tree, global and detailed routing, fill and GDS
(``make -f flow/kdm_part_back.mk part-final``, eight threads). The ECO e01
mends what the first whole signoff run of p07 found
(``make -f flow/kdm_part_back.mk part-eco``). Slack is at SS with 5% derates
unless a line says otherwise.

Stitching
=========

flow/kdm_part/scan_chains.tcl cuts the 9,041 flops into 16 bands of equal
count from west to east. Each chain climbs the west half of its band and comes
down the east half, from scan_in[k] to scan_out[k] on the south edge::

    [INFO FLW-0963] scan_chains: chain 0 has 565 flops
    [INFO FLW-0963] scan_chains: chain 15 has 566 flops
    [INFO FLW-0964] scan_chains: 299 unused tie cells removed

The placed and stitched partition passes the floorplan check with every scan
flop on a chain (``make floorplan-check``).

Clock tree
==========

The first attempt left scan_en at its func case value through the tree and
buffered nothing on it, because the net is constant there. The global-route
stage then ran repair_design on a net of 9,066 pins with global-route
parasitics, and each buffer it added rerouted the whole net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 9066 terminals.
    #6  rsz::Resizer::resizeToTargetSlew
    #5  est::EstimateParasitics::ensureWireParasitic
    #4  grt::GlobalRouter::updateDirtyRoutes

(a stack taken after 20 minutes without a log line). The run was stopped.
cts_post.tcl now runs repair_design on placement parasitics right after the
tree, which put 889 buffers on seven nets, scan_en among them.

The flow leaves scan_en free after the tree, so hold repair also sees the
shift paths between neighbouring flops. Those were the worst hold paths
(-78.3 ps at SI pins before repair, 6,037 endpoints) and took most of the
8,309 hold buffers. After the tree and repair the partition stood at -2.9 ps
setup and +8.8 ps hold (``4_cts_summary.txt``), with a register clock latency
of 433 ps at the slowest flop and 214 ps at the lane clock gates.

Routing
=======

Global routing had no overflow (24.8% of the M2 to M5 resources used,
595,603 um of wire). Its repair brought setup to +0.008 ps with 199 buffers
and 696 resized cells, and added 530 hold buffers. Detailed routing took
2,970 s on eight threads and 26 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - last
   * - Violations
     - 20,737
     - 2,990
     - 2,169
     - 107
     - 11
     - 3

The three that remained are M4 spacing at read_data[0] of a staging macro,
whose pin lies at the corner beside the macro stacked below it. The staging
column abuts by design, and the router cannot reach that pin clear of the
neighbour's edge. The frozen outline keeps a row between the stacked macros
(plan, section Frozen outline). No antenna violation was found.

After routing the partition holds 98,316 standard cells without fill and
taps (73,202 logic, 9,065 flops and clock gates, 7,794 buffers, 8,247 hold
buffers), 12,936 um2 of them, 1.1% SLVT. With taps and macros that is 50.7%
of the core.

Signoff of p07
==============

The first whole run (``make signoff-part``) passed setup in both modes, with
+5.8 ps at SS in func. It found:

* hold at FF of -2.9 ps on one endpoint, cfg_wdata[23] into
  u_staging_ctrl.table_write_data[23], in both modes,
* two pins 5% over their Liberty slew limit, on amp_data[1]'s flop
  (0.3355 ns against 0.32 ns),
* 13 scan_out ports joined to a flop with no port buffer, because stitching
  had connected the last flop of each chain straight to its port.

ECO e01
=======

flow/kdm_part/eco.tcl reads 5_route.odb with the parasitics that the final
report extracted from it, buffers the 13 scan_out ports, runs repair_design
with a 10% slew margin and hold repair with a 10 ps margin, legalizes, and
routes again every net on a new, resized or moved cell (global route
incremental, then detailed route)::

    [INFO FLW-0981] eco: 13 scan_out ports buffered
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 411 hold buffers.
    [INFO FLW-0982] eco: 2984 nets to route again

The first detailed route of the ECO stopped in its second round::

    [ERROR DRT-1231] Pin g_lane\[5\].u_lane/input_residual\[124\]$_DFFE_PP_/SI does not have access point

The flop's SI net had a new hold buffer, and the old wires of its
neighbours left the pin no access. eco.tcl now also routes again the nets of
every cell within about 5 um of a changed one (50,050 nets in all). The
detailed route then took 20,737 violations in its first round down to the
same three M4 spacing violations as p07, with no antenna violation. The
whole stage took 65 minutes on eight threads.

Signoff of e01
==============

The whole run of the ECO's layout (``make signoff-part SIGNOFF_ARGS=--record``,
figures in runs/signoff.csv) passes 22 checks, gate simulation of both
netlists, equivalence, crossings, DRC and LVS among them:

.. list-table::
   :header-rows: 1

   * - Item
     - p07
     - e01
   * - setup at SS (func)
     - +5.8 ps
     - +7.0 ps
   * - hold at FF
     - -2.9 ps (1 endpoint)
     - +8.5 ps
   * - slew over the Liberty limit
     - 2 pins (0.3355 ns)
     - 2 other pins (0.3288 ns, 0.3258 ns)
   * - scan_out ports without a buffer
     - 13
     - 0
   * - M4 spacing
     - 3
     - 3
   * - VSS drop (limit 0.5%)
     - 0.510%
     - 0.510%
   * - cell area
     - 12,936 um2
     - 12,979 um2
   * - power at full activity
     - 55.6 mW
     - 55.6 mW

The partition stays open on its size (82,349 cells against 69,000), the
three M4 violations, the VSS drop at the table macro and the two slews. The
views for the top were written from e01, one corner a session, from its
SPEF: worst setup +7.0 ps and hold +24.9 ps at SS, hold +8.5 ps at FF.
Not run on e01: a second ECO round for the two slews.
