========================
Kahawai-DM test notes
========================

Kahawai-DM is full scan. Every flop except the four of the two reset
synchronizers is an SDFHx1 scan flop, and the flow stitches them into chains
after placement at both levels. The lane clock gates open on scan_en, so the
gated recurrence registers shift with the rest. The chains, the test pins and
their protocol are described here for chip integration and for the test
program.


Chains
======

kdm_part
--------

The partition has 16 chains, all on core_clk. Chain k runs from the pin
scan_in[k] to the pin scan_out[k], both on the partition's south edge. The
flow (flow/kdm_part/scan_chains.tcl) cuts the partition's flops into 16
vertical bands of equal count from west to east, and each chain climbs the
west half of its band and comes back down the east half.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length
     - Run
   * - 0 to 14
     - core_clk
     - 565
     - p08 and e03 (p07 and e01 alike)
   * - 15
     - core_clk
     - 566
     - p08 and e03 (p07 and e01 alike)

The 9,041 scan flops of the partition are all on a chain (partition back end
record, section Stitching).

kdm_top
-------

The top has 17 chains. Chains 0 to 15 are on core_clk and chain 16 on
reg_clk, because no chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Chain
     - Scan input
     - Scan output
     - Path
   * - k = 0 to 15
     - scan_in[k], west edge
     - scan_out[k], east edge
     - chain k of partitions 0 to 7, west to east, then the chain's share of
       the strip's core_clk flops
   * - 16
     - scan_in[16], west edge
     - scan_out[16], east edge
     - the reg_clk flops of the register port

The RTL draws the links through the partitions, and the flow inserts the
strip's flops between partition 7 and scan_out[k]. Each chain takes one
stretch of the strip, west through its lower half and back east through its
upper half (flow/kdm_top/scan_chains.tcl).

The routed top of t02 was stitched before the links were drawn in the RTL.
Its chains pass some of the strip's flops between each two partitions, and
the order of the next top will differ. The test program must therefore take the chain
order from the scan description of the database that is handed over, not
from these notes.

The top holds 75,848 scan flops in all (t02, README). On the placed top
recorded in Scan shift and four-state runs (section Runs), chains 0 to 7
held 4,736 flops, chains 8 to 14 held 4,735, chain 15 held 4,743 and
chain 16 held 72.

Inversion
---------

The kit's scan flop has a QN output only, so every stage inverts. A chain
without inverters on its links inverts when it holds an odd number of flops.
The scan description gives the parity of each chain and of each cell.


Test pins and protocol
======================

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Pin
     - func
     - shift
     - Notes
   * - test_mode
     - 0
     - 1
     - static for the whole test. It holds both synchronized resets released,
       so core_rst_n and reg_rst_n have no effect on the logic.
   * - scan_en
     - 0
     - 1
     - 1 to shift, 0 for the capture cycle. It is also the test enable of
       the lane clock gates.
   * - core_clk
     - 875 MHz
     - 100 MHz
     - clocks chains 0 to 15
   * - reg_clk
     - 200 MHz
     - 100 MHz
     - clocks chain 16
   * - scan_in[16:0]
     - unused
     - chain inputs
     - 0 to 15 are timed against core_clk, 16 against reg_clk
   * - scan_out[16:0]
     - unused
     - chain outputs
     - as scan_in

The shift constraints (constraints/kdm_top.shift.sdc and
constraints/kdm_part.shift.sdc) time both clocks at 10 ns and hold scan_en and
test_mode at 1 by case analysis. Every port has 2.0 ns of input or output
delay against its clock and a load of 10 fF, so the tester must apply
scan_in within 2.0 ns after the clock edge and can strobe scan_out 2.0 ns
before the next one. The partition keeps the same 2.0 ns at its pins.

A test pattern is applied as follows:

#. Set test_mode to 1 and keep it there. The reset pins can stay at either
   level.
#. Set scan_en to 1 and shift the longest chain's length in at 100 MHz. Both
   clocks can run together, because no chain mixes them.
#. Set scan_en to 0 and give one capture pulse.
#. Set scan_en to 1 and shift out, which also shifts the next pattern in.

Note the following for the capture cycle:

* The capture cycle is not a separate timing mode. With scan_en at 0 the
  flops take their functional inputs, whose paths are timed in func at
  875 MHz, well within a 10 ns cycle.
* Pulse one clock per capture. The shift constraints give the two clocks no
  fixed phase and check no hold between them, so the values captured across
  the register port's handshake are unpredictable when both clocks pulse
  together.
* scan_en is held constant in both modes, so its change is timed in
  neither. Its buffer trees are deep, and the tester must let it settle for
  at least one 10 ns period before the next clock edge.


Clock gates
===========

The lane recurrence registers are clocked through ICGx1 gates behind
kdm_clock_gate, three per lane and 24 per partition. The gate's SE pin is
scan_en, so the gates are open during shift and the gated flops shift on each
core_clk edge like the others. In the capture cycle the gate follows its
functional enable, which is derived from step. The scan description lists the
clock gates and fails if one of them takes its test enable from anything but
scan_en.


Shift simulation
================

The shift simulation (scripts/scan_shift, make scan-shift-part and
scan-shift-top) traces every chain of the netlist and then shifts a random
stream through all chains in a zero-delay simulation with test_mode and
scan_en at 1. Each scan_out must reproduce its stream delayed by the traced
length and inverted by the traced parity. At the top it runs three passes
(both clocks, core_clk alone, reg_clk alone), so a chain that mixed clocks
would fail. The method and its negative cases are in Scan shift and
four-state runs.

The shift simulation passes on every chain of the final partition (e03,
``make scan-shift-part``): 16 chains, 15 of 565 flops and one of 566, 9,041
flops, 822 shift cycles in Icarus. On the top of t19 with eight copies
of e03 (``make scan-shift-top``, Verilator) every chain passes, as it did
on t14bw and t11w: 17 chains with 75,848 flops, chains 0 to 15 of 4,735 to 4,744
flops (565 or 566 in each partition and 215 or 216 in the strip) and the
reg_clk chain of 72, in 5,000 shift cycles.

The simulation shows that the chains are connected, in order, with the
expected inversion, and that the clock gates open in shift. It does not show
that shift meets timing. In the flat timing of t19 with e03
(``make flat-timing``), shift setup and hold pass at SS and FF (hold
+1.8 ps at FF, setup +771.2 ps at SS), as does mission mode (setup +10.0
ps at SS, hold +1.8 ps at FF); on t11r, before the threshold-voltage ECO,
hold missed by 7.7 ps at FF on 8 scan links of the west configuration leg.



What is not covered
===================

* Transition (at-speed) test, which would need a capture at 875 MHz. The
  constraints hold no such mode.
* Fault simulation of kdm_top.
* The settling time of scan_en, which is timed in neither mode.
* The memories. The SRAM macros have no built-in self-test, and their
  contents are not on any chain.
