===================================
Stuck-at fault coverage of kdm_part
===================================

The partition is built with full scan: 9,041 scan flops (SDFHx1, QN only) on
16 chains, 24 lane clock gates (ICGx1) that take scan_en as their test enable,
and five SRAM macros (four fakeram7_128x64, one fakeram7_64x28). We estimate
its stuck-at fault coverage with our own fault simulator, tools/faultsim. The
figures below are this project's own estimate. They come from no commercial
ATPG tool, and no tester pattern set has been written from them.

The netlist is the routed partition after ECO e01, read from the archived
run (``kdm_part_eco/results/asap7/kdm_part/base/6_final.v`` in the archive of
the previous full pass). The final partition on the frozen outline (e03) was
run later, and its figures close this record.

Method
======

The simulator reads the flat netlist and takes every cell's function from the
kit's slow-corner Liberty files (``function``, ``ff`` and the clock gate
attributes). Each capture pattern is modelled as one cycle:

* Every scan flop is a pseudo input (its loaded state) and a pseudo output
  (the value it captures).
* scan_en is 0 and test_mode is 1 (plan, section Clocks). test_mode has no
  load inside the partition.
* core_clk is pulsed. A clock net carries the pulse through buffers and
  inverters. A lane clock gate passes it when ENA or SE is high, and a gated
  flop whose clock stays off keeps its loaded state.
* The SRAM macros are black boxes. Their outputs are pseudo inputs and their
  inputs (clk included) pseudo outputs.
* Primary inputs are free and primary outputs are observed.

A flop without a scan mux stops the run, because full scan would not hold
for it. The e01 partition has none.

A pattern may also set scan_en to 1. It then models one shift cycle observed
through the chains, which stands for the chain test. The first 8 random
patterns are such shift patterns, and the SAT step may choose scan_en freely.

Faults and collapsing
---------------------

Every cell pin and every port carries a stuck-at-0 and a stuck-at-1 fault,
which gives 666,220 faults. They are collapsed by three rules:

* The fault on a net's driver pin equals the fault on its load pin when the
  net has exactly one load.
* Two faults on the pins of one combinational cell are equivalent when the
  cell computes the same faulty truth table under both.
* On a clock net, both stuck values stop the clock, so they are one fault.

Flop pins are not collapsed further. 402,742 collapsed faults remain. Tie
cells are part of the totals, and a tie output stuck at its own value comes
out as proved untestable (tied). Spare cells (instances named ``spare_*``) are
kept out of the totals and counted on a line of their own. A spare flop is
modelled as a scan flop, so that line is optimistic. The e01 netlist holds
no spare cells.

Test generation
---------------

16,384 random patterns (seed 1) are simulated 64 at a time, one pattern per
bit of a machine word, and every detected fault is dropped. Each fault left
over is then handed to a SAT solver (a small CDCL solver inside the tool,
20,000 conflicts a fault). The miter holds the fault's output cone in a good
and a faulty copy and the input cone of both. A satisfying assignment is a
test, which is simulated again with all remaining faults. A test that the
simulator does not confirm makes the run fail. An unsatisfiable
miter proves the fault untestable. A second call then asks only whether the
site can take the opposite value, and the fault is called tied if it cannot,
or redundant if it can but cannot reach an output. Faults with no structural
path to any output are called unused without a SAT call.

As a cross-check, 1,000 faults that the random patterns detected are drawn
at random and given to the SAT step as well. Each must get a test that the
simulator confirms.

Results
=======

Run on the archived e01 netlist, 1 thread:

.. list-table::
   :header-rows: 1

   * - Figure
     - Collapsed
     - Uncollapsed
   * - Total faults
     - 402,742
     - 666,220
   * - Detected by random patterns
     - 391,852
     - 647,361
   * - Detected by SAT patterns
     - 8,628
     - 14,174
   * - Proved untestable
     - 2,262
     - 4,685
   * - Aborted or undecided
     - 0
     - 0
   * - Fault coverage (detected / total)
     - 99.44%
     - 99.30%
   * - Test coverage (detected / (total - untestable))
     - 100.00%
     - 100.00%

