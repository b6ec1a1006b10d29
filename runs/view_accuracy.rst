========================================
Accuracy of the partition's timing views
========================================

The top is built and signed off on the partition's hand-off views, which
flow/scripts/views.tcl writes from the routed partition and its SPEF, one
corner a session (kdm_part_slow.lib, kdm_part_typ.lib, kdm_part_fast.lib).
On run t02 with the partition of e01, the whole signoff run read setup
-118.6 ps at SS, while flat timing of both netlists (``make flat-timing``)
read -450.8 ps, worst into partition 0's record register through
rec_data[74]. At that pin the e01 view read +93.4 ps, so the view was
544 ps optimistic there.

Cause
=====

write_timing_model gives every input one scalar setup and one scalar hold
value. It finds them at the slew of the SDC's driving cell (BUFx2, about
13 ps) and without the derates. The top drives rec_data[74] from one BUFx3
over a 103.6 fF net shared by four partitions, and the slew at the pin is
1.68 ns at SS. Inside the partition the pin feeds a hold buffer (HB4xp67)
directly, whose delay grows from 110 ps at the model's slew to 617 ps at
the top's. The view cannot show this, because its check has no slew axis.

The flat path (t02 with e01, SS)::

     4  103.6  147.5   63.3  854.0 v place6176/Y (BUFx3_ASAP7_75t_L)
              1680.7  563.0 1417.0 v g_part[0].u_part/hold25652/A (HB4xp67_ASAP7_75t_R)
     1    1.1  118.9  616.5 2033.5 v g_part[0].u_part/hold25652/Y (HB4xp67_ASAP7_75t_R)
                            -450.8   slack (VIOLATED)

The same path on the e01 view::

              1681.5  563.3 1417.3 v g_part[0].u_part/rec_data[74] (kdm_part)
               137.8   39.8 1500.1 ^ g_part[0].u_part/core_clk (kdm_part)
                       45.5 1510.7   library setup time
                              93.4   slack (MET)

The top net's delay to the pin is the same in both (563.3 and 563.0 ps), so
the pin load and the short route inside the partition are not the cause.
The capture clock reaches the partition's core_clk pin at 1500.1 ps in the
view, which is the top's tree alone. OpenSTA does not add the view's
min_clock_tree_path or max_clock_tree_path as latency, and the check value
already holds the partition's own tree, so no latency is counted twice.
The view was written with a propagated clock and at the slow corner.

Of the 544 ps, about 525 ps comes from the input slew, 26 ps from the
missing derates, and -12 ps from the clock slew at the core_clk pin
(138 ps in t02), which the view also ignores and which moves the
partition's tree by 10 to 20 ps between 0 and 400 ps of slew.

Two further errors sat on the outputs:

* write_timing_model wrote the derated arrivals into the clock-to-output
  arcs when the session had timed the design before it (OpenROAD 26Q2), and
  the top derates the arcs again. The e01 view was 10 to 23 ps pessimistic
  for setup at the outputs.
* The arcs hold the late arrival only. With the derated arrivals, hold at
  the top's flops behind amp_data and cfg_rdata read 12 to 14 ps optimistic
  at FF.

Fix
===

views.tcl now builds the tables that write_timing_model cannot:

* Setup and hold of every input are measured on the partition with its
  derates in place, at six clock slews (10 to 800 ps) and eight input slews
  (5 to 2560 ps), and replace the scalar values as tables of
  related_pin_transition and constrained_pin_transition.
* Clock-to-output is written by write_timing_model once for each clock
  slew, before any other timing of the session, and the load tables are
  joined into tables of input_net_transition and output load.
* The fast view, which serves hold, has its clock-to-output moved to the
  early arrival at nominal delay.
* The SDC is read without its driving cells and with the port budgets
  counted from the ideal clock edge, and the view is written only when the
  session completes.

The SDC, the abstract and the clock tree path values are unchanged. A
session now takes about 2.5 minutes on three threads instead of one.

