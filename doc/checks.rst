==============================
Scan shift and four-state runs
==============================

The sign-off command does not trace scan chains and runs no four-state
simulation, so we cover both with scripts of our own: a shift through every
scan chain of the netlists, and a four-state simulation of kdm_top through
reset. Both are run from make (targets in flow/checks.mk) and write their work
under build/checks/.


Scan shift
==========

kdm_part has 16 chains, from scan_in[k] to scan_out[k]. kdm_top has 17. Chains
0 to 15 hold the strip's core_clk flops and pass through chain k of
partitions 0 to 7 in turn, and chain 16 holds the reg_clk flops. The flops are
SDFHx1 cells with only a QN output, so every stage inverts.

The script (scripts/scan_shift/scan_shift.py) works in two steps:

* It reads the netlist (for the top, the top's and the partition's) and traces
  every chain from scan_in[k] through SI and QN pins, buffers and inverters,
  and through the partition instances, to its scan output. This gives each
  chain's length and the number of inversions on it. A chain that ends
  nowhere, forks, loops, or reaches another chain's scan_out fails, and so
  does every scan flop or partition chain that no chain passes.
* It then simulates the netlist in shift mode (scan_en = 1, test_mode = 1,
  both resets released, functional inputs at 0, 10 ns clock) for the longest
  chain plus 256 cycles. Each chain gets its own random bit stream, and
  scan_out[k] must equal that stream delayed by the traced length and
  inverted by the traced parity, from the cycle after the chain has filled to
  the end of the run. The delay and polarity that the simulation shows are
  found independently and printed when they differ.

At the top the shift is run three times: with both clocks, with core_clk
alone and with reg_clk alone. A chain must shift correctly with its own clock
alone, so a chain that mixes clocks fails.

Cell models are written at run time into the work folder. Combinational cells
are the kit's RVT models, renamed for the L and SL flavours. The kit's flops,
latches and clock gates are built on UDP tables, which Verilator cannot read
and which update in the active region. In a zero-delay run a flop at the end
of a deeper clock tree branch then already sees its neighbour's new value.
They are replaced by small behavioural models whose flops update with
nonblocking assignments (scripts/scan_shift/cell_models.py). The ICGx1 model
is a latch open while CLK is low, ANDed with CLK. The SRAMs use the project's
models.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Target
     - Runs
   * - ``make scan-shift-part NETLIST=...``
     - the partition, in Icarus (four-state, so an unknown on a chain shows as
       X). The default netlist is the routed partition.
   * - ``make scan-shift-top TOP_NETLIST=... PART_NETLIST=...``
     - the top with eight partitions, in Verilator with 3 compile jobs
   * - ``make scan-shift-selftest``
     - the pytest cases on small netlists written by the test (below)
   * - ``make scan-shift-part-broken NETLIST=...``
     - a copy of the partition netlist with one SI pin disconnected, which must
       fail on exactly one chain

Verilator is two-state. Its run starts every flop and latch from a random value
(``--x-initial unique``), so a chain output that does not come from the shifted
stream mismatches rather than showing X. Verilator also drops logic that cannot
reach scan_out once scan_en is held at 1. The top's build took 6 minutes and
9.6 GB on the netlists below, and the three shift passes 2 seconds. The
partition takes about 1 minute in Verilator and 2 in Icarus.

Every line of the report names one chain, its clock, length, inversions and the
verdict, and for the top the flops of each segment in shift order. The last line
is the verdict for the level, and the exit code is non-zero on any failure.

