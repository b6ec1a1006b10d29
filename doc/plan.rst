===============
Kahawai-DM plan
===============

Kahawai-DM is the distribution matcher on the transmit spine of our 800G
coherent DSP. It turns each 160 input bits into one block of 96 two-bit
amplitudes whose composition (how many amplitudes of value 0, 1, 2 and 3) is
chosen from 64 compositions by the block's leading 16 bits. Sixty-four lanes
decode blocks side by side and together emit 64 amplitudes per core_clk cycle
at 875 MHz. The block is closed on ASAP7 as kdm_top with eight copies of one
hardened partition, kdm_part.

What is seen at the ports and registers is specified in the Kahawai-DM
interface. These notes give the design behind it and derive its sizes and
margins.


Design
======

Data flow
---------

* Words of 128 bits arrive from the FEC encoder on in_data with
  in_valid/in_ready. A pin register at the south edge and a leg register carry
  them to the centre of the south strip.
* The gearbox cuts the stream into 160-bit blocks (five words give four
  blocks).
* The type selector compares the block's leading 16 bits u with the 63 class
  sizes, picks the composition c and forms a 183-bit record.
* The record register sends each record over the west leg (partitions 0 to 3)
  or the east leg (partitions 4 to 7) to its partition, in the fixed dealing
  order.
* In the partition the record's start state is normalized once, the four
  counts of its composition are read from the composition table, and both go
  into the staging memory. The state is read back ahead of need into its
  lane's input register and decoded into 96 amplitudes.
* Each partition registers its eight lanes' amplitudes on amp_data, and the
  top's gather register puts all 64 lanes on out_data.
* The scheduler at the top computes the global enable step from counters
  alone. The partitions return no flow control.

The gearbox gives at most one block per cycle (128/160 of a block per word on
average). The lanes consume 64 x 160 / 96 = 106.7 input bits per cycle in
steady state, so in_ready is high about 83% of the time under a full-rate
source.

Units and levels
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 26 44

   * - Unit
     - Level
     - Modules
     - Work
   * - input port
     - kdm_top
     - kdm_top
     - pin register and leg register for in_valid and in_data, registered in_ready
   * - gearbox
     - kdm_top
     - kdm_gearbox
     - 160-bit blocks from 128-bit words, zero fill and pad blocks of a drain
   * - type selector
     - kdm_top
     - kdm_selector
     - class sizes, 63 compares, composition, class width and reduced index
       in four stages
   * - record broadcast
     - kdm_top
     - kdm_record_leg, kdm_leg_register
     - record register, dealing, west and east leg registers, step, reset and
       cfg legs
   * - scheduler
     - kdm_top
     - kdm_scheduler
     - step, group age, staging credit and slot activity
   * - run and drain
     - kdm_top
     - kdm_drain
     - input enable, pad records, end of stepping and the clear pulse
   * - gather
     - kdm_top
     - kdm_gather
     - out_valid and out_data registers along the south edge
   * - register port
     - kdm_top
     - kdm_reg_port, kdm_config
     - reg_clk side and core_clk side of the handshake, CONTROL, STATUS,
       class-size and table access
   * - reset synchronizers
     - kdm_top
     - kdm_reset_sync, kdm_sync
     - one for core_rst_n and one for reg_rst_n
   * - input record register
     - kdm_part
     - kdm_part
     - registers rec_data when rec_valid is high, and step into step_q
   * - staging
     - kdm_part
     - kdm_staging_ctrl, kdm_start_state, kdm_staging_ram
     - start state, staging writes and reads, lane queues, 4 x fakeram7_128x64
   * - composition table
     - kdm_part
     - kdm_table_ram
     - 1 x fakeram7_64x28, read by the staging controller
   * - step control
     - kdm_part
     - kdm_step_ctrl, kdm_recip_rom
     - step count, block starts, N of each stage and the shared reciprocal
   * - lanes
     - kdm_part
     - kdm_lane, kdm_quotient, kdm_clock_gate
     - LANES x three-stage recurrence with three interleaved blocks
   * - output register
     - kdm_part
     - kdm_part
     - amp_data register

LANES is a parameter of kdm_part with the value 8, which gives the 128-bit
output and 64 amplitudes per cycle. It is never overridden.


Arithmetic
==========

Selector and record
-------------------

The stream is cut into blocks as the interface specification gives it (section
Stream input), with u the first 16 bits of a block and the residual the other
144. With S_0 = 0 and S_64 = 65536 implied, the selector computes:

* the composition c, the number of j in 1..63 with S_j <= u (unsigned),
* the class width m = S_(c+1) - S_c (17 bits, at least 1 for any class that
  can be selected),
* the reduced index u - S_c (16 bits).

The class sizes are set with the margin derived below, which the project's
table generator applies.

Record layout
-------------

The selector's record is rec_data (183 bits).

.. list-table::
   :header-rows: 1
   :widths: 20 20 12

   * - Bits
     - Field
     - Width
   * - 143:0
     - residual
     - 144
   * - 159:144
     - index (u - S_c)
     - 16
   * - 176:160
     - m
     - 17
   * - 182:177
     - c
     - 6

The composition table holds one counts word per composition, with n0 in bits
6:0, n1 in 13:7, n2 in 20:14 and n3 in 27:21. A record and its counts word are
the 211 bits that describe a block. The partition does not store them as they
are but stores the block's start state, derived from them (section Staging).

Lane recurrence
---------------

A lane is an arithmetic decoder over the block's composition. Each block in it
has the state below. The range is R = r x 2^e and the code value lies
v x 2^e above the interval's base. The exponent e is never stored.

* r, 20 bits, normalized (r[19] = 1),
* v, 20 bits, v < r,
* C1 = n0, C2 = n0 + n1, C3 = n0 + n1 + n2, 7 bits each,
* N, the remaining length (7 bits),
* res, the unread residual (144 bits, read MSB first, zeros shifted in).

A block starts from its record and counts word with

* h = 20 - bitlen(m), with 3 <= h <= 19 (bitlen(65536) = 17),
* r = m << h,
* v = (index << h) | residual[143 : 144-h], which is the 160-bit value
  index x 2^144 + residual divided by 2^(144-h) and floored,
* res = residual << h (144 bits), N = 96.

Each step emits one amplitude a:

.. math::

   b_0 = 0,\qquad b_4 = r,\qquad
   b_k = \left\lfloor \frac{(r \cdot RN[N]) \, C_k}{2^{34}} \right\rfloor
   \quad (k = 1, 2, 3),\qquad RN[N] = \left\lceil \frac{2^{34}}{N} \right\rceil

