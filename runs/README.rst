====
Runs
====

Every run of the physical flow that decided something is listed here, the
failed ones too. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 35 ps setup uncertainty. Up to t01 it is the flow's own figure
after placement with ideal clocks; for routed runs it is the whole signoff
run's, with extracted parasitics and the corner named. Area is standard-cell
area without macros, fill and taps. Report excerpts lie in runs/excerpts/,
and runs/signoff.csv holds the figures that signoff records.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (synth)
     - Area (um2)
     - Util.
   * - p01
     - kdm_part
     - placement
     - -293.2
     - -172,484
     - n/a
     - 0 (trial global route)
     - not routed
     - 93,348
     - 11,696
     - 51.4%
   * - p02
     - kdm_part
     - placement
     - -384.3
     - -250,460
     - -0.1
     - not run
     - not routed
     - 90,934
     - 11,445
     - 50.4%
   * - p03
     - kdm_part
     - placement
     - -174.1
     - -120,689
     - -1.9
     - not run
     - not routed
     - 91,085
     - 11,327
     - 49.5%
   * - p04
     - kdm_part
     - placement
     - -18.6
     - -48.8
     - -2.5
     - not run
     - not routed
     - 88,732
     - 11,299
     - 45.6%
   * - p05
     - kdm_part
     - placement
     - -14.6
     - -24.7
     - -2.4
     - not run
     - not routed
     - 88,732
     - 11,299
     - 47.1%
   * - p06
     - kdm_part
     - placement
     - +8.8
     - 0
     - -1.4
     - not run
     - not routed
     - 88,126
     - 11,233
     - 46.7%
   * - v01
     - kdm_part
     - clock tree, views
     - +0.5
     - 0
     - +10.0
     - not run
     - not routed
     - 88,126
     - +2.0% (3,839 hold buffers)
     - 48%
   * - t01
     - kdm_top
     - placement
     - +143.8
     - 0
     - -3.7 (fast)
     - not run
     - not routed
     - 17,117
     - 2,361
     - 16.4% of strip

   * - p07
     - kdm_part
     - GDS, whole signoff run
     - +5.8 (signoff, SS)
     - 0
     - -2.9 (signoff, FF)
     - 0
     - 3 (M4 spacing)
     - 98,316 (routed)
     - 12,936
     - 50.7%
   * - e01
     - kdm_part
     - ECO on p07, GDS, whole signoff run
     - +7.0 (signoff, SS)
     - 0
     - +8.5 (signoff, FF)
     - n/a (incremental)
     - 3 (M4 spacing)
     - 98,743 (routed)
     - 12,979
     - 50.8%
   * - t02
     - kdm_top
     - GDS, whole signoff run
     - -118.6 (signoff, SS)
     - -2,704 (80 endpoints)
     - -175.8 (signoff, SS), -171.7 (FF)
     - 326 (global route)
     - 0
     - 21,353 (routed)
     - 3,139
     - 18.5% of strip
   * - t03
     - kdm_top
     - global route, stopped
     - +8.2 (after tree)
     - 0
     - +8.3 (after tree)
     - 704
     - not routed
     - 17,117
     - n/a
     - n/a

   * - p08
     - kdm_part
     - frozen outline, routed
     - not timed alone
     - n/a
     - 8,114 hold buffers at the tree
     - 0
     - 0
     - 98,964 (after global route)
     - n/a
     - 54% (final report)
   * - e02
     - kdm_part
     - ECO on p08 in three rounds, GDS, views
     - +3.3 (signoff, SS)
     - 0
     - +9.3 (signoff, FF)
     - n/a (incremental)
     - 1 (M4 short at a staging macro)
     - 88,121 (synth)
     - 13,059
     - 54% (p08 final report)
   * - e03
     - kdm_part
     - ECO on p08 again, block written before extraction; whole signoff run
     - +3.3 (signoff, SS); SIGNOFF PASS
     - 0
     - +9.3 (signoff, FF)
     - n/a (incremental)
     - 1 (the same M4 short, inside the macro's obstruction; signoff's decks do not see it)
     - 88,121 (synth)
     - 13,059
     - 54% (p08 final report); 54.43% by the routed floorplan check
   * - h5
     - kdm_part
     - tree stage of p08 again with a 5 ps hold margin (trial, not routed)
     - -6.9 (after tree)
     - -14.5
     - +3.5 (after tree, FF)
     - n/a
     - n/a
     - 5,878 hold buffers at the tree
     - n/a
     - 53.44% after the tree (p08 54.05%); partition_frozen_outline.rst
   * - t04 to t09
     - kdm_top
     - global route trials on the frozen outline
     - n/a
     - n/a
     - n/a
     - 1,513 (t04) to 524 (t09); top_frozen_outline.rst
     - not routed
     - 17,348
     - n/a
     - n/a
   * - t10
     - kdm_top
     - frozen outline, routed
     - -97.6 before ECO (ECO session, SS)
     - n/a
     - 674 endpoints before ECO
     - 612 (global route)
     - 0
     - 17,348
     - n/a
     - 17.2% of strip (placed)
   * - g50
     - kdm_top
     - t10's tree, global route with up to 50 congestion rounds
     - n/a
     - n/a
     - n/a
     - 0 after 34 rounds
     - not routed
     - 17,348
     - n/a
     - n/a
   * - t10e1
     - kdm_top
     - ECO stage 1: t10's placement repaired, routed again (30 rounds)
     - -432.2 (partial signoff, SS)
     - n/a
     - -56.1 (partial signoff, FF)
     - 5 gcells (2D), 510 (layers)
     - 0
     - 17,340
     - 3,243
     - n/a
   * - t10e2
     - kdm_top
     - ECO stage 2 on t10e1, routed again; not kept
     - -297.6 (partial signoff, SS)
     - n/a
     - -226.7 (partial signoff, FF)
     - 10 gcells (2D), 466 (layers)
     - 0
     - 17,340
     - 3,333
     - n/a
   * - t12, t13
     - kdm_top
     - t10's placement, port registers on a tree of their own; t13 routed; not kept
     - -207.8 (t13r, ECO session on its extraction, SS)
     - n/a
     - -32.4 (t13r, ECO session); 6,683 hold buffers
     - 659 (t13r, second global route)
     - 0
     - 17,340
     - n/a
     - n/a
   * - t11r
     - kdm_top
     - t10's placement, new tree stage, repaired on the first global route and routed again (10 rounds); whole signoff run
     - -64.2 (signoff, SS, 2 endpoints)
     - -69.7
     - -7.7 (signoff, FF, 8 endpoints)
     - 568 (second global route)
     - 0
     - 17,340
     - 3,261
     - n/a
   * - t11f
     - kdm_top
     - ECO round on t11r with the port balance, only changed nets routed again; stopped after round 1
     - -253.3 (ECO session, SS)
     - n/a
     - -83.0 (ECO session)
     - n/a (incremental)
     - n/a
     - 17,340
     - n/a
     - n/a
   * - t11w
     - kdm_top
     - threshold-voltage ECO on t11r (131 swaps, no wire changed); whole signoff run
     - +8.3 (signoff, SS)
     - 0.0
     - +3.0 (signoff, FF)
     - 568 (t11r's second global route)
     - 0
     - 17,340
     - 3,261
     - n/a
   * - t14b
     - kdm_top
     - t11's tree, repair on the first global route to 50%/30% slew and capacitance margins, routed; threshold-voltage ECO (t14bw, 103 swaps); partial and whole signoff runs, the last with --record (top of record until t19; 27 checks pass; electrical 1 pin and clocks 12 pins open)
     - +23.8 (signoff, SS)
     - 0.0
     - +1.7 (signoff, FF)
     - 652 (second global route)
     - 0
     - 17,340
     - 3,504
     - n/a
   * - t14c
     - kdm_top
     - as t14b, ten clock leaves split after the repair; threshold-voltage ECO (t14cw, 177 swaps); partial signoff run
     - +6.2 (signoff, SS)
     - 0.0
     - -21.6 (signoff, FF, 12 endpoints)
     - 592 (second global route)
     - 0
     - 17,340
     - n/a
     - n/a
   * - t14g
     - kdm_top
     - as t14b, wires at most 100 um, nine leaves split before the repair (leaf_174 left whole), routed with no violation; threshold-voltage ECO (t14gw) stopped in its last pass
     - +5.0 (ECO session, SS)
     - n/a
     - -31.0 (ECO session, FF); port skew 73.6 ps
     - 486 (second global route)
     - 0
     - 17,340
     - n/a
     - n/a
   * - t14h
     - kdm_top
     - t14g's repaired block, second global route only, clock nets on M4 to M7 in the pre-route script (as the platform already sets them)
     - +24.7 (estimate, SS)
     - n/a
     - -29.7 (estimate, SS); port skew 91.4 ps
     - 486 (equal to t14g)
     - not routed
     - 17,340
     - n/a
     - n/a
   * - t14i
     - kdm_top
     - t14g's repaired block, second global route only, clock nets on M5 to M7
     - +16.6 (estimate, SS)
     - n/a
     - -4.0 (estimate, SS); port skew 88.8 ps
     - 972 (748 on M6)
     - not routed
     - 17,340
     - n/a
     - n/a
   * - t15a
     - kdm_top
     - tree stage with -sink_clustering_levels 2 and first global route: the same tree as t11's
     - -64.7 (estimate, SS)
     - n/a
     - -82.7 (estimate, SS); port skew 71.5 ps
     - 668
     - not routed
     - 17,340
     - n/a
     - n/a
   * - t15b
     - kdm_top
     - tree stage with -distance_between_buffers 50 and first global route
     - -83.2 (estimate, SS)
     - n/a
     - -136.7 (estimate, SS); port skew 127.7 ps
     - 672
     - not routed
     - 17,340
     - n/a
     - n/a
   * - t14b2
     - kdm_top
     - t14b's route stage and ECO again from the scripts of 112ca02 (KDM_GRT_CLOCK_SLEW=0, KDM_GRT_MAX_WIRE=0, the defaults since): repaired, routed, ECO and final databases equal to t14b's and t14bw's (md5)
     - see t14b
     - n/a
     - see t14b
     - see t14b
     - see t14b
     - 17,340
     - n/a
     - n/a
   * - h6
     - kdm_part
     - tree stage of p08 again with the 10 ps hold margin and the HB hold cells freed (trial, not routed)
     - +0.2 (after tree)
     - 0.0
     - +9.8 (after tree, FF)
     - n/a
     - n/a
     - 5,280 HB4xp67 hold buffers at the tree
     - n/a
     - 53.5% after the tree (p08 54.05%); partition_frozen_outline.rst
   * - p09
     - kdm_part
     - h6's tree stage routed, ECO (every net routed again), views and GDS; whole signoff runs with --record and with --release: SIGNOFF PASS; not the partition of record (the top on its views, t20, fails)
     - +12.4 (signoff, SS); SIGNOFF PASS
     - 0
     - +8.2 (signoff, FF)
     - n/a
     - 0
     - 88,121 (synth)
     - 12,863
     - 53.70% (signoff); 53.7% by the routed floorplan check
   * - t16
     - kdm_top
     - routed fix on t14b's route: three clock leaves split from their parent nets, two nets buffered, neighbours' nets routed again; stopped after the threshold-voltage ECO
     - -143.4 (ECO session, SS)
     - n/a
     - -109.5 (ECO session, FF); port skew 153.7 ps
     - n/a
     - 1,093 (router's own count)
     - 17,340
     - n/a
     - n/a
   * - t17
     - kdm_top
     - routed fix, new leaf buffer on the leaf net, changed nets only; stopped (DRT-1231 on a scan-enable pin, twice)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - 17,340
     - n/a
     - n/a
   * - t18
     - kdm_top
     - as t17, with the pin's own net routed again; stopped (violations at 334 for 12 iterations)
     - n/a
     - n/a
     - n/a
     - n/a
     - 334 (router's own count)
     - 17,340
     - n/a
     - n/a
   * - t19
     - kdm_top
     - routed fix on t14b's route (leaf buffer on the leaf net, two BUFx6f; every signal net routed again on its guides, clock nets kept), then the threshold-voltage ECO (106 swaps); whole signoff run with --record: SIGNOFF PASS (top of record)
     - +12.9 (signoff, SS)
     - 0
     - +1.8 (signoff, FF); port skew 50.7 ps
     - n/a (incremental)
     - 0 (router's own count); signoff drc and routing pass
     - 17,340
     - n/a
     - n/a
   * - t20
     - kdm_top
     - top back end on p09's views from t14b's placement: tree, global route and repair, detailed route, ECO with the routed fix (3 leaves, 7 repeaters) and the threshold-voltage ECO (198 swaps); fails, no signoff run
     - -91.1 (ECO session, SS)
     - n/a
     - -3.3 (ECO session, FF); 5 slews; port skew 50.4 ps
     - 651 (second global route)
     - 0 (router's own count)
     - 17,340
     - n/a
     - n/a
   * - t21
     - kdm_top
     - top back end on p09's views with the input slew limit (max_transition 320 ps) from t14b's placement: tree, global route and repair, detailed route, routed fix (3 repeaters), threshold-voltage ECO; port skew 94.0 ps after balancing, so no signoff run
     - +7.8 (ECO session, SS)
     - n/a
     - -13.6 (ECO session, FF, before its last step); port skew 94.0 ps
     - 430 (second global route)
     - 0 (router's own count)
     - 17,340
     - n/a
     - n/a
   * - t22
     - kdm_top
     - fresh placement of the committed flow on p09's views with the input slew limit: tree, first global route (setup -3.1 ps) and repair, second global route, detailed route stopped after 103 min at 96 to 194 violations; port skew 99.9 ps on the second global route
     - +35.9 (repaired, first global route)
     - n/a
     - +10.0 (repaired)
     - 386 (second global route)
     - 96 to 194 (router, iterations 13 to 18; stopped)
     - 17,340
     - n/a
     - n/a
   * - t23
     - kdm_top
     - t22's placement with the clock routed from M5 up: tree, global routes and repair; stopped before detailed routing (port skew 99.7 ps on the second global route)
     - +20.9 (repaired)
     - n/a
     - +10.0 (repaired)
     - 803 (second global route; M6 641)
     - n/a
     - 17,340
     - n/a
     - n/a
   * - t24
     - kdm_top
     - t22's placement and tree with the repair's nets routed incrementally (KDM_GRT_INCREMENTAL=1), no second global route; detailed route at 91 violations after 22 iterations when its session ended; work area lost with the machine
     - +35.7 (repaired, incremental route)
     - n/a
     - +7.3 (repaired); port skew 52.0 ps
     - n/a
     - 91 (router, iteration 22)
     - 17,340
     - n/a
     - n/a
   * - t25
     - kdm_top
     - t22's placement and tree with M2 to M4 derated by 35% in the strip's centre (x = 250 to 350 um, y = 0 to 25 um) and the repair routed incrementally; stopped after the first global route
     - -70.6 (first global route)
     - n/a
     - -119.5 (first global route); port skew 113.8 ps
     - 15,555 (first global route; M6 10,497)
     - n/a
     - 17,340
     - n/a
     - n/a
   * - t26
     - kdm_top
     - as t24, with the repair's slew margin at 35% (299 repeaters in 176 nets, against 2,237 in 1,186); detailed route ended by the end of its session after 10 iterations, and its work area was lost with the machine
     - +35.9 (repaired, incremental route)
     - n/a
     - +9.6 (repaired); port skew 54.0 ps
     - n/a
     - 64 (router, iteration 10)
     - 17,340
     - n/a
     - n/a
   * - t27v
     - kdm_top
     - committed flow on p10's placed views (mended staging controller): tree and first global route; stopped in the repair, since those views carry the partition's unbuffered clock net (1,291.5 fF per clock pin) and the port registers' mean arrival came to 4,547 ps
     - -7,348.7 (first global route)
     - n/a
     - -7,905.8 (first global route); port skew 149.1 ps
     - n/a
     - not routed
     - n/a
     - n/a
     - n/a
   * - t27
     - kdm_top
     - committed flow on p10's routed views (8 threads): placement, tree (port skew 25.3 ps), first global route (overflow 276; port skew 87.0 ps, the west trunk detoured round the strip's centre), repair (1,797 buffers in 947 nets, 1,180 hold buffers) routed incrementally; detailed route at 58 violations after 14 iterations (4 h 50 min) at the time of this record, no ECO yet
     - -2.1 (repaired, first global route)
     - n/a
     - +3.1 (repaired); port skew 87.1 ps
     - 276 (first global route)
     - 58 (router, iteration 14; still routing)
     - n/a
     - n/a
     - n/a
   * - t29
     - kdm_top
     - t27's placement and tree on p10's views, committed flow of 0a2620b (8 threads): clock nets routed first, globally and in detail (0 violations), then the global route of the other nets (overflow 288; port skew 31.2 ps on the repair session's estimate, against t27's 87.0 ps), repair (1,821 buffers in 963 nets, 372 hold buffers) with the clock cells locked; detailed route at 54 violations after 15 iterations (6 h 5 min) at the time of this record
     - -164.9 (first global route)
     - n/a
     - -18.5 (first global route); port skew 31.2 ps
     - 288 (global route)
     - 54 (router, iteration 15; still routing)
     - n/a
     - n/a
     - n/a
   * - t28n
     - kdm_top
     - t27's placement with -apply_ndr half in the tree stage: tree and first global route only; the tree's database equal byte for byte to t27's and the same route (the option has no effect here)
     - n/a
     - n/a
     - n/a
     - 276 (first global route)
     - not routed
     - n/a
     - n/a
     - n/a
   * - p10
     - kdm_part
     - mended staging controller (design review I-15), committed flow with HB hold cells, 8 threads: placement, tree (5,758 hold buffers), detailed route to 0 violations (84 min), ECO round 1 (every net routed again, 0 violations, 244 slew misses), round 2 (7 drivers sized up, 32 hold buffers, every net routed again: 23,208 to 0 violations in 90 min, 0 slew misses), views and GDS; whole signoff run with --record: SIGNOFF PASS; routed utilization 54.01% fails the own check's 54%; superseded by p11
     - +0.3 (signoff, SS)
     - 0
     - +8.6 (signoff, FF); port skew 22.1 ps (SS)
     - n/a (incremental)
     - 0 (router, ECO round 2); signoff drc and routing pass
     - 88,428
     - 12,948
     - 54.01%
   * - p11
     - kdm_part
     - current RTL, ECO rounds with area recovery (scripts of 6a2fa3b), from an empty build folder: placement at 8 threads, back end at 12; tree (5,758 hold buffers), detailed route to 0 violations (1 h 11 min), ECO round 1 (2,335 cells changed, every net routed again to 0 violations; 4 slew misses, 53.863%) and round 2 (1,507 cells changed, every net routed again to 0; no slew miss, setup +9.0 ps on the round's extraction, 53.818%); fill, GDS and views; whole signoff run with --record: SIGNOFF PASS (partition of record); routed floorplan check passes (53.8%)
     - +9.0 (signoff, SS)
     - 0
     - +8.1 (signoff, FF); port skew 22.2 ps (SS)
     - n/a (incremental)
     - 0 (router, ECO round 2); signoff drc and routing pass
     - 88,428
     - 12,895
     - 53.82%
   * - t30
     - kdm_top
     - committed flow on p11's routed views (10 threads): placement (20 min), tree (2,525 hold buffers; port skew 49.3 ps after the branch repair), clock nets routed first (0 violations), global route (overflow 342; port skew 57.0 ps on the repair session's estimate), repair (1,210 buffers in 627 nets, 303 hold buffers); detailed route in chunks, chunk 1 in its first iteration at the time of this record
     - -68.4 (first global route)
     - n/a
     - -12.9 (first global route); port skew 57.0 ps
     - 342 (global route)
     - not routed (chunk 1 running)
     - n/a
     - n/a
     - n/a
   * - p10r2t
     - kdm_part
     - p10's ECO round 2 routing only the nets of the 139 changed cells and their neighbours (6,954 nets): 0 slew misses after it, but 7,616 router violations left from its 4th to its 64th iteration; dropped
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,616 (router)
     - n/a
     - n/a
     - n/a
   * - held-wire trial
     - kdm_top
     - three long slew nets of t11r routed with every other wire held (flow/scripts/held_route.py); stopped after five iterations
     - n/a
     - n/a
     - n/a
     - 0 (3 nets only)
     - 60 (router's own count)
     - n/a
     - n/a
     - n/a

Records:

* partition_placement.rst covers p01 to p06: the shared reciprocal, the
  flat mapping of the lanes, and the outline.
* top_placement.rst covers v01 and t01: the partition's clock tree and views,
  and the top placed on them.
* partition_back_end.rst covers p07 and e01: stitching, the clock tree and
  scan_en, routing, the first whole signoff run and the ECO.
* top_back_end.rst covers the trial runs t02a to t02c and t02: the top's
  clock tree on the partition's insertion delay and its global route.
* rebank.rst covers the staging read through the 2:1 pair mux against the
  3-cycle limit.
* top_track_budget.rst, top_ir_budget.rst and view_accuracy.rst cover the
  analysis of t02: the track budget of the strip, the static drop from feed
  point to partition pin, and the partition views against flat timing.
* partition_frozen_outline.rst covers p08, e02, e03 and the partition's
  utilization with the tree-stage trials h5 and h6 and the partition p09
  with hold cells, p10 and its ECO rounds, and
  top_frozen_outline.rst the top's trials t04 to t09, t10, g50, t10e1,
  t10e2, t12, t13, t11r, t11f, t11w, the held-wire trial, the route
  stages t14a to t14i, the tree trials t15a and t15b, the routed fix
  t16 to t19 (t19 the top of record), the top on p09's views (t20), the
  clean checkout's own top (r1), the top on views with the input slew
  limit (t21), the clock's route after the repair (t22 to t26) and the
  top on the placed views of p10 (t27v) and on its routed views (t27), the
  clock routed first (t29), the partition p10 on the current RTL with its
  ECO and signoff run, and p11 with the area recovery; t30 (the top on
  p11's views) is recorded in top_frozen_outline.rst.
* fault_coverage.rst covers the stuck-at estimate of the partition.

