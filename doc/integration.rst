============================
Kahawai-DM integration notes
============================

kdm_top is the transmit distribution matcher of the 800G DSP, and the chip
places eight of them on its transmit spine. Each one abuts the FEC encoder and
the symbol mapper on its south edge and takes its register port on the west
edge. It is a hardened block that contains eight copies of the partition
kdm_part and 40 SRAM macros (per partition four fakeram7_128x64 and one
fakeram7_64x28). The ports and registers are specified in the Kahawai-DM
interface, and the design, floorplan and budgets in the Kahawai-DM plan.


Views
=====

The views are written from the routed databases of both levels by
``make views``, which collects them in build/handoff. Each Liberty view is
written in a session of its own with one corner loaded, from the level's
extracted parasitics and an SDC without a driving cell on the clock ports.
Input checks are measured at every pair of data and clock slews, and every
output's delay and transition tables at every load of the table with that
load on the port, so the tables hold the wire inside the level and the
output pins carry no capacitance of their own. Views written by the
current flow also carry max_transition 320 ps on every data input, the
limit to which the standard cell behind each pin is characterized, so the
chip must drive the block's inputs within it; the views of t19 and e03 in
the hand-off were written before that limit and do not carry it (design
review I-13). The partition's views (e03)
come from a signed-off run; the top's views do not yet, and the README
lists what is open.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Levels
     - Notes
   * - GDS
     - kdm_top, kdm_part
     - kdm_top holds the partitions and the SRAM macros
   * - LEF
     - kdm_top, kdm_part
     - abstract with pins, blockages and supply pins, at the routed outline
   * - Liberty
     - kdm_top, kdm_part, at the SS, TT and FF corners
     - timing models of the routed design
   * - netlist
     - kdm_top, kdm_part
     - Verilog with the scan chains stitched
   * - SPEF
     - kdm_top, kdm_part
     - extracted parasitics for each corner
   * - SDC
     - kdm_top, kdm_part
     - func and shift modes
   * - pin order
     - kdm_top
     - position of each pin on its edge

The kit's SRAM models have a typical Liberty only (0.7 V, 25 C). The SS and FF
views therefore time the macro arcs with that model, and figures for paths
through the macros are estimates. The records of the rebank runs are kept
with the project's run records.


Ports and pins
==============

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Neighbour
   * - south
     - in_valid, in_ready, in_data[127:0], out_valid, out_data[127:0],
       core_clk, core_rst_n
     - FEC encoder and symbol mapper
   * - west
     - reg_clk, reg_rst_n, reg_req, reg_write, reg_addr[9:0], reg_wdata[31:0],
       reg_ack, reg_rdata[31:0], test_mode, scan_en, scan_in[16:0]
     - register master, test control
   * - east
     - scan_out[16:0]
     - test control

The south pins are on M5, interleaved in the spine's bit order, with
in_data[i] beside out_data[i] and bit 0 at the west end. in_valid, in_ready,
core_clk, core_rst_n and out_valid stand between bits 63 and 64, with core_clk
on the die's centre line. On the frozen outline the die is 709.344 x 354.672 um and the south pitch is
2.688 um, with core_clk at x = 354.684 um. The west and east pins are
on M4 at 0.192 um, within the bottom 24 um of the edge. out_data[2i+1:2i]
carries lane i. The pin order view gives all positions. The outline is frozen
with the RTL (plan, section Frozen outline), and the pin order view is
written from the routed top.

Each data port is registered next to its pins. The block is timed with the
input and output delays, drivers and loads of the plan (section Timing
budgets), and the chip's paths to and from the block must fit within them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Group
     - Budget outside the block
     - Driver and load assumed
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - stream in
     - 515 ps of the core_clk period, from the mean clock arrival of the
       block's registers
     - BUFx2 driver
     - +76.9 (in_data[57])
     - +28.2 (in_data[65])
   * - stream out
     - 460 ps
     - 5 fF
     - +347.0 (in_ready)
     - +31.6 (out_data[17])
   * - register in
     - 2.5 ns of the reg_clk period
     - BUFx2 driver
     - +2,101.2
     - +18.6
   * - register out
     - 2.5 ns
     - 10 fF
     - +2,134.1
     - +57.6
   * - scan in
     - shift budgets of the plan
     - BUFx2 driver
     - +110.4 (scan_in[0])
     - +10.1 (scan_in[16])
   * - scan out
     - shift budgets of the plan
     - 10 fF
     - +70.5 (scan_out[3])
     - +138.6