* a is the number of k in 1..3 with b_k <= v,
* v1 = v - b_a and r1 = b_(a+1) - b_a,
* s is the number of leading zeros of r1 in 20 bits,
* r = r1 << s, v = (v1 << s) | res[143 : 144-s], res = res << s,
* C_k = C_k - 1 for every k in 1..3 with k > a, and N = N - 1.

The block is finished after 96 steps. Written this way the products are kept at
full width, 55 bits for r x RN[N] (20 x 35 bits) and 62 bits for each product
with C_k before the shift. The Python model and the testbench's reference
implement exactly these steps. The RTL computes the same boundaries with a
shorter quotient (section Reduced quotient).

The recurrence is cut into three stages, and three blocks are interleaved so
that the arithmetic exists once per lane and only the state is tripled:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - quotient of r and RN[N] from the radix-8 Booth digits of r (kdm_quotient)
   * - 2
     - the three boundaries b1, b2 and b3 from the quotient and C1, C2, C3
   * - 3
     - compare with v, select a, subtract, renormalize, refill v from res,
       decrement the counts

The stage-3 result goes back into stage 1, unless a new block's start state
replaces it. The lane's stage-3 logic also recodes the new r into its seven
radix-8 Booth digits, which are registered with the stage-1 state, so the
stage-1 multiplier starts at its partial products.

All lanes of a partition start a slot at the same step, so N of each stage is
common to the partition. The step control (kdm_step_ctrl) keeps N for the
three stages and looks up RN[N] and 3 x RN[N] one step ahead, from the stage-2
length, in two constant tables (kdm_recip_rom). The triple has its own table
so that no adder follows the lookup. Each lane takes its own registered copy
of both into its stage-1 register, and a block start loads RN[96] there as a
constant.

The residual is not shifted by s at every step. Its register moves in whole
bytes and a pointer marks how many of its leading bits are consumed, so the
refill reads a 22-bit window and the wide shifter becomes a 2:1 mux. The byte
move is taken one step late to keep it off the compare path, which lets the
pointer reach 14.

Mantissa width
--------------

We take P = 20 mantissa bits. The class-size margin below shrinks each class by
the factor 1 - D, with D = 96^2 x 2^(1-P), and the 2^160 inputs then need
compositions with 1/(1 - D) times as many sequences as an exact enumeration
would. That costs log2(1/(1 - D)) of the 160 bits of a block. Each added
mantissa bit widens the stage-1 product and the three stage-2 products, all
inside the three-cycle recurrence.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - P
     - D
     - rate loss (bits per block)
     - stage-1 product (bits)
   * - 16
     - 0.281
     - 0.48
     - 16 x 31
   * - 18
     - 0.070
     - 0.11
     - 18 x 33
   * - 20
     - 0.018
     - 0.026
     - 20 x 35
   * - 24
     - 0.0011
     - 0.0016
     - 24 x 39
   * - 32
     - 4.3e-6
     - 6.2e-6
     - 32 x 47

The figures follow from the two formulas. At P = 20 the loss is 0.016% of the
rate, and wider mantissas would buy back less than 0.026 bits per block with a
longer multiply in the recurrence, so we take the lower end of the 20 to
32 bits considered.

Reciprocal width
----------------

Each boundary must be the exact floor of r x C_k / N, because only then does a
zero count give an empty interval that v can never select, and a block then has
the composition of its class exactly. We hold the reciprocal with
F = P + 14 = 34 fraction bits and round it up, RN[N] = ceil(2^34 / N) for
N = 1..96 (35 bits, since RN[1] = 2^34).

Write RN[N] = 2^F / N + delta with 0 <= delta < 1. Both r and RN[N] are
integers and the product is kept in full. The only error is therefore that of
the reciprocal:

.. math::

   \frac{r \cdot RN[N] \cdot C_k}{2^F}
   = \frac{r C_k}{N} + \frac{r C_k \,\delta}{2^F},
   \qquad
   0 \le \frac{r C_k \,\delta}{2^F} < 2^{P+7-F} = \frac{1}{128} < \frac{1}{N}

because r < 2^P and C_k <= N <= 96 < 2^7. The exact quotient is q + rho / N
with integers q and 0 <= rho <= N - 1, so adding an error below 1/N stays below
q + 1 and the floor is q, for all r < 2^P, C_k <= N and N <= 96. The error is
never negative, which is why the reciprocal is rounded up. Rounded down, a
boundary whose exact quotient is an integer comes out one below it (DR-2 in the
design review). The 14 extra bits are 7 for C_k and 7 for 1/N, both because
96 < 2^7.

Reduced quotient
----------------

The RTL does not carry the 55-bit quotient into stage 2. Stage 1 keeps bits
54:19 of Q = r x RN[N] and adds one unit there, and stage 2 multiplies that
36-bit value by C_k:

.. math::

   q = \left\lfloor \frac{Q}{2^{19}} \right\rfloor + 1, \qquad
   b_k = \left\lfloor \frac{q \, C_k}{2^{15}} \right\rfloor

The unit of 2^19 rides on the sign-correction constant of the Booth sum, so it
costs no adder. The product q x C_k has 43 bits, and b_k <= r < 2^20 keeps 20.

With Q' = q x 2^19 the boundary is floor(Q' C_k / 2^34), where Q' is the next
multiple of 2^19 above Q, so Q < Q' <= Q + 2^19. Write RN[N] = 2^34/N +
delta with 0 <= delta < 1 and Q' = Q + epsilon with 0 < epsilon <= 2^19. Then