The clock-to-output error was found by writing the same view twice, with and
without report_worst_slack before write_timing_model. cfg_rdata[20] then
read 497.6 and 474.5 ps at the smallest load. The late arrival that
report_checks gives at that port without derates is 475.3 ps.

Check
=====

``make view-check`` compares the worst slack of each port group of the
partition through the view with the same copy timed flat in the routed top
(scripts/view_check.py). It fails when a group differs by more than 10 ps,
when a pin is timed in one session only, or when no group is timed. Paths
from and to the top's own ports are left out of both sessions, because their
budgets count from the mean clock arrival, which the flat copy's registers
move. For that reason scan_in of partition 0, fed from the top's ports only,
is untimed in both, as are test_mode and scan_en, which are held constant.

Setup at SS and hold at FF on t02 with e01, partition 0 flat (difference is
view minus flat, ps):

.. list-table::
   :header-rows: 1

   * - Port group
     - e01 view, setup SS
     - new view, setup SS
     - e01 view, hold FF
     - new view, hold FF
   * - rec in
     - +543.5
     - 0.0
     - -6.5
     - +1.0
   * - step in
     - +21.4
     - -0.4
     - +20.1
     - +1.2
   * - cfg in
     - +426.5
     - 0.0
     - +8.1
     - +0.9
   * - core in (core_rst_n)
     - +27.9
     - +0.7
     - +21.8
     - +1.4
   * - amp out
     - -10.0
     - +1.0
     - +13.7
     - +0.1
   * - cfg out
     - -13.8
     - +2.3
     - +12.0
     - -3.3
   * - scan out
     - -23.4
     - +1.2
     - +4.1
     - +7.1

With the new views, the worst setup slack into partition 0 is -450.1 ps
through rec_data[74] (flat -450.1 ps), and the worst hold slack is
+41.9 ps behind amp_data[10] (flat +41.7 ps).

The negative case reads the slow view at FF and fails as it must::

    FAIL view_check: amp out: worst hold slack 220.9 ps through the view, 40.9 ps flat
    FAIL view_check: cfg in: worst hold slack -6.2 ps through the view, 48.7 ps flat
    FAIL view_check: rec in: worst hold slack 97.2 ps through the view, 146.4 ps flat

The new views were written from e01's database and SPEF with the new
views.tcl into a work area of their own. Their columns and the negative case
come from::

    make view-check view-check-negative VIEW_CHECK_VIEWS=<new views> \
        CHECK_TOP_FINAL=<t02 results> CHECK_PART_FINAL=<e01 results>

The e01 columns come from scripts/view_check.py with the same arguments and
e01's own views. Both corners take 4 minutes 46 seconds.

Not checked
===========

* Hold at SS and TT reads through the slow and typical views, which keep
  the late clock-to-output, so hold behind the partition's outputs reads up
  to 17 ps optimistic there (16.5 ps on cfg_rdata[20] at SS).
* Only partition 0 is compared by the check. A session with all eight
  copies flat (the loading steps of scripts/flat_timing.tcl, with each
  boundary pin's slack written out) agreed within 1.4 ps on the worst slack
  of every group but the scan ports at SS and FF. The scan ports' worst
  paths there start or end at the top's own ports.
* The views of the placed partition (ideal clock, placement parasitics)
  were not written with the new views.tcl.
* The top's own views were checked later, on t10 (next section).


The top's views on t10
======================

The top's views were written from t10's database and SPEF with views.tcl
of commit 3714f80, one corner a session on three threads (75 s at SS, 76 s
at FF, 56 s at TT), with e03's partition view of the same corner and the
SRAM views loaded, as the top's VIEWS recipe does. t10 was routed on p08's
partition views, whose pins and outline e03 keeps.

``make top-view-check`` compares them with t10 timed flat, every partition
read as e03's netlist with its SPEF (scripts/top_view_check.py). Both
sessions read the top's func SDC as before the tree, propagate the clocks
and drop the clock uncertainty. The port budgets are replaced by zero at
the ideal clock edge, and the SDC's drivers, loads, derates, case analysis
and exceptions are kept. An input's figure is its setup requirement (period
less slack) or hold requirement (negated slack) at the input of its BUFx2
driver, and an output's figure is its arrival at the SDC's load. Every port
is compared on its own, and the largest difference in each group is
reported. The check fails on a difference over 10 ps, on a port that the
view or the netlist lacks, on a port that is timed in one session only or
against another clock than its group's, and on a group that the SDC times
but that has no path.