The SAT step targeted 4,415 faults. It found 2,865 tests and proved 1,550
faults untestable. The other 712 untestable faults are unused. The
cross-check passed on all 1,000 faults. The pattern count is 6,497: 3,632
random patterns that first detect some fault and the 2,865 SAT tests. The
set is not compacted, so a tester set would be smaller.

Untestable faults by cause
--------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Collapsed
     - Uncollapsed
     - Where
   * - Unused
     - 712
     - 2,842
     - 710 clock tree dummy loads (``clkload*``, inverters with an open
       output) and the test_mode port
   * - Tied
     - 384
     - 399
     - 315 on the TIELO nets of the eight quotients (the tie outputs and the
       XOR, XNOR, MAJ and OR inputs they drive), 69 on nets that are
       constant by their logic
   * - Redundant
     - 1,166
     - 1,444
     - 449 in the quotients, 464 in the rest of the lanes, 253 at the
       partition's top level

Each lane holds about 110 redundant faults (142 in lane 0) and 47 tied
faults (55 in lane 7). We traced the tied faults to their nets, and the fanout of
every redundant fault outside the quotients to the registers it reaches
(scratch scripts on the netlist, not part of the check). At the top level they feed the staging write data
(144) and the reciprocal and reciprocal-triple registers of the step control
(99). In the lanes they feed the stage-1 registers (s1_digits,
s1_pointer, s1_r, s1_v) and the stage-3 registers s3_b1 to s3_b3. Synthesis maps without abc's
logic optimization (flow setting), which likely leaves these terms in place.
We have not checked each one against the RTL.

Run time
========

The program took 120.4 s on one thread: 1.7 s to read the netlist and the
Liberty files, 7.5 s of random patterns, 92.5 s of SAT and 18.6 s of
cross-check. The make target took 2 min 10 s of wall time with the compile,
and its largest process peaked at 217 MB. Earlier runs of the same command
gave the same figures.

Command::

    make fault-coverage FAULT_NETLIST=<archive>/kdm_part_eco/results/asap7/kdm_part/base/6_final.v

The default netlist is the current pass's
``build/kdm_part_eco/results/asap7/kdm_part/base/6_final.v``. The target
writes ``build/checks/fault/kdm_part.txt`` and one line a collapsed fault to
``build/checks/fault/kdm_part_faults.txt``.

Negative case
=============

``make fault-coverage-selftest`` runs the tool on
``tests/cases/fault_small.v``. That netlist holds a consensus term whose
output stuck-at-0 is redundant, a tie cell, a clock gate, two scan flops and
two spare cells. The target requires the redundant and the tied fault to be
proved untestable, a testable fault on the same logic and a scan-in fault to
be detected, the spare cells' 6 faults to be listed apart, and the run to be
complete. Two broken builds of the simulator were run through it. One that
reports every fault detected fails on the cross-check, and with the
cross-check off it fails the grep for the redundant fault. One that detects
nothing fails because the SAT tests are not confirmed.

Not covered
===========

* Stuck-at faults only. Transition and bridging faults were not modelled.
* The SRAM macros are black boxes, so their arrays and the paths through
  them are left out. Their pins are assumed to be controllable and observable.
* The shift-cycle patterns stand for the chain test and are not a tester
  protocol.
* The cell functions were read from Liberty only. They were not compared with
  the kit's Verilog models.

The final partition (e03)
=========================