.. math::

   \frac{Q' C_k}{2^{34}} = \frac{r C_k}{N} + \frac{(r\,\delta + \epsilon)\,C_k}{2^{34}},
   \qquad
   0 \le \frac{(r\,\delta + \epsilon)\,C_k}{2^{34}}
   < \frac{(2^{20} + 2^{19})\,N}{2^{34}} = \frac{3N}{2^{15}} < \frac{1}{N}

because r < 2^20, C_k <= N, and 3 N^2 < 2^15 for every N <= 104 (at N = 96,
3 x 9,216 = 27,648 < 32,768). As in the section above, an error below 1/N
cannot reach the next integer, so b_k = floor(r C_k / N), which is also the
boundary of the recurrence as written. The RTL and the model therefore give the
same amplitudes for every legal state.

``make arith-check`` shows this exhaustively on the RTL: the quotient of
kdm_recip_rom, the lane's Booth recoder and kdm_quotient for every N in 1..96
and every normalized r, and the stage-2 formula for every r, N and C_k against
both forms.

Class-size margin
-----------------

Let M = N! / (n0! n1! n2! n3!) be the number of sequences left with the
remaining counts, and M(c) its value at the start of a block of composition c.
A block starts with R = m x 2^144. The exponent e starts at 144 - h and falls
by s at each step, below zero once the residual is used up, and v x 2^e stays
the exact offset of the input within the current interval.

A floored step widens the chosen interval by less than one unit of 2^e:

.. math::

   R' = (b_{a+1} - b_a)\,2^e < \left(\frac{r n_a}{N} + 1\right) 2^e
      = \frac{R\,n_a}{N}\left(1 + \frac{N}{r\,n_a}\right),
   \qquad M' = \frac{M\,n_a}{N}

so R/M grows by less than the factor 1 + N/(r n_a) <= 1 + N x 2^(1-P), using
r >= 2^(P-1) and n_a >= 1. Renormalizing does not change R. Over the 96 steps
N runs from 96 down to 1. With S = 2^(1-P) x (1 + 2 + ... + 96), which is
4656 x 2^(1-P),

.. math::

   \prod_{N=1}^{96}\left(1 + N\,2^{1-P}\right) \le e^{S} \le 1 + S + S^2
   < 1 + \frac{2 \cdot 96}{97}\,S = 1 + 96^2\,2^{1-P} = 1 + D

for S <= 0.97 (P >= 14). At P = 20, S = 0.0089. The class sizes are chosen so
that

.. math::

   m \cdot 2^{144} \le M(c)\,\bigl(1 - 96^2\,2^{1-P}\bigr)

and after the last step M = 1, so R < (1 - D)(1 + D) < 1. The final interval is
narrower than one input unit and holds at most one input value. The intervals
of a step partition their parent, so distinct inputs end in distinct final
intervals and the mapping is one-to-one.

Shift bound
-----------

Since floor(x) - floor(y) > x - y - 1, the new mantissa satisfies r1 > r n_a /
N - 1 >= 2^19 / 96 - 1 > 5460. So r1 >= 5461 > 2^12, it has at least 13
significant bits, and s <= 7. Stage 3 needs a shifter of 0 to 7 places, and
each step takes at most 7 bits of res.


Staging
=======

Organisation
------------

The staging was drawn as two 256x64 banks. On the new memory release each bank
is a pair of fakeram7_128x64 macros side by side, one kdm_staging_ram wrapper
per macro. A pair gives a 128-bit row over 128 addresses (left macro bits
[63:0], right macro bits [127:64]), and the four macros hold 256 rows, or 128
record slots of two rows each.

* Partition record k (the k-th since reset) belongs to lane l = k mod 8 and
  takes queue pointer q = (k div 8) mod 16.
* Its slot is {l, q} and its rows are {slot, 0} and {slot, 1}. The top bit of
  the 8-bit row address is l[2], which selects the pair. Lanes 0 to 3
  therefore use one pair and lanes 4 to 7 the other.

Each lane has 16 slots. A partition's eight lanes use eight blocks in 96
cycles, and 128 records cover 1,536 cycles of its consumption. This is the FEC
gap that the staging absorbs before all lanes stall together.

Stored start state
------------------

The start state of a block depends only on its record and counts word, so the
staging controller computes it once, before the write (kdm_start_state), and
the lanes need no normalizing shifter. Of the 211 bits of record and counts
word, c serves only the table read and n3 is never needed, because
N - C3 = n3 at every step when the counts sum to 96. m, the index and the first
h residual bits become r and v, the residual is stored shifted by h, and the
counts become the cumulative C1 to C3. 205 of the 256 bits are used:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Row
     - Bits
     - Content
   * - 0
     - 127:0
     - res = residual << h, bits 127:0
   * - 1
     - 15:0
     - res, bits 143:128
   * - 1
     - 35:16
     - r = m << h
   * - 1
     - 55:36
     - v = (index << h) | residual[143 : 144-h]
   * - 1
     - 62:56
     - C1 = n0
   * - 1
     - 69:63
     - C2 = n0 + n1
   * - 1
     - 76:70
     - C3 = n0 + n1 + n2
   * - 1
     - 127:77
     - zero

The composition table (one fakeram7_64x28 behind kdm_table_ram) is read with c
when the record is in the input record register. With the record there in
cycle t, row 0 is written to its pair at the end of t + 1 and the table is read
at the same edge. The counts come back in t + 2, row 1 is written at the end
of t + 3, and the record joins its lane's queue at the end of t + 2, so no read
of it can reach the macro before row 1 is written. A partition receives at most
one record in 8 cycles, and the datapath therefore reads the table at most once
in 8 cycles.

Port priority
-------------

Each macro pair and the table has a single port, which serves in this order
of priority:

#. the datapath's write of a record (its two rows take two cycles of one pair,
   and the table read goes with the first),
#. a table access from the register port (table only),
#. a staging read for a lane.

A register-port access waits for a table cycle that the datapath does not use
and is performed within 3 cycles of its cfg_write or cfg_read pulse. A record
can therefore hold a table write back by a cycle in one partition while the
other seven perform it. A table write still waiting when the partition's reset
asserts is performed in the reset's first cycle, so that every partition or
none performs it.

The read arbiter issues one row read per cycle for the whole partition. It
takes the lowest lane whose input register is free and whose queue holds a
record, and it skips a lane whose pair is being written in that cycle. Each
record takes two reads, row 0 first.

Read path
---------

The 2:1 pair mux is new with the rebank. It is placed in the macro's read
cycle, so the read keeps the 3 cycles that the 256x64 banks gave:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register loaded at its end
   * - 1
     - staging read address register of the pair
   * - 2
     - staging read register, after the macro and the 2:1 pair mux
   * - 3
     - lane input register

The lane input register holds the 205 bits of the start state and a valid bit.
It is loaded in two halves from the two row reads, on the ungated clock with
load enables, so a read that lands during a stall is kept (DR-4). The valid bit
is set with row 1 and cleared when the block starts, and the lane asks for its
next record as soon as the register is free and its queue holds a record.


Timetable and scheduler
=======================

Slots
-----

