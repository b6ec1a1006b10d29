====================================================================
Flat timing, SLVT share, IR-drop sum, routed floorplan and port skew
====================================================================

Five targets of the specification are not measured by the sign-off command,
or only one level at a time or against a wider bar: timing across the
partition boundary, the share of SLVT cells, the static IR drop of both
levels together, the routed partition's utilization with the channel width
at the top, and the port registers' clock skew. We check them with our own
scripts on the routed levels. The make targets are in
flow/signoff_checks.mk, and every log goes under build/checks/.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Target
     - Command
     - Fails when
   * - Setup at SS, hold at SS and FF, func and shift, across both levels
     - ``make flat-timing`` (scripts/flat_timing.tcl in sta)
     - any setup or hold slack is negative, a driver with loads has no
       parasitics, a register pin has no clock, or an endpoint is unconstrained
   * - SLVT at most 28% of cells
     - ``make vt-share`` (scripts/vt_share.py)
     - the partition, the top's own logic or the top with its eight
       partitions is over 28%
   * - Static IR drop within 2.5% per rail
     - ``make ir-sum`` (scripts/ir_sum.py)
     - the partition's drop plus the top's drop is over 2.5% on VDD or VSS, or
       either figure is missing
   * - Partition utilization 54%, plain channels at most 12 um
     - ``make routed-floorplan-check`` (scripts/check_floorplan.py)
     - the routed partition is over 54%, or a channel between neighbouring
       partitions is wider than 12 um
   * - Port registers within 30 ps of their mean clock arrival at each
       corner, both levels
     - ``make port-skew`` (scripts/port_skew_check.tcl in openroad)
     - a port register of core_clk at either level is more than 30 ps from
       the mean arrival of that level's port registers at SS, TT or FF

A check that cannot run fails: a missing file, an unread line of a netlist or
report, or a tool error gives a non-zero exit.


Flat timing
===========

One sta session reads one mode at one corner. It reads the slow (SS) or fast
(FF) cell libraries of the flow and the two SRAM views, then both final
netlists, and links kdm_top with kdm_part as the module of the partition's
netlist. The partition's Liberty view is not read, and linking stops on any
cell without a view. The eight instances (g_part[0].u_part to
g_part[7].u_part) are found by their master, and each must be linked as a
module. The top's SPEF is read first and the partition's SPEF once for each
instance, with ``read_spef -path``. Every driver with loads must then carry
parasitics. The four unread inputs reg_wdata[31:28] drive nothing, get no
parasitics and are named in the log.

The constraints are the top's SDC of the mode, read with clock_tree_built set,
so clocks are propagated. We took these decisions for the flat session:

* The port budgets count from the mean clock arrival, as in the top's own
  sign-off. In the flat session the mean covers every core_clk register of
  both levels, not only the top's. The log names the register that the SDC
  chose as reference.
* The top's SDC does not know the partitions' SRAMs, which have a typical view
  only. They get the 10% derate that the partition's SDC gives them.
* The kit's ICG cells pass no rising clock edge in OpenSTA when SE is held at
  1, so in shift mode every register behind a lane clock gate would go
  untimed. The sequential libraries are read from a run-time copy in which the
  falling arc has no condition.
* check_setup lists the first stage of each reset synchronizer as
  unconstrained. Its only path starts at core_rst_n or reg_rst_n, which the
  SDC bounds with set_max_delay from an unclocked port, and OpenSTA leaves that
  path untimed. An endpoint whose paths all start at an unclocked input port
  is named in the log and not counted. Every other unconstrained endpoint
  fails the run.

Setup is judged at SS and hold at both corners. The log and
build/checks/flat/MODE_CORNER.summary give the worst slack, the total negative
slack and the failing endpoints of each check, and the worst path into and out
of the partitions (through the instances' pins). MODE_CORNER.boundary.rpt
holds the five worst such paths of each kind, and MODE_CORNER.worst.rpt the
ten worst paths of each path group.

A session over the eight partitions (713,862 cells on the placed netlists)
took 13 minutes and 13.8 GB on 4 threads. Most of it goes into the SDC's mean
arrival, the slack and the four searches through the boundary pins.
flat-timing therefore runs its four sessions one after another.

The parasitics are the flow's 6_final.spef of each level. ASAP7 has one set of
extraction rules, so both corners read the same file.


SLVT share
==========

The script counts the instances of each netlist by the suffix of the kit's
master: _SL (SLVT), _L (LVT), _R (RVT) and _SRAM. Tap, fill and decap cells
(TAPCELL, FILLER, DECAP: LEF classes CORE WELLTAP and CORE SPACER) hold no
logic and are left out. The SRAMs and the partition are counted apart as
macros. Any other master fails the run. It reads a structural netlist or a
DEF. In the top's netlist every kdm_part instance stands for the partition's
cells, so the share is given three times: the partition, the top's own logic,
and the top with its eight partitions. We hold each of the three to 28%,
because each level is signed off on its own and the chip counts both.


IR-drop sum
===========

The partition's drop is measured from its M5 pins and the top's drop up to
those pins, so the two add. The limits give 0.5% to the partition and 2.0% to
the top, and sign-off holds each level to its share. The script reads the ir
check of each level's sign-off report (build/signoff/kdm_part/report.json and
build/signoff/kdm_top/report.json), takes the items drop/VDD and drop/VSS, and
holds their sum per rail to 2.5%. A report from a run without the ir check, as
every early run is, or a rail without a figure, fails.


