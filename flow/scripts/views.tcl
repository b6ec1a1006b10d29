# Usage: KDM_VIEW_CORNER=slow KDM_VIEW_LIBS="..." KDM_VIEW_ODB=6_final.odb KDM_VIEW_SDC=LEVEL.func.sdc
#   KDM_VIEW_DIR=out PLATFORM_DIR=... openroad -exit -no_init flow/scripts/views.tcl
# One corner a session. With several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(KDM_VIEW_CORNER)
read_db $::env(KDM_VIEW_ODB)
set design [[ord::get_db_block] getName]
foreach lib $::env(KDM_VIEW_LIBS) {
  read_liberty $lib
}

# CONSTRAINTS
# timing_views drops the clock port's driving cell, which write_timing_model
# would count into every arc. The SDC is read as before the tree and the
# clock propagated after it, so that the port budgets carry no reference pin
# and can be replaced below. The SDC's other driving cells are left out as
# well, because OpenSTA keeps a driving cell over a later
# set_input_transition.
set ::clock_tree_built 0
set ::timing_views 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(KDM_VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$::env(KDM_VIEW_TREE)} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
if { [info exists ::env(KDM_VIEW_SPEF)] } {
  read_spef $::env(KDM_VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TIMING VIEW
# write_timing_model leaves the derates out, since the top derates every arc
# of the view as its own cells. It must run before any other timing of the
# session: after an earlier update it wrote the derated clock-to-output
# arrivals (23 ps more at SS). The model is taken at an ideal clock edge,
# whose insertion delays the top's tree builder balances against, and its
# checks and clock-to-output tables are replaced below. The view is written
# only when complete, so that a failed session leaves no view behind for
# make.
set clock_slews {10 40 100 200 400 800}
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set view $::env(KDM_VIEW_DIR)/${design}_$corner.lib
set model $view.model
file delete $view
set_input_transition 0 $clock_ports
write_timing_model -library_name ${design}_$corner $model

set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
file delete $model

# SLACK
# The port budgets count from the ideal clock edge here, not from the mean
# arrival, so the boundary paths read differently from the partition's own
# timing.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# INPUT CHECKS
# write_timing_model gives every input one setup and one hold value, at one
# input slew and one clock slew. The top drives some partition pins with
# over a nanosecond of slew, which slows the first cell inside by hundreds of
# picoseconds, and the clock slew at the pin moves the tree by 10 to 20 ps.
# So the checks are measured here at every pair of slews, with the derates in
# place, since the top derates no check of the view.
set data_slews {5 20 80 160 320 640 1280 2560}
set inputs [all_inputs -no_clocks]
set_clock_uncertainty 0 [all_clocks]
set margins [dict create]
foreach clock [all_clocks] {
  set clock_pin [get_full_name [get_property $clock sources]]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set setup [get_property $port slack_max_$edge]
          set hold [get_property $port slack_min_$edge]
          dict lappend margins $name,$clock_pin,setup_rising,$edge,$clock_slew \
            [expr {$setup eq "INF" ? "INF" : $period - $setup}]
          dict lappend margins $name,$clock_pin,hold_rising,$edge,$clock_slew \
            [expr {$hold eq "INF" ? "INF" : -$hold}]
        }
      }
    }
  }
}

# CLOCK-TO-OUTPUT
# write_timing_model builds an output's table from the delay table of its
# last driver, with the wire to the port lumped at that driver, so the delay
# of that wire and the slew at the pin are missed (23 ps at scan_out[16] of
# the top). Arrival and transition are measured at the port instead, with
# each load of the table on the port and at each clock slew, at nominal
# delay like the model. The fast view serves hold at the top, so it takes
# the early values.
set output_loads [dict create]
set outputs [dict create]
set template ""
set pin ""
set check ""
foreach line $lines {
  regexp {^\s*lu_table_template\((template_\d+)\)} $line -> template
  if {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
    dict set output_loads $template [split [string map {" " ""} $index] ,]
    set template ""
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  }
  regexp {timing_type : (\w+);} $line -> check
  if {$check eq "rising_edge" && [regexp {^\s*(?:cell|rise|fall)_(?:rise|fall|transition)\((template_\d+)\)} \
                                     $line -> base]} {
    if {[dict exists $outputs $pin] && [dict get $outputs $pin] ne $base} {
      error "views: the tables of $pin use more than one template"
    }
    dict set outputs $pin $base
  }
}

# Two outputs on one net would each carry the other's load.
set nets [lmap name [dict keys $outputs] { [[ord::get_db_block] findBTerm $name] getNet }]
if {[llength [lsort -unique $nets]] != [llength $nets]} {
  error "views: outputs with clock-to-output arcs share a net"
}

# OpenSTA keeps a net's reduced parasitics over a later set_load, with the
# load that they were reduced with (25 ps off at cfg_rdata[20] of the
# partition at 1 fF). So the outputs' nets are read again after every change
# of load, from a copy of the SPEF that holds only them, or estimated again.
if {[info exists ::env(KDM_VIEW_SPEF)]} {
  set port_spef $view.spef
  set source [open $::env(KDM_VIEW_SPEF)]
  set target [open $port_spef w]
  set state header
  set kept 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set state open
      set section [list $line]
    } elseif {$state eq "header" || $state eq "kept"} {
      puts $target $line
    } elseif {$state eq "open"} {
      lappend section $line
      if {[regexp {^\*P \S+ [OB]\M} $line]} {
        puts $target [join $section "\n"]
        set state kept
        incr kept
      } elseif {[regexp {^\*(CAP|RES|END)} $line]} {
        set state dropped
      }
    }
    if {$state ne "header" && [string match {\*END*} $line]} {
      set state between
    }
  }
  close $source
  close $target
  set output_nets [llength [lsort -unique [lmap port [all_outputs] {
    [[ord::get_db_block] findBTerm [get_full_name $port]] getNet }]]]
  if {$kept != $output_nets} {
    file delete $port_spef
    error "views: $kept of $output_nets output nets found in $::env(KDM_VIEW_SPEF)"
  }
}