The three recurrence registers of a lane hold three slots. Which slot sits in
which stage is fixed by the step count modulo 3. A slot can only start a block
on steps of its own residue. Slot s therefore starts at steps 97s modulo 288,
which is 0, 97 and 194. A spacing of 96 would fail, because 96 is a multiple of
3 and the second start would land on slot 0 while its first block is still
being decoded (DR-3). A block occupies its slot for 288 steps, and a lane needs
its next record after 97, 97 and 94 steps. One input register per lane is
therefore enough. The group timetable T(g), the emission step of each amplitude
and the output order that follows from them are given in the interface
specification (section Amplitude output).

All 64 lanes advance on the one enable step. It reaches each partition through
the same number of registers (scheduler register, leg register, step_q in the
partition) and gates only the three recurrence registers and the lane
amplitude register, through one kdm_clock_gate per lane and stage register
(enable step_q or reset, test enable scan_en).

Each partition counts its own steps modulo 288 from reset and starts blocks at
the counts 0, 97 and 194. At such a step every lane starts a block if the
partition holds at least 8 records received and not yet started.

Top pipeline
------------

A word accepted in cycle a and a step taken by the scheduler register in cycle
y move through these registers. Each row gives the cycle in which the register
holds them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Register
   * - a + 1
     - pin register at the south edge
   * - a + 2
     - leg register
   * - a + 3
     - gearbox block register (the block is charged here)
   * - a + 4
     - selector stage 1, the 63 compares
   * - a + 5
     - selector stage 2, eight partial counts of eight compares
   * - a + 6
     - selector stage 3, the composition c and a one-hot class select
   * - a + 7
     - selector stage 4, S_c and S_(c+1), from which the record is formed
   * - a + 8
     - record register
   * - a + 9
     - west or east leg register, at the partition pins
   * - y + 1
     - step leg register, at the partition pins
   * - y + 2
     - step_q, the recurrence registers load at its end
   * - y + 3
     - lane amplitude register
   * - y + 4
     - amp_data register of the partition
   * - y + 5
     - gather register, out_valid and out_data

out_valid therefore follows the scheduler's step register by 5 cycles. The
gather delays the scheduler's emit flag (a step whose slot holds an unfinished
block) by the same amount.

Step rule
---------

The scheduler takes a step in each cycle except

* at a start step T(g), unless the last record of group g was in the record
  register in cycle y - W or earlier (W = 40), where y is the cycle in which
  the step register takes the step, and
* when no block is active and no group can start.

During a drain it keeps stepping until all started blocks have emitted their
last amplitude.

W follows from the two paths that meet at a block start. Let the last record of
the group be in the record register in cycle x. It is at the partition pins in
x + 1, and the partition loads it into its lane's input register at the latest
at the end of x + 33 (its guarantee of 32 cycles, in the interface
specification under Partition). A step in the scheduler register in cycle y is
in step_q in cycle y + 2, and the block starts from the input register at the
end of that cycle. So y + 2 >= x + 34, or y - x >= 32 cycles. W = 40 leaves 8
cycles for further leg stages that placement may ask for. The scheduler loads
an age counter with W - 3 when the group is sent, the group counts as ready
when it runs out, and the step register follows, so y - x >= 40 holds at
start-up and after each stall (DR-5). Groups are at least 64 cycles apart, so
one counter serves.

Staging credit
--------------

The scheduler also counts the staging space. A record is charged when its block
enters the gearbox's block register and freed when the scheduler takes its
start step, 64 at a time. Records are dealt to the 64 lanes in turn and freed
by whole groups, so the O records charged and not yet started are consecutive
blocks from a group boundary, and no lane holds more than ceil(O / 64) of them.
1,024 records in total therefore keep every partition within its 128 slots and
every lane within its 16.

in_ready is a register. In the cycle in which it is computed, four accepted
words can still be missing from the count: the words in the leg register and
in the pin register, the word at the pins in that cycle and the word that the
new in_ready admits in the next. Each completes at most one record. in_ready
is therefore set only when the count, including this cycle's charges and
frees, is at most 1,024 - 4 = 1,020 (DR-12). The drain's zero-filled and pad
blocks are sent only while the same test passed in the previous cycle.

in_ready is also low while CONTROL.RUN = 0, during a drain, while the core
logic is in reset and while a class-size write waits (section Register port).
An RTL assertion in kdm_staging_ctrl shows that no staging write lands on an
unread row, and kdm_scheduler checks the count per partition and per lane.


Drain
=====

Clearing CONTROL.RUN drains the matcher instead of discarding what it has
accepted (DR-8). The run and drain control (kdm_drain) steps through these
states:

#. in_ready falls within three core_clk cycles of the CONTROL write, well
   before its reg_ack. The drain waits until no word is left in the pin or leg
   register.
#. A partial block left in the gearbox is filled with zeros and sent as a
   normal, charged record (R2-1). The open group is then completed with pad
   blocks of 160 zero bits (u = 0, residual 0), selected like any other block.
   With B blocks sent in the run, the partial block included, (-B) mod 64 pads
   follow. The gearbox takes one such block per cycle while the staging credit
   allows it and no class-size write waits.
#. Stepping continues until the last started block has emitted its last
   amplitude. Once the selector and the record register are empty, start
   steps with no group left are taken and leave their slot idle, and out_valid
   is high only for amplitudes of unfinished blocks (R2-3).
#. The drain waits 15 cycles after the scheduler is finished. The last
   amplitude leaves the gather register 5 cycles after the last step, and the
   rest is margin. It then waits for a table access in progress, and issues
   none itself from here to the end of the clear.
#. A clear pulse of 8 cycles resets the top's gearbox, selector, dealing and
   scheduler counters at once, and the partitions through their core_rst_n two
   cycles later, for the same 8 cycles (R2-1).
#. STATUS.IDLE is set.

Setting RUN again starts from a block boundary, at group 0 and step 0. RUN set
during a drain takes effect when the drain has finished, one cycle after the
clear. Class sizes and tables are kept.


Register port
=============

The register port crosses from reg_clk to core_clk with a four-phase handshake
(kdm_reg_port on reg_clk, kdm_config on core_clk). The request level from the
reg_clk side and the acknowledge level from the core_clk side each pass a
two-flop kdm_sync. Address and write data stay in reg_clk registers while the
request is high, and read data stays in core_clk registers while the
acknowledge is high, so these buses cross as qualified data. Neither set of
held registers has a reset, so a reset of one side never changes data that the
other side may still be sampling.

A transfer runs as follows:

