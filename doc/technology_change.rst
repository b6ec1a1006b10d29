===================================================
Technology change: withdrawal of the 256x64 macro
===================================================

The memory release that Kahawai-DM is built on withdraws the 256x64
single-port SRAM (fakeram_256x64 in the kit) after qualification margin
failures. The partition's input staging had been drawn as two banks of that
macro. We rebanked it onto the 128x64 macro, removed the withdrawn macro from
the kit that the flow reads, and check that it appears in no netlist, view or
layout of either level.

The old macro was never built into a layout of this project, so no figure of
it was measured here, and none is given. The 3-cycle staging read that it
gave is the plan's latency, not a measurement.


Staging rebank
==============

Each 256x64 bank is replaced by a pair of fakeram7_128x64 macros side by
side, each behind its own kdm_staging_ram wrapper. A pair gives one 128-bit
row over 128 addresses, with the left macro holding bits 63:0 and the right
one bits 127:64.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Drawn
     - Built
   * - staging macros per partition
     - 2 x 256x64
     - 4 x fakeram7_128x64, as two pairs
   * - row
     - 128 bits
     - 128 bits over one pair
   * - rows
     - 256
     - 256, 128 per pair
   * - record slots
     - 128 of two rows
     - 128 of two rows
   * - pair select
     - none
     - top bit of the row address (lane bit 2), 2:1 pair mux on read data

Lanes 0 to 3 keep their records in one pair and lanes 4 to 7 in the other. The
pair mux is placed in the macro's read cycle, so the read keeps its 3 cycles
and the recurrence schedule is unchanged (plan, sections Organisation and Read
path).

In the floorplan the four macros stand in one column against the partition's
west edge at mid-height, mirrored so that their pins face the lanes, with the
table below them (flow/kdm_part/macros.tcl). In e01 the macros abutted, and
the router left three M4 spacing violations at read_data[0] of a staging
macro beside the one below it (partition back end record). The next pass
leaves a gap of two rows between stacked macros.


Kit set-up
==========

The installed kit stays unchanged. flow/platform/setup_platform.sh copies it
under build/platform at run time and deletes every view of the withdrawn
macro from the copy, together with any line of a text file that names it. It
fails if a compressed or binary file still names the macro, or if the name is
found anywhere in the copy afterwards. No flow step can then pick the macro.
The copy is redone only when the kit or the script changes.

On the installed kit, with the script at commit 6bacbf8, the set-up removed
three files and named the macro in no other file::

    setup_platform: removed lef/fakeram_256x64.lef
    setup_platform: removed verilog/fakeram_256x64.v
    setup_platform: removed lib/NLDM/fakeram_256x64.lib


Absence check
=============

scripts/check_withdrawn_macro.py reads every file that it is given. Netlists,
DEF, LEF, Liberty, SDC and SPEF are searched for the macro's name as a whole
word, and a GDS or OASIS file is read with KLayout and searched for a cell of
that name. It exits with 0 when every file is clean, 1 when the macro is
found, and 2 when a file is missing, of an unknown type or unreadable, or when
no file is given.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Target
     - Files
   * - ``make withdrawn-check``
     - every netlist, DEF, LEF and GDS in the partition's front-end results
       with the kit's LEF of each macro in use, the top's synthesized netlist, the partition's LEF and Liberty views,
       and the final netlist, DEF and GDS of both levels
   * - ``make part-check-withdrawn-selftest``
     - tests/cases/withdrawn_macro.v, a netlist with one instance of the
       macro, which must give exit code 1

The README records ``make withdrawn-check`` as clean on e01 and t02, and
``make withdrawn-check-final`` names every final file of both levels. We ran the
script again on the archived files of those runs (the partition's LEF, its
Liberty at SS, TT and FF, its final netlist, DEF and GDS, and the top's final
netlist, DEF, GDS, LEF and slow Liberty)::

    check_withdrawn_macro: 12 file(s) clean of fakeram_256x64

and on the negative case::

    FOUND tests/cases/withdrawn_macro.v:1: module withdrawn_macro_case (input clk); fakeram_256x64 u_stage (.clk(clk));
    check_withdrawn_macro: fakeram_256x64 found in 1 place(s)

The top's LEF and Liberty views are not in the list of ``make
withdrawn-check``, and were covered only by the run above.


Staging read
============

A staging read must reach the lane's input register within 3 cycles, as the
256x64 banks gave.

.. list-table::
   :header-rows: 1
   :widths: 8 38 18 18 18

   * - Cycle
     - Register loaded at the end of the cycle
     - e03 slack (ps), signed off
     - p09 slack (ps)
     - e01 slack (ps)
   * - 1
     - pair read address register, into the macros' pins
     - +694.7 (write data)
     - +695.1 (write data)
     - +660.5
   * - 2
     - staging read register, after the macro and the pair mux
     - +642.3
     - +650.5
     - +649.7
   * - 3
     - lane input register
     - +498.4
     - +544.7
     - +559.6

The slacks are the worst path of each stage at SS from the routed partition
and its extracted parasitics (``make -f flow/kdm_part_back.mk part-rebank``,
rebank record; the paths are in runs/excerpts/kdm_part_p09_rebank_paths.txt
and runs/excerpts/kdm_part_e03_rebank_paths.txt). e03 is the partition of
record on the frozen outline, under the signed-off top; p09 (hold cells
HB4xp67 in place of e03's BUFx2) signs off alone but is not under a
signed-off top.
The macro's clock-to-output takes 239.8 ps of cycle 2 and the pair mux
three gates and about 150 ps in these runs. The macro has a typical Liberty
view only, derated by 10% each way, so every figure through the macro is an
estimate.

The cycle count is checked in the RTL. An assertion in kdm_staging_ctrl
follows every read from the macro pins and requires that it reaches the lane
input register exactly 3 cycles after its address register. It runs in all
eleven bench runs and has never fired. The netlists carry no assertion, but
the same bench runs pass in the sign-off gate simulation of the partition's
synthesized and routed netlists (whole runs of p07, e01, e03 and p09).


Open items
==========

* The three M4 spacing violations between abutting staging macros of e01
  are gone: the frozen outline stacks the macros with two rows between them,
  and the routing and drc checks of e03 and p09 are clean. The detailed
  router's report of e03 kept one M4 short inside the obstruction of
  g_pair[0].u_left, which signoff does not see because it takes the macros
  as black boxes (design review I-9); p09's detailed route and its ECO's
  route both end with no violation in the router's own report
  (5_route_drc.rpt and 5_route_eco_drc.rpt empty), but p09 is not the
  partition of record.
* No slow or fast view of the 128x64 macro exists in the kit, so the staging
  read's slack at SS rests on the derated typical view.
