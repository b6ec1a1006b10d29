====================
Kahawai-DM interface
====================

kdm_top takes a 128-bit stream from the FEC encoder and gives the symbol mapper
64 two-bit amplitudes per core_clk cycle. A 32-bit register port on its own
clock loads the class sizes and composition tables and starts and stops the
matcher. Everything except the register port runs on core_clk. The design
behind these rules, and the port budgets, are in the Kahawai-DM plan.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 12 60

   * - Port
     - Dir
     - Width
     - Edge
     - Timing and meaning
   * - core_clk
     - in
     - 1
     - south, centre
     - 875 MHz in func. Other frequencies are not supported.
   * - core_rst_n
     - in
     - 1
     - south, centre
     - asynchronous, active low, synchronized inside (see Resets)
   * - in_valid
     - in
     - 1
     - south
     - core_clk, captured in the pin register. A word is accepted in a cycle
       with in_valid and in_ready both high.
   * - in_ready
     - out
     - 1
     - south
     - core_clk, from a register, forced low by the synchronized core reset
   * - in_data
     - in
     - 128
     - south
     - core_clk, captured with in_valid. Bit order in Stream input.
   * - out_valid
     - out
     - 1
     - south
     - core_clk, from the gather register
   * - out_data
     - out
     - 128
     - south
     - core_clk, from the gather register. out_data[2i+1:2i] carries lane i.
       All zeros while out_valid is low.
   * - reg_clk
     - in
     - 1
     - west
     - 200 MHz in func, at any phase to core_clk. Other frequencies are not
       supported.
   * - reg_rst_n
     - in
     - 1
     - west
     - asynchronous, active low, synchronized inside (see Resets)
   * - reg_req
     - in
     - 1
     - west
     - reg_clk, request, held by the master until reg_ack
   * - reg_write
     - in
     - 1
     - west
     - reg_clk, 1 for a write and 0 for a read, captured when a transfer begins
   * - reg_addr
     - in
     - 10
     - west
     - reg_clk, word address, captured when a transfer begins
   * - reg_wdata
     - in
     - 32
     - west
     - reg_clk, write data, captured when a transfer begins
   * - reg_ack
     - out
     - 1
     - west
     - reg_clk, one-cycle pulse from a register, forced low by the
       synchronized reg reset
   * - reg_rdata
     - out
     - 32
     - west
     - reg_clk, from a register. Read data in the reg_ack cycle of a read,
       zero otherwise.
   * - test_mode
     - in
     - 1
     - west
     - 1 in shift mode, where it holds the reset synchronizers inactive. 0 in
       func.
   * - scan_en
     - in
     - 1
     - west
     - 1 in shift mode, 0 in func
   * - scan_in
     - in
     - 17
     - west
     - [15:0] the core_clk chains, [16] the reg_clk chain
   * - scan_out
     - out
     - 17
     - east
     - the same chains


Stream input
============

A word is accepted in each core_clk cycle in which in_valid and in_ready are
both high. The source may raise or drop in_valid in any cycle, and in_data
matters only in a cycle in which a word is accepted. in_ready is low while
CONTROL.RUN = 0, during a drain, while the core logic is in reset, while the
staging is full and while a class-size write waits to be performed.
Otherwise in_ready is high. It is a register, so it follows these conditions a
cycle or two late. After a RUN = 1 write while STATUS.IDLE = 1 it rises before
the write's reg_ack.

The accepted words form one bit stream. Stream bit b is carried by accepted
word w = b div 128 at in_data[b mod 128], and stream bit 0 is in_data[0] of the
first word accepted after RUN is set.

Block k covers stream bits 160k to 160k + 159, read as a 160-bit number whose
most significant bit is stream bit 160k.

* u is the first 16 bits, with stream bit 160k as u[15].
* The residual is the next 144 bits, with stream bit 160k + 16 as residual[143]
  and stream bit 160k + 159 as residual[0].

Five words give four blocks. Block 1, for example, begins at in_data[32] of the
second word.