#. In the reg_clk cycle in which reg_req is high and the port is idle,
   reg_write, reg_addr and reg_wdata are captured. The request level rises at
   the end of the next cycle, once the previous acknowledge has fallen.
#. The core side sees the level through its synchronizer and captures the
   command.
#. CONTROL, STATUS and unmapped addresses are performed in the next cycle.
   A class-size write waits until the gearbox's block register and the
   selector's first two stages are empty, so that no block is compared with
   one set of class sizes and looks up its bounds in another. in_ready is held
   low meanwhile. A class-size read goes through the selector's size lookup in
   a cycle without a block. A table access waits while the drain's output wait
   and clear pulse run, then issues its cfg pulse and allows a fixed 15 cycles
   for the cfg leg, the partition's access and the return leg.
#. The acknowledge level rises. On the reg_clk side it passes the synchronizer,
   reg_ack is pulsed for one cycle with the read data on reg_rdata, and the
   request level falls. The core side then drops its acknowledge.

The port is idle again in the cycle after reg_ack. A class-size read took 30
core_clk cycles from the start of the transfer to reg_ack (about 8 reg_clk
cycles) in the testbench's core_reset run, which prints the figure.

After a core reset the core side takes no request for 15 core_clk cycles. A
request that was acknowledged just before the reset can still read high
through the synchronizer for a few cycles after the reset ends, and would
otherwise be performed and acknowledged a second time. A request that was not
acknowledged is performed after the wait.


Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1142.857 ps (875 MHz)
     - datapath, selector, scheduler, partitions, core side of the register port
   * - reg_clk
     - 5.0 ns (200 MHz), asynchronous to core_clk
     - register port and its side of the handshake

The two modes are func and shift. In shift both clocks run at 10 ns and
scan_en and test_mode are held at 1. In func both are held at 0.

core_clk enters at the centre of the south edge. The top's tree drives the port
registers, the strip logic and the eight partition clock pins, and each
partition has its own tree behind its lane clock gates. reg_clk enters on the
west edge and serves only the register port at the west end of the strip.

Resets
------

core_rst_n and reg_rst_n are asynchronous, active-low inputs. Each passes a
reset synchronizer in its own domain (kdm_reset_sync). It is a two-flop
kdm_sync without a reset of its own, so both edges are synchronized and the
logic enters and leaves reset on a clock edge. Its output is ORed with
test_mode, which holds the reset released in shift. The first plan used
synchronizers that assert asynchronously. Such an assertion reaches
synchronous logic at any point of the cycle, and a table write being performed
can then be corrupted. The tables have no reset, so the corrupted entry would
stay (R2-2).

* All other flops use a synchronous reset, because the kit has no scan flop
  with an asynchronous reset.
* in_ready and reg_ack are registers ANDed with their domain's synchronized
  reset, so they fall in the cycle in which the logic behind them enters reset.
* The partition's core_rst_n is the synchronized core reset or the drain's
  clear pulse. It passes a register at the centre and the partition's leg
  register, so it reaches every partition two cycles after the top's logic.
  The lane clock gates are held open while it is low, and the gated flops see
  the reset (DR-7).
* The synchronizer flops are kept out of scan.
* Configuration storage (class sizes and tables) has no reset.

The minimum lengths are 8 core_clk cycles for core_rst_n and 4 reg_clk cycles
for reg_rst_n, with the clock running. A synchronizer moves each edge by two or
three clock edges, and the synchronized reset can therefore be one cycle
shorter than the pin's. Eight cycles at the pin leave at least 7 cycles, which
covers the partition's minimum of 4 cycles (its clock gates must open before
the gated flops take the reset) and clears every pipeline register, each of
which takes the reset in one cycle. Four reg_clk cycles leave at least 3, and
the reg_clk side is a small state machine whose registers clear in one cycle.
The handshake needs no longer reset, because the reg_clk side waits for the
core side's acknowledge to fall before it raises a request, and the core side
waits 15 cycles after its reset (section Register port). What a reset of one
domain alone does is specified in the interface specification (section
Resets).


Scan
====

There are 17 chains. The 16 core_clk chains enter on scan_in[15:0] at the west
edge, pass through the same chain of partitions 0 to 7 in turn (each
partition has 16 chains on its own scan_in and scan_out), then take their
share of the strip's core_clk flops and leave on scan_out[15:0] at the east
edge. Chain 16 holds the reg_clk flops, because chains never mix clocks. The
synchronizer flops are kept out of the chains. The lane clock gates take
scan_en as their test enable, and the gated flops shift with the others. The
shift clock is 100 MHz.

The RTL draws the links through the partitions: scan_in[k] drives partition
0's scan_in[k], partition p's scan_out[k] drives partition p + 1's, and
partition 7's scan_out[k] drives scan_out[k]. scan_in[16] is unread and
scan_out[16] is tied to 0. After the floorplan the flow swaps every flop for
the scan flop of the same threshold voltage (DFFHQNx to SDFHx, both with QN
only). After global placement it inserts the strip's core_clk flops between
partition 7 and scan_out[k], each chain taking one stretch of the strip west
through its lower half and back east through its upper half, and stitches
chain 16 from the reg_clk flops. Every partition pin therefore keeps the
driver that the RTL gives it. The strip's flops go at the chain ends rather
than ahead of partition 0, whose scan_in pins the RTL ties to the ports.

Floorplan
=========

The die is 2:1 with its long edge south. The first routed pass (run p07 of
the partition, t02 of the top) was built on the outline below, which was sized
from the first synthesis. The outline frozen with the RTL is derived from that
routed partition in section Frozen outline.

* The eight partitions stand in one row, partition p the p-th from the west,
  and each sits over its 16 bits of out_data.
* A strip of top logic runs along the south edge under them. The gearbox,
  selector and scheduler sit at its centre. Input bits travel at most half the
  die to them and records at most half the die back, each leg with a register
  stage.
* The register port and its handshake sit at the west end of the strip.
* Channels between partitions are plain channels with no rows, so every top
  cell lands in the strip.
* The top routes over the partitions on M6 (horizontal) and M7 (vertical)
  where the strip runs short. The partitions route on M1 to M5 only, and the
  top's M6 and M7 straps over them take about 11% of those layers' tracks.
  The track budget of each cut is in the run records (Top track budget).
* The selector's registers stand in a block that ends at the centre of the
  strip, set before global placement, so that the class-size array and its
  read logic stay together rather than spreading between the register port
  and the gearbox.

Size
----