Setup at SS on the slow view and hold at FF on the fast view (view minus
flat, ps, with the worst port). A positive figure is a larger requirement
or a later arrival through the view than flat.

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Ports timed
     - Setup SS
     - Hold FF
   * - stream in (in_valid, in_data)
     - core_clk
     - 129
     - -2.4 (in_data[0])
     - -0.5 (in_valid)
   * - stream out (in_ready, out_valid, out_data)
     - core_clk
     - 130
     - -1.4 (in_ready)
     - -3.3 (in_ready)
   * - register in (reg_req, reg_write, reg_addr, reg_wdata)
     - reg_clk
     - 40 of 44
     - +7.8 (reg_wdata[12])
     - -6.2 (reg_wdata[27])
   * - register out (reg_ack, reg_rdata)
     - reg_clk
     - 29 of 33
     - -2.7 (reg_rdata[10])
     - -6.0 (reg_rdata[22])
   * - scan_in[15:0]
     - core_clk
     - 16
     - -3.0 (scan_in[14])
     - -1.6 (scan_in[15])
   * - scan_out[15:0]
     - core_clk
     - 16
     - -3.3 (scan_out[9])
     - -1.6 (scan_out[9])
   * - scan_in[16]
     - reg_clk
     - 1
     - -2.0
     - +0.7
   * - scan_out[16]
     - reg_clk
     - 1
     - -23.0 (fails)
     - -21.6 (fails)
   * - core_rst_n (set_max_delay)
     - core_clk
     - 1
     - +0.1
     - no hold check in either
   * - reg_rst_n (set_max_delay)
     - reg_clk
     - 1
     - +0.1
     - no hold check in either
   * - test_mode, scan_en
     - held at 0
     - 0
     - untimed in both
     - untimed in both

reg_wdata[31:28] are read by nothing and reg_rdata[31:28] are tied low, so
they are untimed in both sessions. Both corners fail on scan_out[16] alone.

scan_out[16] ends the reg_clk chain, whose last flop stands in the register
port at x = 76 um, and its pin is on the east edge at x = 709 um. Ten
repeaters carry it across the die, and the last one (BUFx16f at
x = 514 um) drives 195 um of wire (21.1 fF) to the pin. write_timing_model
builds an output's table from the driving cell's own delay table, offset
to the port's arrival. The view's table holds at 21.1 fF the arrival with
no load on the port, so the wire is seen as a lumped capacitance at the
driver. The SDC's 10 fF at the far end of that wire adds 26.9 ps flat but
only 3.9 ps in the view (no derates, 40 ps clock slew: 584.1 ps without
load in both, 611.0 ps flat and 588.0 ps in the view with it). The same
path at SS, flat (from a session of t10 on e03's partition views, which
gives the same 660.0 ps as the flat session)::

     31.1   18.4   39.7  598.3 v wire7725/Y (BUFx16f_ASAP7_75t_R)
           187.7   61.7  660.0 v scan_out[16] (out)

and through the view::

      5.2   42.2   19.2   19.2 ^ reg_clk (in)
     31.1   31.8  617.8  637.0 v u_top/scan_out[16] (kdm_top)

The view is therefore 23.0 ps optimistic for setup at the receiving flop
and 21.6 ps pessimistic for hold. Its output slew is the driver's (31.8 ps
against 187.7 ps at the pin), which the check does not compare. No other
group differs by more than 7.8 ps. The next section removes this error by
measuring clock-to-output at the port.

The negative case reads the slow view at FF and fails as it must::

    FAIL top_view_check: stream in: hold requirement 545.3 ps through the view, 373.1 ps flat at in_data[46]
    FAIL top_view_check: stream out: hold arrival 793.0 ps through the view, 412.4 ps flat at in_ready
    FAIL top_view_check: register in: hold requirement -66.5 ps through the view, -29.9 ps flat at reg_req