unset_timing_derate
set side [expr {$corner eq "fast" ? "min" : "max"}]
set steps [lsort -unique [lmap base [dict values $outputs] { llength [dict get $output_loads $base] }]]
if {[llength $steps] != 1} {
  error "views: no common number of loads over the output tables ($steps)"
}
set measured [dict create]
for {set step 0} {$step < $steps} {incr step} {
  dict for {name base} $outputs {
    set_load -pin_load [lindex [dict get $output_loads $base] $step] [get_ports $name]
  }
  if {[info exists port_spef]} {
    read_spef $port_spef
  } else {
    estimate_parasitics -placement
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    dict for {name base} $outputs {
      set pin [sta::find_pin $name]
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slew [get_property $pin slew_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
          error "views: no $edge arrival at $name"
        }
        dict lappend measured $name,cell_$edge,$clock_slew $arrival
        dict lappend measured $name,${edge}_transition,$clock_slew $slew
      }
    }
  }
}
if {[info exists port_spef]} {
  file delete $port_spef
}

# INPUT SLEW LIMIT
# The first cell behind an input pin takes the pin's slew, and the kit's
# standard cells are characterized up to 320 ps. The views carried no limit,
# so the top's repair left the record legs to reach 720 of the partitions'
# record pins with over 320 ps at SS in t19 (up to about 1 ns), which only
# the cells inside would have flagged. Each data input (not the clocks) now
# carries max_transition KDM_VIEW_INPUT_SLEW ps (320 by default), which the
# top's repair and signoff read.
set input_slew_limit [expr {[info exists ::env(KDM_VIEW_INPUT_SLEW)] ? $::env(KDM_VIEW_INPUT_SLEW) : 320}]
set data_inputs [dict create]
foreach port $inputs {
  dict set data_inputs [get_full_name $port] 1
}

# TABLES
proc row {values} {
  return "\"[join [lmap value $values { format %.5f $value }] {, }]\""
}

set text {}
set pin ""
set limited 0
set checks 0
set arcs 0
set template ""
set check ""
set skip 0
foreach line $lines {
  if {$skip > 0} {
    incr skip -1
    continue
  }
  if {[regexp {^\s*lu_table_template\((template_\d+)\)} $line -> template]} {
    lappend text $line
    continue
  }
  if {$template ne "" && [regexp {^\s*index_1\((.*)\);} $line -> loads]} {
    set template_loads($template) $loads
  }
  if {$template ne "" && [regexp {^\s*\}} $line]} {
    lappend text $line "  lu_table_template(clock_$template) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1([row $clock_slews]);" \
      "    index_2($template_loads($template));" "  \}"
    if {$template eq "template_1"} {
      lappend text "  lu_table_template(input_check) \{" \
        "    variable_1 : related_pin_transition;" \
        "    variable_2 : constrained_pin_transition;" \
        "    index_1([row $clock_slews]);" \
        "    index_2([row $data_slews]);" "  \}"
    }
    set template ""
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[dict exists $data_inputs $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend text $line "${indent}max_transition : [format %.4f $input_slew_limit];"
    incr limited
    continue
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> check
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    set rows {}
    foreach clock_slew $clock_slews {
      set values [dict get $margins $pin,$related,$check,$edge,$clock_slew]
      if {"INF" in $values} {
        error "views: $pin has a $check arc to $related but no $edge path at some slew"
      }
      lappend rows [row $values]
    }
    lappend text "$indent${edge}_constraint(input_check) \{" \
      "$indent  values([join $rows ", \\\n$indent         "]);"
    incr checks
    set skip 1
    continue
  }
  # The output tables hold the wire inside, so an output's own capacitance
  # is written as zero. OpenSTA would add it to the load that the pin drives.
  if {[dict exists $outputs $pin] && [regexp {^(\s*)capacitance : } $line -> indent]} {
    lappend text "${indent}capacitance : 0.0000;"
    continue
  }
  if {$check eq "rising_edge" && [regexp {^(\s*)((?:cell|rise|fall)_(?:rise|fall|transition))\((template_\d+)\) \{} \
                                     $line -> indent table base]} {
    set rows [lmap clock_slew $clock_slews { row [dict get $measured $pin,$table,$clock_slew] }]
    lappend text "$indent$table\(clock_$base\) \{" \
      "$indent  values([join $rows ", \\\n$indent         "]);"
    incr arcs
    set skip 2
    continue
  }
  lappend text $line
}
if {$checks == 0 || $arcs == 0} {
  error "views: $checks input checks and $arcs output tables found in $model"
}
if {$limited != [dict size $data_inputs]} {
  error "views: slew limit written on $limited of [dict size $data_inputs] data inputs"
}
set handle [open $view w]
puts -nonewline $handle [join $text "\n"]
close $handle
puts "views: $checks input checks and $arcs output tables of $view over [llength $clock_slews] clock slews,\
  max_transition $input_slew_limit ps on $limited inputs"

# ABSTRACT
# The supply pins are the top straps of each level's grid (M5 in the
# partition, M9 at the top).
if { [info exists ::env(KDM_VIEW_LEF)] && $::env(KDM_VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(KDM_VIEW_DIR)/$design.lef
}