The first estimate of about 23,000 cells a partition could not hold the
lanes' arithmetic at the precision derived in section Arithmetic. Synthesis
at 8 lanes, which 64 amplitudes a cycle need, gives 82,349 cells a partition,
buffers and ties aside (logic_cells of the whole signoff run of e01), of
which the quotient and boundary multipliers take about 11,500 a lane. The
partition's estimate is therefore about 83,000 cells, and the block's about
680,000 synthesized cells (eight partitions and about 17,000 at the top) and
some 750,000 placed. The size ceilings in the signoff limits are twice each
level's estimate: 166,000 cells for kdm_part and 26,000 for kdm_top.

Partition outline
-----------------

The partition is sized from its synthesized scan netlist:

* 11,299 um2 of cells from synthesis, 659 um2 more for the swap to scan flops
  and 12 um2 of tie cells, 11,970 um2 in all,
* 16% growth to routing for hold buffers, the clock tree and repair (8 to 24%
  expected, DR-10), 125 um2 of tap cells and 1,532 um2 of macros,
* 28,780 um2 of core at 54%.

A 2:1 die with eight partitions in a row, 4 um channels and a strip of about
21 um gives a partition height of h = 4w - 7 for width w. The partition is
86.4 x 339.12 um, on the 0.432 um and 1.08 um grids, with 28,796 um2 of core
inside its margins (0.54 um, and 1.08 um on the south edge where the pins
stand). That is 54.0% at 16% growth and 50.7 to 57.3% over 8 to 24%. The cell
counts of the synthesis are in the run records.

Die
---

The top reads the partition's outline from its abstract and derives the rest,
in nm:

* partition pitch = width + 4 um channel, rounded up to the 432 nm grid (a
  common multiple of the M1, M3 and M5 pitches and the site width), so
  90,720 nm and a channel of 4,320 nm,
* die width = 7 pitches + width + two edge margins of one channel, rounded to
  an even number, so 730,080 nm,
* die height = half the width, 365,040 nm,
* strip height = the core's lower margin of 540 nm plus as many whole rows of
  270 nm as leave at least 1 um between the partitions and the north edge,
  24,840 nm.

Partition p stands at x = 4.32 + 90.72 p um, y = 24.84 um, unrotated, and the
strip's rows stop 1.08 um below it, clear of its pins. The die is
730.08 x 365.04 um.

Frozen outline
--------------

The routed partition of run p07 holds 12,936 um2 of standard cells (hold and
repair buffers and the clock tree included, fill and decap left out),
123 um2 of tap cells and 1,532 um2 of macros, 14,591 um2 in all. That is
50.7% of the present core of 28,796 um2. At 54% it needs 27,020 um2 of core.
With the same margins and h = 4w - 7, the width solves
(w - 1.08)(4w - 8.62) = 27,020 to w = 83.83 um. On the 0.432 um and 1.08 um
grids this gives the frozen outline:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Frozen (54%)
     - Built in p07 and t02
   * - partition die
     - 83.808 x 328.32 um
     - 86.4 x 339.12 um
   * - partition core
     - 0.54, 1.08 to 83.268, 327.78 um
     - 0.54, 1.08 to 85.86, 338.58 um
   * - partition utilization
     - 54.0% (27,027 um2 of core)
     - 50.7%
   * - partition pitch and channel
     - 88.128 um, 4.32 um
     - 90.72 um, 4.32 um
   * - top die
     - 709.344 x 354.672 um
     - 730.08 x 365.04 um
   * - top core
     - 0.432, 0.54 to 708.912, 354.132 um
     - 0.432, 0.54 to 729.648, 364.5 um
   * - strip height
     - 25.11 um
     - 24.84 um

The die follows from the partition by the rules of section Die. The next pass
builds on the frozen outline. It also leaves one row of space between the
stacked staging macros, whose abutting edges gave the only three detailed
routing violations of p07 (M4 spacing at a read_data pin beside the next
macro).

Pins
----

* South edge, M5: in_data[i] beside out_data[i] in the spine's bit order, bit
  0 at the west end, 261 pins at a pitch of 2.736 um (the span between the
  edge margins divided evenly and rounded down to the M5 track). in_valid,
  in_ready, core_clk, core_rst_n and out_valid stand between bit 63 and bit
  64, with core_clk on the die's centre line. The in_* and out_* port
  registers are moved under their pins after global placement.
* West edge, M4, in the strip: scan_in, scan_en, test_mode, reg_clk,
  reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack and reg_rdata,
  bottom up in bit order, at four M4 tracks (0.192 um).
* East edge, M4, in the strip: scan_out[16:0].

Inside a partition all 302 pins are on the south edge, spread evenly between
2 um corner keep-outs on M5 tracks (about 0.274 um apart). From west to east
they are scan_in, the low half of rec_data interleaved with amp_data of lanes
0 to 3, test_mode, scan_en and the cfg inputs, core_rst_n, core_clk, step and
rec_valid, cfg_rvalid and cfg_rdata, the high half of rec_data with amp_data
of lanes 4 to 7, and scan_out. The four staging macros stand in one column
against the west edge, centred on the core's height, mirrored (MY) so that
their pins face the lanes, with pair 0 (lanes 0 to 3) at the bottom. The table
stands directly below the column, nearest the input record register. The lanes
and the staging controller are placed by the timing-driven placer without
regions.


Power
=====

The static IR-drop budget of 2.5% per rail is shared as 0.5% inside a partition
and 2.0% at the top, because the drops of the two levels add. The first
estimate was about 175 mW at TT. The routed partition draws 55.6 mW at TT under
the workload (e01), so the die draws some 470 mW, about 1.9 W/mm2 on the frozen
outline, and the grid is designed for that figure. The feed model is the chip's
bump pads of 16 um, each rail with a pad every 40 um in both directions, and
feed points along the M9 straps under each pad (DR-11). The integration notes
state this model for the chip.