It fails in seven of the eight timed groups. Only scan_in[16] stays within
the limit (-1.6 ps).

The views, the table and the negative case come from::

    KDM_VIEW_CORNER=slow KDM_VIEW_ODB=<t10>/6_final.odb KDM_VIEW_SPEF=<t10>/6_final.spef \
        KDM_VIEW_SDC=constraints/kdm_top.func.sdc KDM_VIEW_TREE=1 KDM_VIEW_LEF=1 \
        KDM_VIEW_LIBS="<WC_NLDM_LIB_FILES> <SRAM views> <e03 views>/kdm_part_slow.lib" \
        KDM_VIEW_DIR=<work area> openroad -exit -no_init -threads 3 flow/scripts/views.tcl
    make top-view-check TOP_VIEW_CHECK_VIEWS=<work area> CHECK_TOP_FINAL=<t10> CHECK_OUT=<work area>
    make top-view-check-negative TOP_VIEW_CHECK_VIEWS=<work area> CHECK_TOP_FINAL=<t10> CHECK_OUT=<work area>

with fast (BC_NLDM_LIB_FILES, KDM_VIEW_LEF=0) and typ (TC_NLDM_LIB_FILES)
written the same way, and CHECK_PART_FINAL left at e03's results. Both
corners of the check took 12 minutes 33 seconds and the negative case
5 minutes 45 seconds. Each flat session peaks at about 11 GB.

Not checked on the top:

* The typical view was written but not compared, and hold at SS is not
  compared.
* Only the func mode is compared. The views carry no shift-mode arcs.
* Output slews are not compared, only arrivals (see scan_out[16]).
* t10 is the top before its ECO. The check must run again on the ECO's
  database and its views, which are the make defaults.
* The check does not count unannotated drivers in the flat session.
  ``make flat-timing`` does.
* In an sta session the SDC's class-size multicycle path matches no
  register, because sta keeps the bus brackets of the netlist's escaped
  names escaped. This leaves it out of both sessions, and it does not reach
  a port.


Clock-to-output measured at the port
====================================

views.tcl now measures every clock-to-output table itself, as it already
measured the input checks. For each output with a rising_edge arc, it sets
each load of the table's index on the port (set_load) and each clock slew
of the table on the clock ports, and reads the arrival and the transition
at the port. The values are taken at nominal delay, as write_timing_model
gave them, because the top derates the view's arcs as its own cells. The
fast view takes the early arrival and the early transition, the slow and
typical views the late ones. This replaces the joined write_timing_model
tables and the shifted early arrival described under Fix.

The tables now hold the wire inside the level, so each output is written
with a capacitance of zero. OpenSTA adds a driving pin's own capacitance to
its load, and the old value (21.1 fF at scan_out[16], the wire to the pin)
would have been counted twice.

We found one hazard on the way. OpenSTA reduces a net's parasitics with the
loads that it has at that moment and keeps the reduction over a later
set_load. On e03 at SS and a clock slew of 40 ps, cfg_rdata[20] read
498.6 ps with 1 fF set after the net had been reduced at the SDC's 10 fF,
and 474.0 ps in a session that had 1 fF from the start. views.tcl therefore
reads the output nets again after every change of load, from a copy of the
SPEF that holds only them, or estimates them again for the placed
partition. The session fails when a net of an output is missing from that
copy or two outputs with arcs share a net. With scan_out[16]'s net taken out
of t10's SPEF, the fast session of the top stops with ``views: 179 of 180
output nets found`` and leaves no view.

Against sessions with the load set from the start (e03, every output at one
load of its table), the new tables agree within 0.001 ps for arrival and
transition at 1.44 and 23.04 fF at SS (clock slews 40 and 400 ps), at
5.76 fF at FF (early values, clock slew 100 ps) and, for the placed
partition, at 46.08 fF at SS. e03's own views were off by up to 77.4 ps in
arrival at the same points (scan_out[2] at 23.04 fF, SS). That pin's net
holds 9.8 fF with a segment of 1,535 ohm between its BUFx16f driver and
the pin.

