# VERDICT LINE
# One line for every outcome. A check that cannot run fails with status 2.
proc verdict {status registers mean worst worst_pin {reason ""} {code ""}} {
    set line [format "PORT_SKEW level=%s corner=%s registers=%d mean_ps=%s worst_ps=%s worst_pin=%s limit_ps=%s %s" \
                  $::level $::corner $registers $mean $worst $worst_pin $::limit $status]
    if {$reason ne ""} {
        append line " ($reason)"
    }
    puts $line
    if {$code eq ""} {
        set code [expr {$status eq "PASS" ? 0 : 1}]
    }
    exit $code
}

proc cannot_run {reason} {
    verdict FAIL 0 - - - $reason 2
}

# SETTINGS
# Read from the environment, since openroad passes no arguments to its
# script. One level and one corner a session.
set level -
set corner -
set limit 30
if {[info exists ::env(KDM_SKEW_LIMIT)] && $::env(KDM_SKEW_LIMIT) ne ""} {
    set limit $::env(KDM_SKEW_LIMIT)
}
foreach {name variable} {
    level KDM_SKEW_LEVEL
    corner KDM_SKEW_CORNER
    odb KDM_SKEW_ODB
    sdc KDM_SKEW_SDC
    libs KDM_SKEW_LIBS
} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        cannot_run "$variable is not set"
    }
    set $name $::env($variable)
}
set clock_name core_clk

if {$corner ni {SS TT FF}} {
    cannot_run "corner $corner, SS, TT or FF expected"
}
if {![string is double -strict $limit] || $limit <= 0} {
    cannot_run "limit $limit is not a positive number"
}

# LEVEL
# The test pins are held at 0 while the port paths are traced, as in
# mission mode, where scan_en would otherwise make every chain flop a port
# register and test_mode every flop behind the reset gating. The scan ports
# carry shift data only and are left out. At the top the asynchronous resets
# are left out too, because their paths are bounded without clock latency.
switch -- $level {
    kdm_part {
        set test_pins {scan_en test_mode}
        set left_out {scan_en test_mode scan_in scan_out}
    }
    kdm_top {
        set test_pins {scan_en test_mode}
        set left_out {scan_en test_mode scan_in scan_out core_rst_n reg_rst_n}
    }
    default {
        cannot_run "level $level, kdm_part or kdm_top expected"
    }
}

set parasitics spef
if {[info exists ::env(KDM_SKEW_SPEF)] && $::env(KDM_SKEW_SPEF) ne ""} {
    set spef $::env(KDM_SKEW_SPEF)
    set inputs [list $odb $sdc $spef {*}$libs]
} elseif {[info exists ::env(KDM_SKEW_RC)] && $::env(KDM_SKEW_RC) ne ""} {
    set parasitics placement
    set inputs [list $odb $sdc $::env(KDM_SKEW_RC) {*}$libs]
} else {
    cannot_run "neither KDM_SKEW_SPEF nor KDM_SKEW_RC is set"
}
foreach file $inputs {
    if {![file readable $file]} {
        cannot_run "$file not found"
    }
}

# DESIGN
foreach lib $libs {
    read_liberty $lib
}
read_db $odb
set design [[ord::get_db_block] getName]
if {$design ne $level} {
    cannot_run "$odb holds $design"
}

# PARASITICS
# A routed database is read with its extraction, a placed one with the
# platform's wire RC and the clock on M5, as in the flow's tree stage.
if {$parasitics eq "spef"} {
    read_spef $spef
} else {
    source $::env(KDM_SKEW_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock_name] eq ""} {
    cannot_run "$sdc defines no clock $clock_name"
}

# UNANNOTATED CLOCK NETS
# A SPEF of another database leaves nets without wires, which would hide
# their delay, so an unannotated driver on the clock network fails. The
# tree's dummy loads (clkload*) drive no net and are let through.
if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.((?:\n +\S+)*)} $annotation -> unannotated listed]} {
        cannot_run "report_parasitic_annotation could not be read"
    }
    foreach name [string trim $listed] {
        set driver [sta::find_pin $name]
        if {$driver eq "NULL" || $driver eq ""} {
            cannot_run "unannotated driver $name not found"
        }
        if {[llength [get_property $driver clocks]] == 0} {
            continue
        }
        if {![get_property $driver is_port]} {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1} {
                continue
            }
        }
        cannot_run "clock driver $name has no parasitics in $spef"
    }
    puts "port_skew: $unannotated unannotated drivers, none on a clock net with loads"
}