The first grid (t02) reached each partition through M6 and M7 straps 11.68 um
apart, and dropped 9.65% on VDD and 13.0% on VSS. Over half of that lay on
the partitions' M5 pins between the M6 straps and on the M6 and M8 straps that
feed the middle of each partition. The resistance budget from a feed point to
a partition's M5 pin is in the run records (Top static drop). The grid below
follows it. Over each partition the M6 and M7 straps stand every 2.92 um per
rail, the M6 ones in VSS and VDD pairs, and M6 keeps a band of 24 um along the
partition's south edge free of straps but for one pair at its middle, for the
top's buses. The strip's top row of cells is joined to the strip's M5 straps,
because the partitions' instance halo below is one row shorter than the rows'
keep-out.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Level
     - Layer
     - Straps
     - Use
   * - kdm_top
     - M1, M2
     - 0.018 um rails
     - standard-cell rows of the strip
   * - kdm_top
     - M5
     - 0.120 um at 2.16 um
     - strip
   * - kdm_top
     - M6
     - 0.288 um at 4.32 um
     - strip
   * - kdm_top
     - M7
     - 0.544 um at 11.68 um
     - strip
   * - kdm_top
     - M6, M7
     - 0.544 um, each rail every 2.92 um
     - over each partition down to its M5 pins, M6 clear of the 24 um band
       but for one pair
   * - kdm_top
     - M8
     - 1.6 um, each rail every 5.4 um
     - mesh
   * - kdm_top
     - M9
     - 3.2 um, each rail every 40 um, columns centred on the die
     - mesh and feed points under the bump pads
   * - kdm_part
     - M1, M2
     - 0.018 um rails
     - standard-cell rows
   * - kdm_part
     - M5
     - 0.12 um, each rail every 2.7 um
     - the partition's supply pins, joined to every SRAM M4 rail they cross

Vias above M6 use a cut pitch set by hand, because the default arrays break the
cut spacing rules. The macros are counted at full activity as 1.4 mW per
fakeram7_128x64 and 0.5 mW per fakeram7_64x28 (estimates), which is 6.1 mW per
partition. The activity of the logic comes from the workload bench run.


Timing budgets
==============

Setup is closed at SS, 0.63 V, 100 C with OCV, and hold at SS and FF, at
875 MHz and 200 MHz. The uncertainty is 35 ps for setup and 8 ps for hold, with
5% OCV derates early and late. The SRAMs have a typical view only, so the
partition gives their cells 10% each way instead.

The top's port budgets come from the requirements. Every input and output delay
counts from the clock arrival at the register nearest the mean arrival of the
clock's registers (at_mean_arrival, from the sign-off command's SDC procedures).

.. list-table::
   :header-rows: 1
   :widths: 38 12 14 36

   * - Ports
     - Mode
     - Clock
     - Budget
   * - in_valid, in_data
     - func
     - core_clk
     - 515 ps input delay
   * - in_ready, out_valid, out_data
     - func
     - core_clk
     - 460 ps output delay
   * - reg_req, reg_write, reg_addr, reg_wdata
     - func
     - reg_clk
     - 2.5 ns input delay
   * - reg_ack, reg_rdata
     - func
     - reg_clk
     - 2.5 ns output delay
   * - scan_in[15:0], scan_out[15:0]
     - func
     - core_clk
     - 515 ps in, 460 ps out
   * - scan_in[16], scan_out[16]
     - func
     - reg_clk
     - 2.5 ns each way
   * - every port
     - shift
     - 10 ns clocks
     - 2.0 ns each way

Ports are driven by BUFx2_ASAP7_75t_R and loaded with 5 fF on the south edge
(in_ready, out_valid, out_data) and 10 fF elsewhere, and with 10 fF everywhere
in shift, as the tester loads every pin alike. In func the scan ports carry the
data budget of their chain's clock, because the chain flops hold functional
data in that mode. test_mode and scan_en are set by case analysis in each mode.

Partition ports
---------------

Every partition input is launched by a top register within about half the die,
and every output is captured by a top register in the strip below the
partition. The period is split between the levels:

* the top keeps 45% (514.286 ps) for its register, the repeated route and the
  skew between the top's tree and the partition's tree,
* the partition keeps 55% (628.571 ps) for the short route between its
  south-edge pins and its port registers.

Every partition port therefore has a maximum input or output delay of
514.286 ps and a minimum of 0, against the partition's mean clock arrival. In
shift the partition keeps the tester budget of the top's pins, 2.0 ns each
way. The scan ports get the data budget in func, because the chains pass from
partition to partition through the top.

The top's share covers a leg of about 250 um. From an STA run at the SS corner
of a DFFHQNx1 driving two BUFx4_ASAP7_75t_R, each loaded with 125 um of M7
(18.4 fF at 0.147 fF/um):

* clock to output 65 ps,
* the two repeaters 69 ps and 86 ps,
* the wire resistance of the two segments about 22 ps (0.38 RC each, with
  12.5 ohm/um),

which is 242 ps, or about 254 ps with the 5% late derate. That leaves about
260 ps of the 514 ps for the skew between the two clock trees and for detours.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Clock skew
     - Static IR drop per rail
   * - kdm_part
     - port registers within 30 ps of their mean arrival at each corner
     - 0.5%
   * - kdm_top
     - port registers within 30 ps of their mean arrival at each corner, the
       partitions' clock pins balanced with their insertion delay from the
       partition's Liberty
     - 2.0%
   * - both
     - paths between the levels checked by a flat timing run
     - 2.5% for the sum

Exceptions
----------

Every exception in the SDCs of kdm_top is listed here with its reason. The
partition's SDCs have none beyond case analysis.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - set_max_delay 1142.857 ps from core_rst_n, ignoring clock latency
     - The pin is asynchronous and reaches only its synchronizer. One core_clk
       period keeps the minimum reset length counted at the pin valid at the
       synchronizer.
   * - set_max_delay 5000 ps from reg_rst_n, ignoring clock latency
     - The same for reg_rst_n and one reg_clk period.
   * - set_false_path -hold from core_rst_n and from reg_rst_n
     - The pins have no clock, so they have no hold relation to the
       synchronizer.
   * - set_max_delay 1142.857 ps from reg_clk to core_clk and from core_clk to
       reg_clk, ignoring clock latency, in both modes
     - The handshake's held address, write data and read data must settle at
       the far side before the synchronized level selects them. The level
       itself takes at least two clock edges of the receiving domain.
   * - set_false_path -hold between reg_clk and core_clk, both ways
     - The clocks are asynchronous, so these paths have no hold relation.
   * - set_multicycle_path -setup 2 (hold 1) from u_config.command_addr[5:0]
       and u_config.command_wdata[15:0] to the D pins of the selector's
       class-size registers, mission mode
     - A class size loads only while size_write is high, in state PORT_SIZE,
       which follows PORT_EXEC, which follows the capture of a command; the
       command registers load only at a capture. So size_index and size_wdata
       never change at the edge before a class size loads. Proved on
       kdm_config for every reachable state by k-induction (tests/formal,
       make mcp-proof, SymbiYosys with Yices); the proof fails on a copy of the
       block that also captures in PORT_SIZE (make mcp-proof-negative). In
       the cycle after a capture size_write is low and the class sizes hold;
       that they hold while the command bits still settle rests on the
       enable's low value masking them in the mapped gates, which no tool
       here checks. Reason: t10 missed setup by 97.6 ps on 98 of these
       paths, where the command bits cross the selector's spread logic in the
       strip (signoff run before the ECO of t10).