Results
-------

The top's views of t10 were written again with the new views.tcl and e03's
partition views, and checked as in the section above. The partition's views
were written from e03's database and SPEF and checked with ``make
view-check`` against t10 (partition 0 flat), which had not been run on
these levels before. The columns before the change are the figures of the
section above for the top, and e03's views for the partition (the old
views.tcl writes the same slow view again).

The top, view minus flat (ps), with the worst port:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - stream in
     - -2.4
     - -2.4 (in_data[0])
     - -0.5
     - -0.5 (in_valid)
   * - stream out
     - -1.4
     - +1.1 (in_ready)
     - -3.3
     - +0.9 (out_data[118])
   * - register in
     - +7.8
     - +7.8 (reg_wdata[12])
     - -6.2
     - -6.2 (reg_wdata[27])
   * - register out
     - -2.7
     - +2.4 (reg_rdata[15])
     - -6.0
     - +1.5 (reg_rdata[10])
   * - scan_in[15:0]
     - -3.0
     - -3.0 (scan_in[14])
     - -1.6
     - -1.6 (scan_in[15])
   * - scan_out[15:0]
     - -3.3
     - -0.1 (scan_out[0])
     - -1.6
     - +0.9 (scan_out[15])
   * - scan_in[16]
     - -2.0
     - -2.0
     - +0.7
     - +0.7
   * - scan_out[16]
     - -23.0 (fails)
     - +1.2
     - -21.6 (fails)
     - +1.4
   * - core_rst_n
     - +0.1
     - +0.1
     - no hold check
     - no hold check
   * - reg_rst_n
     - +0.1
     - +0.1
     - no hold check
     - no hold check

Both corners now pass. scan_out[16] reads 661.2 ps through the slow view
against 660.0 ps flat, and its slow view gives a fall transition of
187.7 ps at 10 fF and a 40 ps clock slew, the slew at the pin in the flat
path. The flat figures and the inputs are the same as before the change.
Written on the new partition views instead, the top's slow and fast views
come out the same.

The partition, worst slack of each group through the view minus flat (ps):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - amp out
     - +1.1
     - +0.8
     - -0.5
     - 0.0
   * - cfg in
     - +0.2
     - +0.2
     - +0.8
     - +0.8
   * - cfg out
     - +2.4
     - -1.4
     - -1.6
     - -0.3
   * - core in
     - +0.5
     - +0.5
     - +1.1
     - +1.1
   * - rec in
     - 0.0
     - 0.0
     - +1.0
     - +1.0
   * - scan out
     - +1.4
     - +1.1
     - +4.4
     - -0.4
   * - step in
     - +0.7
     - +0.7
     - +0.7
     - +0.7

The check compares the worst pin of each group, which hid most of the old
error. Pin by pin, from the check's own tables, five of the sixteen scan_out
pins read 40.2 to 52.7 ps less setup slack through e03's slow view than
flat (scan_out[10] worst), and scan_out[3] 15.0 ps more hold slack at FF.
With the new views every scan_out pin is within 2.0 ps at SS and 0.6 ps at
FF. amp_data[3] still reads 13.8 ps less setup slack through the view
(12.6 ps before) and 7.0 ps more hold slack at FF (5.5 ps before). There,
the flat path shows 3.4 fF on the partition's last driver, while the
partition's SPEF gives that net 5.4 fF alone. We did not find why.

Both negative cases still fail as they must. The top's fails in seven of
the eight timed groups, as before::

    FAIL top_view_check: stream out: hold arrival 795.7 ps through the view, 412.4 ps flat at in_ready
    FAIL top_view_check: scan out reg: hold arrival 571.1 ps through the view, 358.3 ps flat at scan_out[16]

and the partition's in all seven::

    FAIL view_check: amp out: worst hold slack 200.1 ps through the view, 21.9 ps flat
    FAIL view_check: scan out: worst hold slack 223.3 ps through the view, 39.1 ps flat