The slacks are those of the top's whole signoff run on t19 in mission
mode (``python3 scripts/port_slack.py build/signoff/kdm_top``), which says
SIGNOFF PASS: every port group meets setup and hold and the port registers
lie within 57 ps of the mean clock arrival at every corner (50.4, 49.0 and
50.7 ps at SS, TT and FF). The resets are timed by their maximum delays
alone (core_rst_n +1,102.8 ps at SS). The mean insertion delay of core_clk
from the pin to the block's registers is 612.5 ps at SS, 461.3 ps at TT and
376.2 ps at FF in that run; the chip's tree must see
the block's clock pin as a sink with that latency.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Clock
     - func
     - shift
   * - core_clk
     - 875 MHz, south edge, centre
     - 100 MHz
   * - reg_clk
     - 200 MHz, west edge, asynchronous to core_clk
     - 100 MHz

core_rst_n and reg_rst_n are asynchronous, active low, and synchronized inside
the block on both edges, each in its own domain. They need no sequencing
against each other, and each may be asserted alone. Both clocks must run at
all times, in reset and out of it, because the register handshake recovers
from a reset of one side only while the other side's clock runs. The minimum
lengths are given in the interface specification (section Resets). In func,
test_mode and scan_en are held at 0.


Scan
====

The block has 17 chains. scan_in[15:0] and scan_out[15:0] are 16 core_clk
chains that run from the west edge through the partitions from west to east.
scan_in[16] and scan_out[16] are the reg_clk chain. In shift mode both clocks
run at 100 MHz with test_mode and scan_en at 1. test_mode holds the reset
synchronizers inactive, and the synchronizers are not on any chain. The chain
lengths are those of the netlist view.


Power
=====

The block routes signals on M1 to M7, and its power mesh is on M8 and M9: M8
straps of 1.6 um with each rail every 5.4 um, and M9 straps of 3.2 um with
each rail every 40 um, the columns centred on the die. The chip must provide
nothing below M9 over the block. The partitions inside take power on M5. The
block draws 457.1 mW at TT (signoff power of t19), of which each partition
55.6 mW (e03). The static drop is VDD 1.466% and VSS 1.514% at the top
(t19) and VDD 0.372% and VSS 0.396% inside a partition (e03).

The block's static IR-drop budget (plan, section Power) assumes this feed
model, which the chip must provide:

* bump pads of 16 um,
* a pad of each rail every 40 um in both directions, the VSS rows 20 um off
  the VDD rows,
* feed points along the M9 straps under each pad.


Known risks and how the layout meets them
=========================================

The requirements name three risks (section Known risks). Figures are from
t19 with e03 unless named.

* All 256 data pins enter on the south edge and serve eight partitions, the
  farthest across the whole array, with the top on M6 and M7 over them.
  Each data port is registered within 2.7 um of its pin (routed floorplan
  check, out_data[122] farthest). The two legs that carry the record to
  the partitions run in the strip and in a band of M6 along the
  partitions' south edge that the grid keeps free of straps (runs, Top
  track budget and the M6 band). In t14bw's final route the top used
  103,651 um of M6 and 6,094 um of M7 among 491,334 um of wire (t19, whose
  signal nets were routed again on the same guides: 489,434 um), and the
  detailed route ends with no violation, but the strip's global route
  still overflows by 652 in its layer totals after ten rounds (t14b), which
  the detailed router takes up: the margin is used up in the strip's
  middle, where the last slew misses sat and where t19's clock pin slew
  reads 59.99 ps against 60 at TT. The stream-in group meets setup by
  76.9 ps at SS.
* The selector's 63-way compare fans out to every partition: its record of
  183 bits reaches all eight through the legs' register stages. The
  tightest path into a partition in flat timing is into partition 0's
  record registers, +12.3 ps at SS (make flat-timing, func).
* The lane recurrence and the staging read with its bank mux are inside
  the partition, which is signed off: the staging read's three stages meet
  setup by +694.7, +642.3 and +498.4 ps at SS (technology-change record).

Status
======

kdm_part (e03) and kdm_top (t19) were signed off on the frozen RTL, and the
figures above are theirs. The RTL has changed since: a table write cut by
both resets is now performed in all eight partitions or in none (interface
specification, section Resets). The layouts of e03 and t19 do not have that
change, so they are not for hand-off. Both levels are being laid out again
on the current RTL, the partition with the HB hold cells (p09's setting,
53.7% routed utilization against 54%) and its views with the 320 ps input
slew limit. The partition's pins, outline and the top's pin order do not
change. The release is not made, and the README lists what is open.