Memory release
==============

The release withdraws the 256x64 single-port macro (fakeram_256x64 in the kit)
after qualification margin failures. The flow copies the platform under
build/ at run time, and a set-up script (flow/platform/setup_platform.sh)
removes the macro from that copy. No step can then pick it, and the installed
kit is left unchanged. scripts/check_withdrawn_macro.py reads the netlists and
layouts of both levels and fails if it finds the macro (``make
withdrawn-check``).


Verification
============

The Python model is bit-exact with the lane recurrence above and holds the
inverse mapping. The self-checking testbench of kdm_top (tb/kdm_tb.sv) is
written from the specification with its own reference (tb/kdm_ref_pkg.sv). It
serves both levels, with the first partition of the design as the partition's
instance, and checks each emitted block against its reference and against its
table's counts. Every run starts with both resets at their minimum lengths.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - What it shows
   * - model tests/model/test_dr1.py
     - the two residuals of DR-1 collide without the margin and round-trip with
       it, the widest interval of each generated class stays within its
       sequences, the reduced case N = 12, P = 8 has collisions without the
       margin and none with it, and round trips of random and extreme indices
   * - model tests/model/test_dr2.py
     - RN[N] = ceil(2^34 / N), each boundary equals the exact floor for every
       mantissa at P = 8 and sampled mantissas at P = 20, the error bound for
       every N, and the review's counter-example
   * - model tests/model/test_composition.py
     - every block has its table's counts, the state stays normalized, and
       s <= 7
   * - model tests/model/test_datapath.py
     - bit order, gearbox, selector for every u, record layout, dealing, group
       starts, output order and the pad records of a drain
   * - model tests/model/test_config.py
     - the committed configuration and lane vectors equal their generators'
       output, the configuration's format and its margin
   * - ``make arith-check``
     - the RTL's reduced quotient and boundaries equal the exact floor for
       every legal state (section Reduced quotient)
   * - bench run +test=workload
     - full-rate source past the point where staging fills, a window of 12
       rounds of 288 steps that prints FIGURE amplitudes_per_cycle and FIGURE
       input_bits_per_cycle and gives the activity for power, then a drain
   * - bench run +test=startup
     - start-up from reset under a full-rate source, the slot pattern of the
       first 300 steps and groups 0 to 2, repeated after a drain and after a
       core reset
   * - bench run +test=gaps
     - twelve group starts that stall while their records arrive, with staging
       reads one and two cycles before the step stops, bursts, a 60% duty
       cycle and a 2,000-cycle gap
   * - bench run +test=config
     - reset values, broadcast table writes, read-back of every table,
       unmapped addresses, back-to-back transfers, and writes and reads while
       running
   * - bench runs +test=core_reset, +test=reg_reset, +test=both_resets
     - each reset alone and both together from a random start state, in
       mid-traffic, during a stall and (core) during a drain, an access in the
       first cycle after each reset, and each reset asserted in each cycle of
       a register transfer
   * - bench run +test=table_cut
     - a table write cut by both resets at their minimum lengths, falling in
       each core_clk cycle of the transfer under a full-rate source, with the
       entry read back from all eight partitions after each cut
   * - bench run +test=drain
     - streams with every word count modulo 5, three to six groups, one
       drained with in_valid held high, and RUN set again during a drain
   * - bench run +test=extremes
     - zero counts, empty and one-wide classes, all class sizes 0 and all
       65535, the first and last index of every class, and eight compositions
       among the eight blocks of a partition in one group
   * - bench runs +test=random +seed=1 and +seed=2
     - random configurations, source patterns, register traffic, reg resets,
       and a drain or a core reset at the end

Sign-off runs the bench on the RTL and on the netlists of both levels. The
model's fast set runs with ``python3 -m pytest -q tests/model`` and the slow
searches with ``-m slow``.

The RTL assertions run in every bench run. They are armed at the first reset
cycle that each module sees.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Assertion
   * - kdm_staging_ctrl
     - a staging read reaches the lane input register exactly 3 cycles after
       its address register, never both pairs read in one cycle, at most one
       table access per cycle, no staging write onto an unread row (a lane
       queue never over 16)
   * - kdm_lane
     - a valid input register at each block start, a non-zero count for each
       selected amplitude
   * - kdm_step_ctrl
     - a block starts only into an idle slot
   * - kdm_scheduler
     - at most 128 records charged per partition, 16 per lane and 1,024 in
       all, no two groups sent within W cycles, a start step only for a group
       sent at least W cycles before the step
   * - kdm_gearbox
     - no flush in a cycle with an input word, never more than 128 bits held

The project's own scripts cover what the signoff command does not measure.
``make signoff`` runs each of them after the signoff runs of both levels, and
each is seen to fail once on a bad input (``make own-negative``). How they work
and what they leave out is in the notes on the checks.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - What it shows
   * - ``make scan-shift-part``, ``scan-shift-top``
     - every chain of each level, traced through the netlist, shifts a random
       pattern from its scan_in to its scan_out with its own length and
       inversion, and every scan flop lies on a chain
   * - ``make four-state``
     - in an Icarus run of the RTL, in_ready, out_valid and reg_ack are never
       unknown after both resets end
   * - ``make flat-timing``
     - setup at SS and hold at SS and FF, func and shift, across the top and
       eight copies of the routed partition with their own parasitics
   * - ``make vt-share``
     - SLVT cells at most 28% of each level's cells and of both together
   * - ``make ir-sum``
     - the partition's and the top's static drop added per rail, at most 2.5%
   * - ``make routed-floorplan-check``
     - the routed partition's utilization against 54%, the top's channels no
       wider than 12 um, pin sides and order, macro orientation and keep-outs,
       routing layers and scan chains
   * - ``make withdrawn-check``
     - no 256x64 macro in any netlist, view or layout of either level

scripts/check_floorplan.py also holds each placed level to its floorplan
targets. CI runs it on the placed and stitched partition
(``make floorplan-check``) and on the placed top.
