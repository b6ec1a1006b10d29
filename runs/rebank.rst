==============================
Rebank of the staging memory
==============================

The release withdraws the 256x64 macro, so the partition's staging memory
was drawn as two banks of 256x64 and is built as two pairs of 128x64 macros.
Each pair is read as one 128-bit row, and a 2:1 pair mux picks the pair that
was read. The plan puts the mux in the macro's read cycle, so a staging read
keeps the 3 cycles that the old banks gave (plan, section Read path).

Cycle count
===========

The RTL assertion in kdm_staging_ctrl traces every read from the macro pins
and requires that it reaches the lane input register exactly 3 cycles after
its address register, independent of the read pipeline's own tags. It runs
in all eleven bench runs on the RTL and has never fired. The netlists carry
no assertion, but the same runs pass in signoff's gate simulation of the
partition's synthesized and routed netlists (whole runs of p07 and e01), where the
bench compares every amplitude with its reference. The withdrawn shape is in
no netlist, view or layout of either level (``make withdrawn-check``).

Timing of the three stages
==========================

``make -f flow/kdm_part_back.mk part-rebank`` reports the worst path of each
stage at SS from the routed partition and its extracted parasitics
(flow/kdm_part/rebank_paths.tcl). On the layout after ECO e01 (excerpt in
excerpts/kdm_part_e01_rebank_paths.txt), with p07 before the ECO for
comparison:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Worst path (e01)
     - e01 slack (ps)
     - p07 slack (ps)
   * - 1
     - registers into the macros' pins
     - pair_address[2] to addr_in[2] of g_pair[0].u_left
     - +660.5
     - +696.0 (write data)
   * - 2
     - macro, pair mux, staging read register
     - g_pair[0].u_left rd_out[52] to load_data[52]
     - +649.7
     - +648.6
   * - 3
     - staging read register to lane input register
     - load_data[73] to g_lane[3] input_c3[3]
     - +559.6
     - +550.9

The new part is cycle 2. Of its 1,142.9 ps the macro's clock-to-output takes
239.8 ps (its typical view with the 10% derate) and the pair mux three gates
and 153.1 ps, so the mux costs about an eighth of the period and the stage
keeps 649.7 ps. Cycle 3 is the longest in delay, because the 128-bit read
register fans out to eight lanes through a buffer tree, and still keeps
559.6 ps. The read address is the worst input of the macros after the ECO,
and keeps 660.5 ps.

What is not covered
===================

The macro's timing comes from its typical view with a 10% derate each way,
so every figure above that crosses a macro is an estimate. No silicon or
characterized slow view of the 128x64 macro exists in the kit.