Amplitude output
================

out_data[2i+1:2i] carries lane i as an unsigned amplitude of 0 to 3. Lane i is
local lane l = i mod 8 of partition p = i div 8.

Blocks are counted from 0 since RUN was set, pad blocks included. Block j goes
to partition j mod 8, local lane (j div 8) mod 8. Group g is blocks 64g to
64g + 63. In a cycle that carries group g, lane i therefore carries block
64g + 8 (i mod 8) + (i div 8).

Steps are the cycles in which the matcher advances, counted t = 0, 1, 2, ...
from reset or from the end of a drain. Group g starts at step

.. math::

   T(g) = 288 \left\lfloor g/3 \right\rfloor + 97\,(g \;\mathrm{mod}\; 3)
   \qquad (0,\ 97,\ 194,\ 288,\ 385,\ 482,\ \dots)

and a block started at step T emits its amplitude k (k = 0 to 95, in the order
decoded) at step T + 3 + 3k.

Each step gives one output cycle, a fixed number of core_clk cycles later, and
a cycle without a step gives an output cycle with out_valid low. out_valid is
high exactly in the output cycles that carry an amplitude of an unfinished
block. All 64 lanes then carry amplitude k of one group g, and the valid cycles
come in increasing order of T(g) + 3 + 3k (these values are all distinct). A
stall only inserts cycles with out_valid low.

Start-up example
----------------

After reset RUN is set and the source runs at full rate. Step 0 is taken once
the last record of group 0 (from the first 80 words) was in the record
register in cycle y - 40 or earlier, where y is the cycle in which the step
register takes the step. With no stall after that, the outputs are:

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Step
     - Group
     - Amplitude
     - Note
   * - 0, 1, 2
     - none
     - none
     - out_valid low, group 0 starts at step 0
   * - 3
     - 0
     - 0
     - first valid output
   * - 6, 9, ..., 99
     - 0
     - 1 to 32
     - every third step, out_valid low at steps 4, 5, 7, 8, ...
   * - 100
     - 1
     - 0
     - group 1 started at step 97
   * - 102
     - 0
     - 33
     -
   * - 103
     - 1
     - 1
     - out_valid low only at steps 101, 104, ..., 194
   * - 197
     - 2
     - 0
     - group 2 started at step 194. From here on all steps are valid while the
       source keeps up.
   * - 288
     - 0
     - 95
     - last amplitude of group 0, group 3 starts in the same slot
   * - 291
     - 3
     - 0
     -


Register port
=============

Protocol
--------

* A transfer begins in a reg_clk cycle in which reg_req = 1 and the port is
  idle. reg_write, reg_addr and reg_wdata are captured in that cycle.
* The master holds reg_req until reg_ack.
* reg_ack is a one-cycle pulse, with the read data on reg_rdata in the same
  cycle.
* The port is busy from the cycle in which the transfer begins to the reg_ack
  cycle. reg_req = 1 in the cycle after reg_ack begins the next transfer, so
  transfers can follow back to back, and a master that leaves reg_req high with
  the same fields repeats the transfer.
* While both clocks run and neither domain is in reset, reg_ack comes within 32
  reg_clk cycles of the cycle in which the transfer began. For a transfer in
  flight at a reset or begun during one, the 32 reg_clk cycles count from the
  rise of the later reset pin.

The core side acknowledges a write only after it has been performed, for a
table write in the table macros of all eight partitions.

Register map
------------

Addresses are word addresses and data is 32 bits wide. Unused bits read 0, and
unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 9 51

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - CONTROL
     - RW
     - [0] RUN, reset 0
   * - 0x001
     - STATUS
     - RO
     - [0] IDLE, [1] DRAINING
   * - 0x040
     - (S_0)
     - RO
     - reads 0, writes ignored
   * - 0x041 to 0x07F
     - CLASS_SIZE[j], j = addr - 0x040
     - RW
     - [15:0] S_j, no reset
   * - 0x200 + 64p + c
     - TABLE[p][c]
     - RW
     - [6:0] n0, [13:7] n1, [20:14] n2, [27:21] n3, no reset