Utilization and channels
========================

scripts/check_floorplan.py already measures both on any database of a level:
the gap between neighbouring partitions at the top, and the partition's cells,
taps and macros over its core. That is the figure with which the plan sizes
the outline (section Partition outline). Fill and decap cells come in with
routing and are now left out of it. On the placed partition the check keeps
its bound of 60%. The routed partition is held to 54% with ``--util-max 54``,
with no allowance above, because the outline was sized to reach 54% after
routing and the target is not relaxed. A lower figure passes, since the
outline is fixed. The script also prints, as a note, the cells without taps
over the core less the macros (43.3% on the placed partition).


Port-register skew
==================

The plan holds the port registers of each level within 30 ps of their mean
clock arrival at every corner, which is tighter than the sign-off command's
clock check (5% of the period, 57 ps). One openroad session reads one level
at one corner: the corner's cell and SRAM libraries (and at the top the
partition's view of the same corner), the final database, the level's
6_final.spef and the func SDC with propagated clocks. A clock net without
parasitics fails the run. The port registers are the endpoints in the
fanout of every input and the startpoints in the fanin of every output,
with scan_en and test_mode held at 0 and the scan ports left out; at the
top the asynchronous reset pins are left out too, since their paths are
bounded without clock latency. In the partition core_rst_n is a
synchronous input under the port budget, so the registers it resets count.
The arrival is the late rising arrival with the SDC's derates, and the
deviation is taken from the mean of the same registers.


Negative cases
==============

``make own-checks-selftest`` runs the pytest cases of the four scripts
(tests/scripts). Each must pass on a good input and fail on each bad one.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Cases
   * - flat_timing.tcl
     - A two-level design written by the test: eight copies of a small
       kdm_part (one register behind an ICGx1 whose SE is the scan enable) in
       a top with a register before and after each copy, with hand-written
       SPEF. It passes in func at SS and in shift at FF, and fails on a 60 ps
       clock (setup), on 400 ps of hold uncertainty at FF (hold), on a
       partition net missing from the SPEF, on a partition netlist without the
       kdm_part module, on a missing SPEF and on an unknown corner.
   * - vt_share.py
     - Small netlists: passes at 20% and 10%, fails at 30% in the partition,
       at 90% in the top's own logic and 43% with its partitions, on a DEF at
       50%, on an unknown master, an unread statement, a top without
       partitions and a missing netlist.
   * - ir_sum.py
     - Reports in tests/cases: passes at 2.23% and 2.03%, fails at 2.63% on
       VDD, on a run without the ir check, on a rail without a figure, on the
       levels swapped and on a missing report.
   * - check_floorplan.py
     - tests/cases/floorplan_routed_part.def, a routed partition with fill and
       decap cells, fails at 58.1% against 54%.
   * - port_skew_check.tcl
     - Small databases built from the kit's LEF: the port registers found,
       a register clocked late fails, and an unannotated clock net, a
       missing file, an unknown level and a design without port registers
       fail; a small top leaves the partition pin and the reset
       synchronizer out.

``make flat-timing-negative`` runs the routed design at SS in func mode with
tests/cases/flat_timing_tight.sdc, the func SDC with 600 ps more setup
uncertainty. It passes only if the script fails on setup.
``make port-skew-negative`` runs the routed partition at SS with the limit
at 1 ps, and passes only if the script measures port registers and fails
on the limit.


Runs
====

No routed database of either level existed when the scripts were written, so
each was run on what the flow had built:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Result
     - Figures
   * - flat_timing.tcl, func at SS, on netlists and placement-estimated SPEF
       written from the placed partition and the placed top (no clock tree)
     - FAIL
     - 796 s, 13.8 GB. The unbuffered core_clk net of the top (23,018 loads)
       gives 70 ns of clock latency, so the slacks (-52.4 ns setup, -49.9 ns
       hold) say nothing about the design. Linking, parasitics, constraints,
       untimed endpoints and the boundary reports worked as described.
   * - vt_share.py on the same netlists
     - PASS
     - kdm_part 0.0% SLVT of 87,000 cells, kdm_top's own logic 6.25% of
       17,862, both levels 0.16% of 713,862. The placed partition has no
       SLVT cell yet, since synthesis maps to LVT and RVT.
   * - ir_sum.py on build/signoff/kdm_part and kdm_top
     - FAIL
     - neither report holds the ir check (runs of the bench only)
   * - check_floorplan.py on the placed partition
     - PASS
     - 46.7% of the core (cells, taps and macros), 43.3% of the core less
       macros