A session of views.tcl on three threads took:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - kdm_part (e03), SS
     - 2 min 23 s
     - 2 min 30 s
   * - kdm_part (e03), FF and TT
     - not run
     - 2 min 23 s and 2 min 32 s
   * - kdm_top (t10), SS, FF and TT
     - 75 s, 76 s and 56 s
     - 73 s, 71 s and 72 s

The machine was shared, and a second session of the same script took
3 min 2 s for the partition at SS and 62 s for the top at SS and FF. The
partition's session peaks at 2.2 GB. The top's check took 12 minutes
48 seconds for both corners and its negative case 6 minutes 55 seconds, the
partition's 6 minutes 22 seconds and 2 minutes 46 seconds.

The figures come from::

    KDM_VIEW_CORNER=slow KDM_VIEW_ODB=<e03>/6_final.odb KDM_VIEW_SPEF=<e03>/6_final.spef \
        KDM_VIEW_SDC=constraints/kdm_part.func.sdc KDM_VIEW_TREE=1 KDM_VIEW_LEF=1 \
        KDM_VIEW_LIBS="<WC_NLDM_LIB_FILES> <SRAM views>" \
        KDM_VIEW_DIR=<part area> openroad -exit -no_init -threads 3 flow/scripts/views.tcl
    make view-check view-check-negative VIEW_CHECK_VIEWS=<part area> \
        CHECK_TOP_FINAL=<t10> CHECK_PART_FINAL=<e03> CHECK_OUT=<part area>
    make top-view-check top-view-check-negative TOP_VIEW_CHECK_VIEWS=<top area> \
        CHECK_TOP_FINAL=<t10> CHECK_PART_FINAL=<e03> CHECK_OUT=<top area>

with the other corners and the top's views written as before. <e03> is a
copy of e03's final results (database, SPEF, netlist), because the ECO's
build area is being run again. The before column of the partition comes
from ``make view-check`` with VIEW_CHECK_VIEWS set to e03's views.

Not checked:

* The placed partition's views (KDM_VIEW_TREE=0) were written once at SS
  and compared with a session at one load only, not with ``make
  view-check``.
* Output transitions are still not compared by either check.
* Loads below the first index of a table are extrapolated. Template 2
  starts at 11.52 fF, and the top's SDC puts 10 fF on scan_out[16].
* The early transition in the fast view and the zero output capacitance
  have not been tried in the top's own flow (placement and repair on the
  new views).

On t11r
=======

Both checks ran again on t11r, the top of the new route stage, with its
own views (one corner a session) and e03's
(excerpts/kdm_top_t11r_view_checks.txt): e03's views agree with partition
0 flat within 1.4 ps at SS and 0.8 ps at FF in every port group, and
t11r's views with the flat top within 5.3 ps at SS (register in) and
5.0 ps at FF (register in).

On t11w
=======

After the threshold-voltage ECO (t11w: the same wires, 131 cells of
another flavour), the views were written again and both checks ran on them
(excerpts/kdm_top_t11w_view_checks.txt): e03's views agree with partition
0 flat within 1.4 ps at SS and 0.8 ps at FF, and t11w's views with the flat
top within 5.3 ps at SS (register in) and 5.0 ps at FF (register in), as
on t11r.

On t14bw
========

The top of record moved to t14bw (route stage t14b with the
threshold-voltage ECO), and both checks ran on it with its views written
again, one corner a session (excerpts/kdm_top_t14bw_own_checks.txt): e03's
views agree with partition 0 flat within 1.0 ps at SS and 1.1 ps at FF,
and t14bw's views with the flat top within 5.4 ps at SS (register in) and
5.2 ps at FF (register in).

On t19
======

The top of record moved to t19 (the routed fix and the threshold-voltage
ECO on t14b's route), and both checks ran on it with its views written
again, one corner a session (excerpts/kdm_top_t19_own_checks.txt): e03's
views agree with partition 0 flat within 1.4 ps at SS (cfg out) and 1.1 ps
at FF (rec in), and t19's views with the flat top within 5.4 ps at SS
(register in) and 5.0 ps at FF (register in).
