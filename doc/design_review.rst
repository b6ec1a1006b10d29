========================
Kahawai-DM design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits, errors and mode changes,
area and pin counts, timing, clock and power budgets. Only faults that could be
shown with a failing case were reported. Each finding below was fixed in the
plan, which was then frozen. A second review of the changed plan found the
three cases R2-1 to R2-3. A third review covered the architecture changes made
during implementation (the normalized start state kept in staging, the
reduced-width quotient, charging at the gearbox, both-edge reset
synchronizers, class-size writes that wait for a quiet selector, and the drain
sequence) and found R3-1 and R3-2. The cases it worked that held are listed
after the table.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Flooring the boundaries on the mantissa's grid widens an interval by up
       to one unit of 2^e per step, so the range outgrows the sequences left. Without
       a margin, two adjacent residuals of composition (50, 13, 18, 15) decode to
       the same block at P = 20.
     - serious
     - Class sizes keep m x 2^144 at most M(c) x (1 - 96^2 x 2^(1-P)), set by
       the table generator and proved in the plan (Class-size margin).
     - model tests/model/test_dr1.py (the two residuals, the widest path of
       each generated class, the reduced case N = 12 at P = 8, round trips),
       tests/model/test_config.py (margin of the committed class sizes)
   * - DR-2
     - A reciprocal of about P bits rounded down puts a boundary one below the
       exact floor. Counts (1, 1, 1, 0), N = 3, r = 6 then select amplitude 3,
       whose count is 0.
     - serious
     - RN[N] = ceil(2^34 / N), full product into stage 2, floor taken after the
       multiply by C_k (plan, Reciprocal width).
     - model tests/model/test_dr2.py (every boundary against the exact floor,
       the counter-example), ``make arith-check`` (the RTL's reduced quotient
       for every legal state), RTL assertion in kdm_lane (non-zero count), the
       composition check of every bench run. Stage 1 at SS is timed in every
       placed run since p06 and by signoff on the routed partition (p07,
       +5.8 ps worst setup at SS).
   * - DR-3
     - Slots started 96 steps apart put the second start on slot 0, which is
       still decoding its first block.
     - serious
     - Slots start at steps 0, 97 and 194 modulo 288.
     - bench run +test=startup (slot pattern of the first 300 steps), RTL
       assertion in kdm_step_ctrl (a block starts only into an idle slot)
   * - DR-4
     - step gates the whole lane clock, so a staging read that lands in a stall
       is lost and blocks are duplicated and dropped after a long gap.
     - serious
     - step gates only the recurrence registers. The input register, the
       staging read register and the staging controller run on the ungated
       clock with load enables.
     - bench run +test=gaps (group starts that stall with staging reads one
       and two cycles before the step stops, bursts, a 2,000-cycle gap), RTL
       assertions in kdm_staging_ctrl (3-cycle staging read) and kdm_lane
       (valid input register at each block start)
   * - DR-5
     - At start-up step 0 starts block 63 about 7 cycles before its record can
       reach its lane, which then stays a block behind.
     - serious
     - A start step needs all records of its group sent W = 40 cycles earlier,
       at start-up and after each stall.
     - bench run +test=startup (groups 0 to 2 under a full-rate source, again
       after a drain and after a core reset), RTL assertion in kdm_scheduler
       (start step at least W cycles after its group was sent)
   * - DR-6
     - The eight lanes of a partition start together and need eight table words
       from a single-port table in one cycle.
     - serious
     - The table is read when the record is written to staging, and the counts
       are stored with it, as the cumulative counts of its start state.
     - bench run +test=extremes (eight compositions among a partition's blocks
       of one group), RTL assertion in kdm_staging_ctrl (one table access per
       cycle)
   * - DR-7
     - A core reset during a stall leaves the gated lane flops without a clock
       edge, so they leave reset with stale state. Clearing RUN cannot reset the
       partitions' staging pointers.
     - serious
     - The partition's reset is the synchronized core reset or the drain's clear
       pulse, and the lane clock gates are open while it is low.
     - bench runs +test=core_reset (mid-traffic, during a stall and during a
       drain, from a random start state) and +test=drain (RUN set again), the
       kdm_top assertion that a partition's amplitudes stay zero after its
       reset, and the four-state Icarus run (``make four-state``). A reset
       after a scan shift is not simulated.
   * - DR-8
     - A stream of 1,000 blocks leaves the last group 24 records short. Stepping
       then stops for good and accepted blocks are never emitted.
     - serious
     - Clearing RUN drains the matcher. Pad records complete the group and
       stepping goes on until the last block has finished.
     - bench run +test=drain
   * - DR-9
     - With reset synchronizers built of synchronous-reset flops, in_ready stays
       high for about 3 cycles after core_rst_n falls and reg_ack can come late
       into reg_rst_n.
     - minor
     - Changed by R2-2. in_ready and reg_ack are registers forced low by the
       synchronized reset and fall in the cycle in which the logic enters
       reset. Words accepted before that are in-flight data and are discarded
       with it.
     - bench runs +test=core_reset, +test=reg_reset and +test=both_resets
       (each reset in each cycle of a register transfer, in_ready and reg_ack
       checked low while the logic is in reset)
   * - DR-10
     - The scan flops, hold buffers and growth after synthesis put the first
       partition outline at 57 to 67% when routed.
     - serious
     - The outline is set from the synthesized scan netlist plus the growth, for
       54% routed. Lanes also use the band beside the macro column.
     - first synthesis of kdm_part (its areas size the outline in the
       partition's flow settings), utilization check of
       scripts/check_floorplan.py on the placed partition in CI, and on the
       routed partition in ``make routed-floorplan-check``: 50.7% after routing
       (p07), from which the frozen outline is derived for 54% (plan, Frozen
       outline)
   * - DR-11
     - At about 1.6 W/mm2, one feed point per bump at a 50 um pitch drops 2.7%,
       over the top's 2.0% and the 2.5% total.
     - serious
     - Feed model of 16 um pads, each rail every 40 um, feed points on the M9
       straps under each pad, M8 and M9 straps of about 1.6 um.
     - signoff power and ir checks of kdm_top with the feed points written by
       signoff/bump_sources.py, the ir check of kdm_part, and a sum of both
       drops per rail against 2.5% (``make ir-sum``). First routed pass: the
       partition drops 0.51% on VSS (e01); the top 9.65% on VDD and 13.0% on
       VSS (t02), inside the partitions, so the finding's fix is not yet shown
       to hold; listed open in signoff/pending.
   * - DR-12
     - With staging full, words already in the pin register, leg register,
       gearbox and selector reach full partitions and overwrite unread rows.
     - serious
     - A record is charged when its block reaches the gearbox's block register,
       three cycles after the word that completes it is accepted. in_ready is
       loaded only while the charged count is at most 1,020 of 1,024, which
       covers the four accepted words not yet charged.
     - bench run +test=workload (full-rate source past the point where the
       staging fills, every block checked), RTL assertions in kdm_staging_ctrl
       (no staging write onto an unread row) and kdm_scheduler (records
       charged per partition and per lane)
   * - R2-1
     - A drain leaves a partial block in the gearbox when the stream ends inside
       a block. Its bits are never emitted and would begin the next run's first
       block, and the top's dealing and scheduler counters keep their count
       while the partitions restart theirs.
     - serious
     - The partial block is zero-filled and sent as a charged record. The clear
       pulse also resets the gearbox, dealing and scheduler counters.
     - bench run +test=drain (streams with every word count modulo 5, each
       followed by a new run from stream bit 0, and RUN set again during a
       drain)
   * - R2-2
     - An asynchronous reset assertion reaches synchronous logic at any point
       of the cycle. A table write being performed can be corrupted, and the
       tables have no reset, and the bad entry outlives the reset.
     - serious
     - Both edges of each reset are synchronized, and the logic enters reset on
       a clock edge. This changes the fix of DR-9, as the ports now fall with the
       synchronized reset rather than asynchronously.
     - bench runs +test=core_reset (core reset in each cycle of a CLASS_SIZE
       write, of a table write at eight offsets and of a table read, each
       entry read back from every partition) and +test=both_resets.
       Clock-domain crossing check of kdm_top (pending).
   * - R2-3
     - During a drain, out_valid stays high for slots whose last block has
       finished, giving about 96 cycles of stale amplitudes at the end of each
       drain.
     - serious
     - out_valid is high only in cycles that carry an amplitude of an
       unfinished block.
     - bench run +test=drain and every other run that ends in a drain (a
       valid cycle after the last amplitude of the last group fails)
   * - R3-1
     - A class-size write that reaches the core side during a drain's pad phase
       changes only the pads not yet compared, while the interface said every
       pad waits for the write.
     - minor
     - The interface now says that blocks already compared keep the old value
       (order free) and that every block sent after reg_ack uses the new one.
       The design is unchanged.
     - bench run +test=drain (a write of S1 during the pad phase of three
       drains; each block must match the old or the new class sizes, and the
       next stream the new ones)
   * - R3-2
     - This table stated the DR-12 fix as charging on acceptance, which is not
       what was built.
     - minor
     - The DR-12 row now states charging at the gearbox register with the
       threshold of 1,020.
     - RTL assertions in kdm_scheduler (records charged per partition and per
       lane never over 128 and 16) in every bench run

Cases of the third review that held, each worked cycle by cycle against the
RTL:

* the in_ready threshold in the worst arrival pattern reaches exactly 1,024
  charged records and never more;
* no lane queue holds more than 16 records;
* a table write between a record's table read and its staging write cannot
  change the counts that record carries;
* a core reset during a class-size or table write leaves either the old or the
  new value, and a repeat after reset gives the same value;
* the 15-cycle hold-off after a core reset never acknowledges one request
  twice, and a register reset alone cannot complete the next transfer with a
  stale acknowledge;
* the normalized state keeps every bit for m = 1 and m = 65536;
* dropping n3 keeps the zero-count check, because n3 = N - C3 while the counts
  sum to 96;
* the per-lane reciprocal copy is never stale after a stall;
* the reduced quotient's error stays below 1/N for every N up to 104;
* under the worst read contention a record reaches its lane input register by
  c + 28, inside the 32 cycles that W = 40 allows for;
* a table access right after the drain's clear reaches the partition in its
  first cycle out of reset, with no cycle to spare, so the reset and cfg legs
  must keep the same number of registers.

Review of the first full pass
=============================

The first full pass to GDS (partition p07 and ECO e01, top t02) was reviewed
from its records and reports. Each finding below has the case that showed
it, the fix, and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I-1
     - The plan kept top signals in the strip of about 22 um, so every
       horizontal bus of the top ran there. t02 ended global routing with an
       overflow of 326 where the legs leave the centre, and t03, spread at a
       density of 0.30, with 704.
     - serious
     - A track budget at each cut (runs, Top track budget) shows the
       selector's own logic as the largest share at the busiest cut (726 of
       1,149 nets in t02), and the legs and input bits next. The top may now
       route over the partitions on M6 and M7, and the new grid keeps a
       band of 24 um of M6 along the partitions' south edge free of straps.
       Five placements were judged at global route on the frozen outline
       (runs, Top on the frozen outline).
     - global route of t10's tree with up to 50 congestion rounds (g50): no
       overflow after 34 rounds, where ten rounds had left 612 (runs, Top on
       the frozen outline). On that route the clock wires were detoured with
       the signals (155 fF on a leaf driver's net against 48 fF after ten
       rounds; setup -619 ps), so the top keeps ten rounds and its overflow
       of about 570 (t11r), which the detailed router takes up: not closed
   * - I-2
     - Detailed routing of t02 started with overflow and without the global
       route's repair, and the detoured clock leaves gave hold -175.8 ps and
       652 slews.
     - serious
     - A scripted ECO stage on the routed top (flow/kdm_top/eco.tcl)
       repairs slew, capacitance, setup and hold in rounds, as the
       partition's does.
     - the ECO's first stage t10e1 (runs, Top on the frozen outline): the
       reroute after the repair left setup -432.2 ps, hold -56.1 ps and 460
       slews in its partial signoff run. The route stage now repairs on the
       first global route and routes again with the same rounds (t11r:
       setup -64.2 ps, hold -7.7 ps, 162 slews in its whole signoff run);
       an ECO that reroutes only changed nets lost more than it repaired
       (t11f, t11g). The threshold-voltage ECO, which changes no wire
       (t11w, flow/kdm_top/eco_vt.tcl), meets setup (+8.3 ps at SS) and
       hold (+3.0 ps at FF) in the whole signoff run, and brings the slews
       from 162 to 77, whose drivers are already of the fastest flavour.
       Those nets had read under the limit on the global route's estimate
       and up to 1.45 times more once routed: repaired to a 50% margin
       (t14b), the routed top keeps one slew pin after the same ECO and
       passes slack in a partial signoff run, but 12 clock pins of one leaf
       read 69.6 ps at TT; splitting the slowest leaves (t14c) passes the
       clock check but, done after the repair, left FF hold -21.6 ps
       (runs, Route stage with wider repair margins). Split before the
       repair and with wires bounded to 100 um (t14g), the routed top had
       no slew pin, but a branch net of the tree in the strip's middle
       doubled its wire and port skew (73.6 ps) and FF hold (-31.0 ps)
       failed after the ECO (runs, t14g routed). The route stage went back
       to t14b's settings; the whole signoff run of t14bw with --record
       passes slack (setup +23.8 ps at SS, hold +1.7 ps at FF) and keeps one
       slew pin (0.3395 ns at SS). A routed fix between the ECO and the
       threshold-voltage ECO (flow/kdm_top/eco_fix_find.tcl, eco_fix.tcl)
       buffers such nets on the routed block and routes every signal net
       again in detail on its guides, the clock tree keeping its wires;
       forms that routed only the changed nets (t16 to t18) did not route
       clean (runs, Routed fix of the last slew misses). The whole signoff
       run of t19 with --record says SIGNOFF PASS: setup +12.9 ps at SS,
       hold +1.8 ps at FF, no slew pin (worst 0.3042 ns at SS). Closed
       (t19)
   * - I-3
     - The top's grid reached each partition through M6 straps 11.68 um
       apart and was sized for 175 mW, where the partitions draw 445 mW.
       t02 dropped 9.65% on VDD and 13.0% on VSS against 2.0%.
     - serious
     - Resistance budget from feed point to M5 pin (runs, Top static drop):
       M6 and M7 straps every 2.92 um over the partitions, M8 every 5.4 um,
       M9 3.2 um wide, the partitions' M5 pins every 2.7 um, and the strip's
       top row joined to its M5 straps.
     - signoff's ir check of t10 (VDD 1.466%, VSS 1.514% against 2.0%) and
       scripts/ir_sum.py on e02 and t10 (1.838% and 1.910% against 2.5%)
   * - I-4
     - The partition's Liberty view was 544 ps optimistic at rec_data[74]
       against flat timing (t02 with e01), because write_timing_model
       measured input checks at the SDC driver's slew without derates.
     - serious
     - views.tcl writes slew tables with derates, clock-to-output before
       any other timing, and early arrivals in the fast view.
     - make view-check (every port group within 7.1 ps on t02 with e01 at
       SS and FF), make view-check-negative (a slow view read at FF fails)
   * - I-5
     - The top's rtl check listed 139 selector registers as different and
       67 without a partner, unanalysed.
     - minor
     - Yosys packs class_size and partial_count into rows and names the
       flops by row and bit; both arrays are under [[retimed]] with that
       reason. The function is unchanged.
     - rtl check of the top (every register proved on a placed top of the
       new RTL)
   * - I-6
     - The equiv check's 'tool:' row came from the top's stitching, which
       rewired the partitions' scan_in pins that the RTL tied low.
     - minor
     - The RTL draws the chain links through the partitions, and the
       stitching adds the strip's flops only between partition 7 and
       scan_out.
     - equiv check of the top (every item on a placed top), make
       scan-shift-top
   * - I-7
     - The ECO of e02 extracted parasitics in its own session after each
       round's detailed route, and extract_parasitics drops the router's
       patch wires, so e02 failed routing (Min_Area on M2, 15,908), drc
       (V1.M2.EN.2, 18,955) and lvs (13 wires missing from the GDS).
     - serious
     - Each round writes its routed block before extracting, and fill runs
       in a session of its own (flow/scripts/eco_fill.tcl).
     - signoff of e03: SIGNOFF PASS, routing, drc and lvs clean (runs,
       Partition on the frozen outline)
   * - I-8
     - t10 missed setup by 97.6 ps on 98 paths from the configuration
       block's command registers to the selector's class sizes, which cross
       the crowded middle of the strip.
     - moderate
     - The class sizes load only in PORT_SIZE, two or more cycles after the
       command registers; the SDC gives those paths two cycles (plan,
       section Exceptions), proved on kdm_config by k-induction.
     - make mcp-proof, and make mcp-proof-negative (the proof fails on a
       block that captures in PORT_SIZE)
   * - I-9
     - The detailed router leaves one M4 short inside the obstruction of
       staging macro g_pair[0].u_left (e02, e03), which signoff's decks do
       not see because the SRAMs are black boxes.
     - minor
     - A route mend stage (flow/scripts/eco_route_mend.tcl) reroutes the
       nets near a fault; on e03 it did not converge and was stopped. The
       partition p09 (hold cells in place of BUFx2) routes with no
       violation: its detailed route and its ECO's route leave the router's
       reports empty; it is not the partition of record.
     - not closed on e03, the partition of record; p09's router reports
       are empty (runs, Partition on the frozen outline, p09's record and
       release runs)
   * - I-10
     - Port skew of t02 was 180 ps against 57 ps on 57 of 260 port registers,
       and 80.7 ps on t10: the tree's branch for x = 200 to 345 um leaves the
       root westward and comes back.
     - serious
     - The top's ECO moves whole branches (delay buffers, or the
       grandparent's net) and single clock pins to nearby leaves
       (flow/kdm_top/port_skew.tcl).
     - partial signoff of t10e1: 111.4 ps, since the reroute after the
       balance changed the clock wires. The balance now runs after the tree
       on the placement estimates; t11r reads 88.9 ps at SS (whole signoff
       run). A separate tree for the port registers (t12, t13) spread as
       widely after routing, and the ECO's balance on the routed block
       (t11f) made it worse (148.6 ps in the ECO session's timing). The
       limit counts from the mean of all registers, which the earlier
       balance had not measured: the tree's two halves differed by about
       100 ps. The threshold-voltage ECO (t11w) makes the late half's trunk
       faster and the early half's slower, and the whole signoff run of
       t11w reads 48.7, 48.7 and 52.1 ps at SS, TT and FF (57 allowed);
       closed, and t14bw 52.0 ps. Clock pin slew was 69.6 ps at TT on 12
       pins of clkbuf_leaf_181 in t14bw (t11w 75.8 ps on 2 pins); the leaf
       splits that cleared it before routing (t14c, t14g) cost hold or port
       skew, since the tree's branch nets in the strip are long and their
       routes vary with its congestion (runs, t14g routed), and a split on
       the routed block that fed the new buffer from the branch net (t16)
       detoured that net (port skew 153.7 ps). t19 hangs a copy of the leaf
       buffer on the leaf net at its 14 far sinks: its whole signoff run
       reads port skew 50.4, 49.0 and 50.7 ps and clock pin slew 59.99 ps at
       TT (60 allowed) on a sink of another leaf, clkbuf_leaf_158, which
       the fix's 1 ps margin left alone. Closed (t19), with no margin left
       on that pin
   * - I-11
     - The top's Liberty view gave scan_out[16] 23.0 ps less delay than flat
       timing at SS (t10): write_timing_model takes the driver's lumped
       table, which misses the 195 um wire to the pin.
     - moderate
     - views.tcl measures every output's delay and transition at the port
       with each load of the table set there.
     - make top-view-check on t10 (every group within 7.8 ps) and make
       top-view-check-negative
   * - I-12
     - The routed partition (e03) fills 54.43% of its core against the 54%
       that its outline was sized for: the routed floorplan check fails by
       115 um2.
     - moderate
     - None landed. Hold buffers take 670 um2 (9,021 cells), nearly one on
       every scan link at FF with the 10 ps hold margin that flat timing
       needs; a tree stage at 5 ps (h5) puts in 5,878 instead of 8,114 and
       would reach about 53.8%, but leaves +3.5 ps, less than the 4 to 6 ps
       that hold loses in flat timing (runs, Partition on the frozen
       outline, utilization and the hold margin). The platform's list of
       cells not to use bars the HB hold cells with every other name that
       holds xp; KDM_PART_HOLD_CELLS=1 frees them in the back end. With
       them at the 10 ps margin, the tree stage reads 53.5% and hold +9.8
       ps (h6), and the routed, ECO'd partition p09 53.7%, whose whole
       signoff runs with --record and with --release pass (setup +12.4 ps
       at SS, hold +8.2 ps at FF). The top built on p09's views (t20)
       missed setup by 91.1 ps at partition 0's record pins and kept 5
       slew misses after its ECO. The record pins' miss is p09's view: a
       HB4xp67 hold cell behind the pin under the ~900 ps slew of the
       top's record legs, which no limit bounds at a partition pin (on
       t19's block the pin reads +192.9 ps with e03's view and -58.3 ps
       with p09's). The top of record stays t19 on e03 (runs, Hold cells of less area; Top on the
       frozen outline, t20). Each round of the partition's ECO now also
       recovers area (flow/kdm_part/eco_sizing.tcl): buffers and inverters
       with 60 ps of setup slack step down to the next-smaller cell of
       their threshold voltage, to 53.8% of the core, before hold repair,
       and a further round follows while more than 54.0% is left.
     - make routed-floorplan-check: fails on e03 (54.43%) and on p10
       (54.01%, about 4 um2 over), passes on p09 (53.7%); p11, the
       partition of the current RTL with the area recovery, fills
       53.8% and passes its 39 items, and its whole signoff run with
       --record passes (runs/excerpts/kdm_part_p11_own_checks.txt,
       kdm_part_p11_record_run.txt): closed
   * - I-13
     - The partitions' Liberty views set no slew limit on their inputs, so
       neither the top's repair nor signoff bounds the slew at a partition
       pin, while the first cell behind it is a standard cell
       characterized to 320 ps. On t19 at SS, 903 of the 1,920 data input
       pins of the eight partitions are over 320 ps: 720 of 1,464
       rec_data pins (worst 1,132 ps), 135 of 224 cfg_wdata, 35 of 48
       cfg_addr, and test_mode up to 2,382 ps with the test pins free.
       The views time those pins correctly (their checks are measured up
       to 2,560 ps of slew), but the cells inside run outside their
       characterization, and a slower first cell (p09's HB4xp67) turns the
       slew into a setup miss (I-12).
     - serious
     - flow/scripts/views.tcl writes max_transition 320 ps on every data
       input of a view (KDM_VIEW_INPUT_SLEW), which the top's repair and
       signoff then read, and the top's routed fix holds partition pins to
       it. t21, the top on p09's views with the limit, routed with no
       partition pin over 320 ps at SS (worst 287.3 ps).
     - scripts/partition_pin_slew.tcl on t19 and t21
       (runs/excerpts/kdm_top_t19_partition_pin_slews.txt,
       kdm_top_t21_routed.txt); not closed: the views of record (e03)
       carry no limit and no top has been signed off on views that do
   * - I-14
     - The top's route stage routed the repaired block a second time from
       scratch, and that global route lengthened the clock tree's branch
       nets among the repair's new buffers in the strip's centre. The port
       registers, 54.0 ps from their mean on t22's first global route,
       read 99.9 ps on its second (t21: 86.1 to 124.5 ps, and 139.6 ps
       routed, 94.0 ps after the threshold-voltage ECO's balancing,
       against 57). Clock routes from M5 up (t23) read 99.7 ps, with an
       M6 overflow of 641.
     - serious
     - KDM_GRT_INCREMENTAL=1: the repair's changed nets are routed again
       incrementally in the repair's session, every other net keeps the
       route on which the repair was judged, and the block goes to
       detailed routing without a second global route (t24: 52.0 ps on
       its repaired route).
     - the port-skew report of the route stage on t21 to t24 and t27
       (runs, Top on the frozen outline, The clock's route; The top on
       p10's routed views); not closed: t24 was not routed to the end,
       and t27, a fresh placement on p10's views, reads 87.0 ps on its
       first global route, where the west half of the tree's trunk
       takes 136 and 118 um of guides round the strip's centre against
       53 um in the east; routed alone, the clock nets take 50 um
       trunks. From t29 on the clock nets are routed, globally and in
       detail, before any other net (flow/kdm_top/clock_route.tcl), and
       the global route of the other nets keeps their wires: t29 reads
       31.2 ps on its first global route, on t27's placement and tree.
       Its detailed route stood at 54 violations after 15 iterations
       (6 h 5 min) when its session ended; the route now runs in chunks
       that each write their block (flow/kdm_top/route_chunks.sh), and
       t30, on p11's views, is the first top routed that way. Not closed
       until a routed, extracted top of that flow is measured
   * - I-15
     - A TABLE write cut by core_rst_n and reg_rst_n together was written
       in some partitions and not in others. The staging controller holds
       the cfg pulse until a cycle with no record at its input, so one
       partition can perform the write a cycle after the other seven. The
       partition reset reaches all eight in one cycle and cleared the
       pending write in that one, and with reg_rst_n the reg_clk side
       dropped the request, so nothing wrote it again.
     - serious
     - A table write still pending when the partition's reset asserts is
       performed in the reset's first cycle (kdm_staging_ctrl), so every
       partition or none performs it. The table read for a read request
       is not performed, as before, and a core reset alone repeats the
       transfer after the reset.
     - bench run +test=table_cut: both resets at their minimum lengths,
       falling in each core_clk cycle of a table write under a full-rate
       source, and the entry read from all eight partitions after each
       cut. It fails on the frozen staging controller at the tenth cut
       (TABLE[3][49] old, TABLE[0][49] new) and passes on the mended one
       (tb/README.rst). The partition of the mended RTL, p11, is signed
       off (SIGNOFF PASS with --record, own checks pass); no top of the
       mended RTL has finished its layout (t30 in detailed routing), and
       the top of record, t19 on e03, holds the fault: not closed
   * - I-16
     - The plan holds the port registers of both levels within 30 ps of
       their mean clock arrival at each corner. The sign-off command's
       clock check allows 5% of the period (57 ps), and the README and the
       top's flow gave 57 ps as the target. No check held either level to
       30 ps, and the partition's figure was not recorded. The top of
       record t19 reads 50.4, 49.0 and 50.7 ps at SS, TT and FF
       (signoff), and t26 54.0 ps on its repaired route.
     - serious
     - An own check, ``make port-skew`` (scripts/port_skew_check.tcl),
       measures every port register of core_clk at each level and corner
       against 30 ps and is a step of ``make signoff``; the flow's
       comments give the plan's figure.
     - p11, the partition of record on the current RTL, after its ECO:
       22.2, 14.6 and 12.2 ps at SS, TT and FF (442 registers), within
       30 ps (runs/excerpts/kdm_part_p11_own_checks.txt). No routed
       top of the current RTL is measured (t30, on p11's views: 57.0 ps
       on its first global route); the last routed figures (t19, t26) are
       over 30 ps, listed as pending (own:port-skew-kdm_top): not closed