* RUN reads back the value last written. Clearing it starts a drain. Writing
  RUN = 0 while RUN = 0 and STATUS.IDLE = 1 changes nothing.
* IDLE is 1 when the matcher is neither running nor draining. DRAINING is 1
  from the cycle in which RUN is cleared until the clear pulse at the end of
  the drain has ended.
* A write of TABLE[p][c] for any p is written to the tables of all eight
  partitions. A read returns partition p's entry.
* The output is specified for class sizes S_1 to S_63 that do not decrease and
  for table words whose four counts sum to 96. A class with S_c = S_(c+1) is
  never selected. The mapping is one-to-one when each class meets the margin
  of the plan (section Class-size margin).
* Class sizes and tables are meant to be written while RUN = 0. What a write
  while running does is given under Requests that meet on one resource.


Drain
=====

Clearing RUN starts a drain (the plan gives its steps in section Drain). At the
ports:

* in_ready falls before the write's reg_ack, and all words accepted before it
  falls are emitted.
* If the accepted stream ends inside a block, the block is completed with zero
  stream bits.
* If the number of blocks B is not a multiple of 64, (-B) mod 64 pad blocks of
  160 zero bits follow and are emitted like any block.
* out_valid stays low for slots whose block has finished.
* When the drain is over, STATUS.DRAINING falls and STATUS.IDLE rises, unless
  RUN was set again during the drain. The next run begins with stream bit 0,
  block 0 and step 0.


Resets
======

Each reset is synchronized on both edges inside its own domain. The
synchronizer's output asserts two or three clock edges after the pin falls, and
the logic behind the ports enters reset on the next edge. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does
   * - core_rst_n alone
     - in_ready falls in the cycle in which the synchronized reset asserts,
       and out_valid falls and out_data is zero from the next cycle. Words
       accepted before that, and all other data in flight, are discarded.
       CONTROL.RUN returns to 0 (STATUS.IDLE = 1), so in_ready stays low after
       the reset until RUN is written. Class sizes and tables are kept. A
       register transfer in flight is performed (again) 15 core_clk cycles
       after the core logic leaves reset and then acknowledged, unless the
       reg_clk side took the core side's acknowledge before the reset cleared
       it. Its reg_ack then comes less than 4 reg_clk cycles after core_rst_n
       falls, and it is not performed again, so a CONTROL write has no effect
       after the reset and a read returns the value from before it.
   * - reg_rst_n alone
     - The reg_clk side returns to idle, reg_ack and reg_rdata stay low, and
       reg_req is ignored while it is in reset. A transfer in flight gets no
       reg_ack, and the core side may or may not perform it (order free). A
       request held at the end of the reset begins a transfer, which crosses
       only after the core side has dropped its acknowledge. The datapath runs
       on.
   * - both
     - Both of the above. A transfer in flight may or may not be performed
       (order free), and a table write is performed in all eight partitions
       or in none. A transfer that begins while the core logic is still in
       reset is performed after it leaves reset.

core_rst_n must be held low for at least 8 core_clk cycles and reg_rst_n for at
least 4 reg_clk cycles, with the clock running.


