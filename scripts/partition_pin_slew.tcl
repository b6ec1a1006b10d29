# Slew at the partitions' input pins of a routed top, at one corner: how many
# pins of each port group are over 320 ps (the kit's standard-cell limit,
# which the first cell behind each pin sees), and the worst. An analysis
# script, not a check: it fails only when it cannot time.
#   LIBS="<cell libs> <SRAM libs> <kdm_part view of the corner>" ODB=6_final.odb
#   SPEF=6_final.spef SDC=constraints/kdm_top.func.sdc
#   openroad -exit -no_init scripts/partition_pin_slew.tcl
# The test pins are left free (no case analysis), as in shift mode.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set n 0; set over 0
set limit 320
set cnt [dict create]; set tot [dict create]; set worst [dict create]
foreach inst [get_cells g_part*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match *core_clk $name]} continue
    set s [expr {max([get_property $pin slew_max_rise],[get_property $pin slew_max_fall])}]
    set g [lindex [split [lindex [split $name /] 1] {[}] 0]
    dict incr tot $g
    incr n
    if {![dict exists $worst $g] || $s > [lindex [dict get $worst $g] 0]} { dict set worst $g [list [format %.1f $s] $name] }
    if {$s > $limit} { incr over; dict incr cnt $g }
  }
}
if {$n == 0} { error "partition_pin_slew: no partition input pins timed" }
puts "partition input pins: $n, over $limit ps: $over"
dict for {g t} $tot {
  set c [expr {[dict exists $cnt $g] ? [dict get $cnt $g] : 0}]
  puts [format "%-10s %5d pins %5d over %d ps  worst %s" $g $t $c $limit [dict get $worst $g]]
}