The pytest cases build a stand-in kdm_part of 16 chains of three flops (one
chain behind an ICGx1, one with an inverter, one with a buffer) and a stand-in
kdm_top around eight of them. The good netlists pass, and each of these fails:
a cut SI (the chain's output is X), two swapped scan outputs, a flop with SE
tied low (seen only by the simulation), a partition with its SI pins tied low,
a broken link between two partitions, a reg_clk chain with one core_clk flop,
a missing netlist, and a cell without a model.

Runs
----

These runs were made on netlists written by ``write_verilog`` from the flow's
databases, before the routed netlists existed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Netlist
     - Result
     - Chains
   * - kdm_part, stitched, placed (3_place.odb of the back end), Icarus and
       Verilator
     - PASS
     - 15 chains of 565 flops and one of 566, 9,041 flops, 565 or 566
       inversions
   * - kdm_part after the clock tree (4_cts.odb), Icarus
     - PASS
     - as above
   * - kdm_part after the clock tree, one SI cut (scan-shift-part-broken)
     - FAIL as required
     - chain 7 ends after 495 flops and is X at scan_out[7], 70 flops on no
       chain
   * - kdm_part before stitching (3_place.v of the front end), Verilator
     - FAIL as required
     - every chain: scan_in drives no scan flop, 9,041 flops on no chain
   * - kdm_top, placed (3_place.odb), with the partition after the clock
       tree, Verilator, all three clock passes
     - PASS
     - chains 0 to 7 of 4,736 flops, 8 to 14 of 4,735, chain 15 of 4,743,
       chain 16 (reg_clk) of 72, 75,848 flops in all. Each core_clk chain has
       565 or 566 flops in each partition and 1 to 113 in the strip between
       two partitions.

What it leaves out:

* Timing. The runs are zero-delay, so hold on the chains is left to sign-off's
  shift mode.
* Capture. Only shift is simulated, and no pattern is captured through the
  logic.
* The netlists' power pins, fill and tap cells, which have no function.


Four-state simulation
=====================

The four-state run (scripts/four_state/) simulates the RTL of kdm_top, with
every file of the RTL, the SRAM models and the ICGx1 model above, in Icarus 13
(``-g2012``). The bench drives every input to a known value from time zero and
runs both clocks (core_clk at 1.143 ns, reg_clk at 5 ns with an offset, so the
edges drift against each other). Both resets are held low for exactly their
minimum length from the Kahawai-DM interface (section Resets): 8 core_clk
cycles and 4 reg_clk cycles. With the input idle, it then makes these register
transfers, each waiting for reg_ack:

#. read STATUS (IDLE = 1) and CONTROL (0)
#. write CLASS_SIZE[1] and read it back
#. write TABLE[0][5] and read TABLE[7][5], which must return the broadcast word
#. write RUN = 1, wait 100 cycles, read CONTROL and STATUS (0)
#. write RUN = 0, wait 100 cycles, read STATUS (IDLE = 1)

and runs to at least 600 core_clk cycles.

in_ready and out_valid are sampled at every rising core_clk edge, and reg_ack at
every rising reg_clk edge, from the third edge after the reset pin rises (the
two synchronizer stages and the first edge out of reset) to the end. The run
fails if any of them is X or Z at one of those edges, if a transfer gets no
reg_ack within 64 reg_clk cycles, if a read returns the wrong value, or if an
RTL assertion reports an error. out_data and reg_rdata are data outputs. Their
unknown edges are counted and printed but do not fail the run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``make four-state``
     - the RTL run
   * - ``make four-state-selftest``
     - three copies of the RTL, each with one reset removed, each of which must
       fail with an unknown on the control output named below

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Mutant
     - Reset removed
     - First unknown
   * - space_reset
     - the scheduler's staging space count (charged)
     - in_ready, once RUN = 1
   * - valid_delay_reset
     - the gather's valid delay line
     - out_valid, 13.1 ns
   * - ack_reset
     - the register port's acknowledge register (ack_q)
     - reg_ack, 33.8 ns

Icarus 13 compiles the RTL unchanged. It prints one "sorry" for
kdm_selector (line 150: a constant select in an always_comb, so the process is
sensitive to all bits of lookup_select), which changes nothing in the result,
and a warning for each ``$error`` in an always_ff. No assertion fired.

``make four-state`` on the current RTL passed, with 613 core_clk and 136
reg_clk edges checked, no unknown on in_ready, out_valid or reg_ack, none on
out_data or reg_rdata, and 11 of 11 transfers acknowledged.
``make four-state-selftest`` caught all three mutants.

What it leaves out:

* X-optimism. RTL ``if`` and ``case`` treat an unknown condition as false or
  take the default branch, which can hide an unknown that a gate netlist would
  keep. Removing the reset of in_ready's own register, for example, is not
  caught: while the synchronizer output is still unknown, ``if
  (!core_reset_n)`` takes the else branch, which loads a known value. The
  gate-level netlists are not run in four-state.
* Resets other than the first one at power-up, traffic on the stream input,
  and a drain with blocks in flight. These are left to the testbench.
* scan_en and test_mode stay 0 throughout.