# PORT PATHS
set held [get_ports -quiet $test_pins]
if {[llength $held]} {
    set_case_analysis 0 $held
}
set sources {}
foreach port [all_inputs -no_clocks] {
    set base [regsub {\[.*} [get_full_name $port] {}]
    if {$base ni $left_out} {
        lappend sources $port
    }
}
set sinks {}
foreach port [all_outputs] {
    set base [regsub {\[.*} [get_full_name $port] {}]
    if {$base ni $left_out} {
        lappend sinks $port
    }
}
puts "port_skew: [llength $sources] inputs and [llength $sinks] outputs traced, held at 0: [lmap port $held { get_full_name $port }], left out: $left_out"
set ends {}
if {[llength $sources]} {
    lappend ends {*}[get_fanout -from $sources -flat -endpoints_only -trace_arcs enabled]
}
if {[llength $sinks]} {
    lappend ends {*}[get_fanin -to $sinks -flat -startpoints_only -trace_arcs enabled]
}

# PORT REGISTERS
# Ports, hard macros and partitions are skipped, and so are clock gates,
# whose output carries the clock. A partition's own port registers are
# checked at its level.
set clock_pins [dict create]
set skipped [dict create macro 0 gate 0]
foreach pin $ends {
    if {[get_property $pin is_port]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $clock_pins $cell_name]} {
        continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict incr skipped macro
        continue
    }
    set registered {}
    set gate 0
    foreach cell_pin [get_pins -of_objects $cell] {
        set on_clock [lmap clock [get_property $cell_pin clocks] { get_full_name $clock }]
        if {[get_property $cell_pin direction] eq "output" && [llength $on_clock]} {
            set gate 1
        } elseif {[get_property $cell_pin is_clock] && $clock_name in $on_clock} {
            lappend registered $cell_pin
        }
    }
    if {$gate} {
        dict incr skipped gate
        continue
    }
    foreach cell_pin $registered {
        dict set clock_pins $cell_name $cell_pin
    }
}
puts "port_skew: skipped [dict get $skipped macro] macro or partition pins and [dict get $skipped gate] clock gates"
set registers [llength [dict keys $clock_pins]]
if {$registers == 0} {
    cannot_run "no port registers of $clock_name"
}

# ARRIVALS
# Latest rising arrival at each clock pin, in ps
set scale [expr {[sta::unit_scale time] / 1e-12}]
set arrivals [dict create]
dict for {cell_name pin} $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        verdict FAIL $registers - - [get_full_name $pin] "no clock arrival" 2
    }
    dict set arrivals [get_full_name $pin] [expr {$arrival * $scale}]
}
set sum 0.0
foreach arrival [dict values $arrivals] {
    set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / $registers}]
set worst -1.0
set worst_pin ""
set low ""
set high ""
dict for {name arrival} $arrivals {
    set deviation [expr {abs($arrival - $mean)}]
    if {$deviation > $worst} {
        set worst $deviation
        set worst_pin $name
    }
    if {$low eq "" || $arrival < $low} {
        set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
        set high $arrival
    }
}
puts [format "port_skew: %d port registers of %s, arrivals %.1f to %.1f ps, mean %.1f ps" \
          $registers $clock_name $low $high $mean]

# Every register, latest first
if {[info exists ::env(KDM_SKEW_OUT)] && $::env(KDM_SKEW_OUT) ne ""} {
    file mkdir [file dirname $::env(KDM_SKEW_OUT)]
    set handle [open $::env(KDM_SKEW_OUT) w]
    puts $handle "# $level $corner $parasitics, mean [format %.1f $mean] ps"
    puts $handle "# arrival_ps deviation_ps clock_pin"
    foreach {name arrival} [lsort -stride 2 -index 1 -real -decreasing $arrivals] {
        puts $handle [format "%.1f %+.1f %s" $arrival [expr {$arrival - $mean}] $name]
    }
    close $handle
}

# VERDICT
set status [expr {$worst <= $limit ? "PASS" : "FAIL"}]
set reason [expr {$parasitics eq "spef" ? "" : "placement parasitics"}]
verdict $status $registers [format %.1f $mean] [format %.1f $worst] $worst_pin $reason