The netlist of the final partition, e03 on the frozen outline with its 990
spare cells, was run the same way (``make fault-coverage
FAULT_NETLIST=<e03>/6_final.v``; the route mend after e03 changes wires only,
so the netlist is the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - e01
     - e03
   * - collapsed faults in the totals
     - 402,742
     - 402,923
   * - detected by random patterns
     - 391,852 (of 16,384, 3,632 kept)
     - 392,013 (of 16,384, 3,630 kept)
   * - detected by SAT patterns
     - 8,628 (2,865 patterns)
     - 8,611 (2,890 patterns)
   * - proved untestable
     - 2,262
     - 2,299
   * - fault coverage
     - 99.44%
     - 99.43%
   * - test coverage
     - 100.00%
     - 100.00%
   * - spare cells, outside the totals
     - none
     - 4,500 collapsed faults, all untestable while tied off

No fault was aborted, and the cross-check of 1,000 random detections by SAT
found no disagreement. The run took 124.4 s on one thread.


The partition with hold cells (p09)
===================================

p09, the partition with the HB hold cells (runs/partition_frozen_outline.rst,
section p09), was run the same way with the default netlist (``make
fault-coverage``, while build/kdm_part_eco held p09's ECO; the report was
``build/checks/fault/kdm_part.txt``). p09 is signed off alone but is not
the partition of record, which stays e03:

.. list-table::
   :header-rows: 1

   * - Figure
     - e03
     - p09
   * - cells read
     - (not written down for e03)
     - 95,944
   * - collapsed faults in the totals
     - 402,923
     - 402,707
   * - detected by random patterns
     - 392,013 (3,630 kept)
     - 391,797 (of 16,384, 3,630 kept)
   * - detected by SAT patterns
     - 8,611 (2,890 patterns)
     - 8,611 (2,854 patterns)
   * - proved untestable
     - 2,299
     - 2,299 (749 unused, 384 tied, 1,166 redundant)
   * - fault coverage
     - 99.43%
     - 99.43% (uncollapsed 99.26%)
   * - test coverage
     - 100.00%
     - 100.00%
   * - pattern count
     - 6,520 (3,630 + 2,890)
     - 6,484
   * - spare cells, outside the totals
     - 4,500 collapsed faults, all untestable
     - 4,500 collapsed faults, all untestable

No fault was aborted and the cross-check of 1,000 random detections found
no disagreement. The run took 126.3 s on one thread. The hold cells
(HB4xp67) are buffers to the simulator, so the untestable faults are the
same in number and cause as e03's.


The partition of the current RTL (p10)
======================================

p10, the partition of the mended staging controller
(runs/partition_frozen_outline.rst, section p10), was run the same way
(``make fault-coverage`` on build/kdm_part_eco's 6_final.v; excerpt in
runs/excerpts/kdm_part_p10_own_checks.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - p09
     - p10
   * - cells read
     - 95,944
     - 97,144
   * - collapsed faults in the totals
     - 402,707
     - 405,824
   * - detected by random patterns
     - 391,797 (3,630 kept)
     - 395,017 (of 16,384, 3,700 kept)
   * - detected by SAT patterns
     - 8,611 (2,854 patterns)
     - 8,242 (2,810 patterns)
   * - proved untestable
     - 2,299 (749 unused, 384 tied, 1,166 redundant)
     - 2,564 (723 unused, 477 tied, 1,364 redundant)
   * - aborted at 20,000 conflicts
     - 0
     - 1 (an OR4x1 input at the top level)
   * - fault coverage
     - 99.43% (uncollapsed 99.26%)
     - 99.37% (uncollapsed 99.15%)
   * - test coverage
     - 100.00%
     - 100.00% (the one aborted fault rounds away)
   * - pattern count
     - 6,484
     - 6,510

The cross-check of 1,000 random detections found no disagreement. The run
took 495.0 s, 427.6 s of it in SAT. The untestable faults grew by 265
against p09 (tied +93, redundant +198, unused -26); the report gives
their cause by block and cell (tied sites only in u_quotient, redundant
ones at the top level, in the lanes and in u_quotient), and they were not
traced to the netlist's changes one by one. The aborted fault is counted
as undetected.

p11, the partition of the current RTL within 54%
================================================

p11 (runs/partition_frozen_outline.rst, section p11) was run the same way
(``make fault-coverage`` on build/kdm_part_eco's 6_final.v; excerpt in
runs/excerpts/kdm_part_p11_own_checks.txt): 97,180 cells read, 405,858
collapsed faults in the totals, 395,051 detected by random patterns (of
16,384, 3,700 kept), 8,242 by SAT patterns (2,772 patterns), 2,564 proved
untestable (723 unused, 477 tied, 1,364 redundant), 1 aborted at 20,000
conflicts, fault coverage 99.37% (uncollapsed 99.15%), test coverage
100.00%, 6,472 patterns. The cross-check of 1,000 random detections found
no disagreement; the run took 475.2 s. Against p10 the netlist has 36 more cells and 34 more collapsed faults, all detected;
the untestable and aborted faults are the same in number in each cause.