Requests that meet on one resource
==================================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - staging write and staging read on one macro pair in one cycle
     - The write is served and the read waits. The wait comes before the read's
       address register, so the read still reaches the lane input register 3
       cycles after its address register is loaded. A record is read only after
       both of its rows are written.
   * - datapath table read and register-port table access in one cycle
     - The datapath is served first. The register-port access is performed in a
       free cycle within 3 cycles of its cfg pulse.
   * - TABLE write while running
     - Records whose table read comes after the write use the new counts. Which
       records those are is free, except that all blocks whose last word is
       accepted after the write's reg_ack use them.
   * - CLASS_SIZE write while running
     - The write waits until no block lies between the gearbox and the
       selector's size lookup, with in_ready low meanwhile, so each block uses
       one set of class sizes. Blocks selected after the write use the new
       value. Which blocks those are is free, except that all blocks whose last
       word is accepted after the write's reg_ack use it.
   * - CONTROL write while running
     - Writing RUN = 1 changes nothing, and writing RUN = 0 starts a drain.
   * - CONTROL write during a drain
     - The drain finishes, including its clear pulse. If RUN is 1 at that point,
       the next run then starts at stream bit 0, block 0 and step 0.
   * - register reads while running
     - They return the current value. A table read waits for a free table cycle.
   * - register transfer and the drain's clear pulse
     - The clear pulse does not reset the register port, the class sizes or the
       tables. A table access waits until the clear pulse has ended, and the
       clear pulse waits for a table access in progress.
   * - CLASS_SIZE write during a drain
     - Blocks that have not left the gearbox when the write reaches the core
       side wait and then use the new value. Blocks already compared keep the
       old one, so which pad blocks see which value is not specified (order
       free). Every block sent after reg_ack uses the new value.
   * - register request in flight when core_rst_n asserts
     - Performed (again) after the core logic leaves reset, then acknowledged,
       unless the reg_clk side took its acknowledge before the reset cleared
       it (see Resets).
   * - register request in flight when reg_rst_n asserts
     - No reg_ack. Performed or not (order free).
   * - in_valid during reset or a drain
     - in_ready is low, so no word is accepted. A word held by the source is
       accepted after RUN is set again.


Partition
=========

kdm_part has the parameter LANES = 8 and all its pins on its south edge. All
inputs are registered in the partition before use, and all outputs come
straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 72

   * - Port
     - Dir
     - Width
     - Timing and meaning
   * - core_clk
     - in
     - 1
     -
   * - core_rst_n
     - in
     - 1
     - synchronous, active low, already synchronized at the top (the
       synchronized core reset or the drain's clear pulse), low for at least 4
       cycles
   * - rec_valid
     - in
     - 1
     - one record in this cycle, at most one in any 8 cycles
   * - rec_data
     - in
     - 183
     - record, layout in the plan (section Record layout)
   * - step
     - in
     - 1
     - global step
   * - amp_data
     - out
     - 2 x LANES
     - amp_data[2l+1:2l] carries local lane l
   * - cfg_write
     - in
     - 1
     - one-cycle pulse, writes table entry cfg_addr with cfg_wdata
   * - cfg_read
     - in
     - 1
     - one-cycle pulse, reads table entry cfg_addr
   * - cfg_addr
     - in
     - 6
     - composition
   * - cfg_wdata
     - in
     - 28
     - counts word
   * - cfg_rdata
     - out
     - 28
     - valid with cfg_rvalid
   * - cfg_rvalid
     - out
     - 1
     - one-cycle pulse, once for each cfg_read
   * - test_mode
     - in
     - 1
     -
   * - scan_en
     - in
     - 1
     - also the test enable of the lane clock gates
   * - scan_in
     - in
     - 16
     - scan chains, unused in the RTL (the flow stitches them)
   * - scan_out
     - out
     - 16
     - scan chains, tied to 0 in the RTL

* step at the pins in cycle c is registered at the end of c, the recurrence
  registers and the lane amplitude register load at the end of c + 1, the
  output register at the end of c + 2, and amp_data carries that step's
  amplitudes in cycle c + 3.
* The k-th record since reset goes to local lane k mod 8.
* The partition counts its registered steps modulo 288 from reset. At the
  counts 0, 97 and 194 every lane starts a block if the partition holds at
  least 8 records received and not yet started, and otherwise none does.
* A record at the pins in cycle c is loaded into its lane's input register at
  the latest at the end of cycle c + 32, provided the lane's previous record
  has started.
* The top sends at most one cfg pulse in any 4 cycles and none while a read is
  unanswered. A table access is performed within 3 cycles of its pulse.
