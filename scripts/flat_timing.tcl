# SETTINGS
# Read from the environment, since sta passes no arguments to its script.
foreach {name variable} {
    corner KDM_FLAT_CORNER
    mode KDM_FLAT_MODE
    top_netlist KDM_FLAT_TOP_NETLIST
    top_spef KDM_FLAT_TOP_SPEF
    part_netlist KDM_FLAT_PART_NETLIST
    part_spef KDM_FLAT_PART_SPEF
    sdc KDM_FLAT_SDC
    libs KDM_FLAT_LIBS
    out KDM_FLAT_OUT
} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL flat_timing: $variable is not set"
        exit 2
    }
    set $name $::env($variable)
}

if {$corner ni {SS FF}} {
    puts "FAIL flat_timing: corner $corner, SS or FF expected"
    exit 2
}
foreach file [list $top_netlist $top_spef $part_netlist $part_spef $sdc {*}$libs] {
    if {![file readable $file]} {
        puts "FAIL flat_timing: $file not found"
        exit 2
    }
}
file mkdir $out
set stem [file join $out "${mode}_$corner"]
set failures {}
set started [clock seconds]

proc elapsed {what} {
    puts "flat_timing: $what after [expr {[clock seconds] - $::started}] s"
}

# A report's text. OpenSTA's own capture runs its script in a catch, which
# would hide an error in the command.
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error $message
    }
    return $text
}

# LIBRARIES
# An ICG cell whose ENA or SE is held at 1 passes no rising edge in OpenSTA:
# the condition on its falling arc disables the default arc, so the registers
# behind every lane clock gate go untimed in shift mode. A run-time copy of
# each such Liberty file drops that condition.
file mkdir [file join $out liberty]
foreach lib $libs {
    if {![string match *SEQ* [file tail $lib]] || [string match *.gz $lib]} {
        read_liberty $lib
        continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
        read_liberty $lib
        continue
    }
    set copy [file join $out liberty [file tail $lib]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}

# NETLISTS
read_verilog $part_netlist
read_verilog $top_netlist
link_design -no_black_boxes kdm_top

set partitions [get_cells -filter "ref_name == kdm_part" *]
set names [lsort -dictionary [lmap part $partitions { get_full_name $part }]]
if {[llength $partitions] != 8} {
    lappend failures "[llength $partitions] kdm_part instances, 8 expected"
}
foreach part $partitions {
    if {![get_property $part is_hierarchical]} {
        lappend failures "[get_full_name $part] is linked as a cell, not as the module"
    }
}
elapsed "linked"
puts "flat_timing: $mode at $corner, partitions [join $names {, }]"

# PARASITICS
read_spef $top_spef
foreach name $names {
    read_spef -path $name $part_spef
}
elapsed "parasitics read"
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL flat_timing: report_parasitic_annotation could not be read"
    puts $annotation
    exit 2
}
# An unread input port (reg_wdata[31:28]) drives a net without loads, which
# the extraction leaves out. Only drivers with loads count.
set missing {}
regexp {unannotated drivers\.((?:\n +\S+)*)} $annotation -> listed
set listed [string trim $listed]
if {[llength $listed] != $unannotated} {
    puts "FAIL flat_timing: report_parasitic_annotation names [llength $listed] of $unannotated drivers"
    exit 2
}
foreach name $listed {
    set net ""
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ne ""} {
        set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
        if {[llength $others] <= 1} {
            puts "flat_timing: $name drives no load"
            continue
        }
    }
    lappend missing $name
}
puts "flat_timing: [llength $missing] unannotated and $partial partially annotated drivers with loads"
if {[llength $missing] + $partial > 0} {
    puts [join [lrange [split $annotation "\n"] 0 20] "\n"]
    lappend failures "[llength $missing] drivers without and $partial with partial parasitics"
}

# CONSTRAINTS
# The top's SDC, read after the tree, so that the port budgets count from the
# mean clock arrival. Here that mean covers every core_clk register of both
# levels.
set ::clock_tree_built 1
source $sdc

# The SRAMs inside the partitions have a typical view only, which the top's
# SDC does not know, so they get the 10% derate of the partition's SDC.
foreach macro [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram7_64x28}] {
    set_timing_derate -early 0.90 -cell_delay $macro
    set_timing_derate -late 1.10 -cell_delay $macro
}

elapsed "constraints read"
foreach name [array names ::clock_arrival::chosen] {
    puts "flat_timing: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# SLACK
set checks {min hold}
if {$corner eq "SS"} {
    set checks {max setup min hold}
}
set summary [open $stem.summary w]
foreach {side check} $checks {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    set line [format "%s %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
                  $check $mode $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
    puts "flat_timing: $line"
    puts $summary $line
    if {$failing > 0 || $worst < 0} {
        lappend failures "$check: $failing failing endpoints, worst [format %.1f [sta::time_sta_ui $worst]] ps"
    }
}

# UNTIMED ENDPOINTS
# Checked after the slack, because the search for unconstrained paths changes
# what endpoint_violation_count counts. check_setup also lists the reset
# synchronizers' first stages. Their only path starts at an asynchronous
# reset pin, which the SDC bounds with set_max_delay and OpenSTA leaves
# untimed, so such endpoints are reported and not counted.
set untimed [captured { check_setup -verbose -no_clock -unconstrained_endpoints }]
if {[regexp {There (?:is|are) (\d+) unclocked register} $untimed -> count]} {
    lappend failures "$count unclocked register or latch pins"
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.((?:\n +\S+)*)} $untimed -> count listed]} {
    if {[llength $listed] != $count} {
        puts "FAIL flat_timing: check_setup names [llength $listed] of $count unconstrained endpoints"
        exit 2
    }
    set open {}
    foreach name $listed {
        set starts {}
        foreach path [find_timing_paths -to [get_pins -quiet $name] -path_delay max -unconstrained] {
            set start [get_full_name [get_property $path startpoint]]
            if {[get_ports -quiet $start] eq "" || [get_property $path startpoint_clock] ne "NULL"} {
                set starts {}
                break
            }
            lappend starts $start
        }
        if {[llength $starts]} {
            puts "flat_timing: $name is reached only from the asynchronous input [join $starts {, }]"
            continue
        }
        lappend open $name
    }
    if {[llength $open]} {
        lappend failures "[llength $open] unconstrained endpoints, such as [lindex $open 0]"
    }
}
if {[string trim $untimed] ne ""} {
    puts [join [lrange [split $untimed "\n"] 0 20] "\n"]
}

elapsed "slack and endpoints checked"

# BOUNDARY PATHS
# Worst paths into and out of the partitions, through their module pins.
set into [list]
set out_of [list]
foreach pin [get_pins -of_objects $partitions] {
    if {[get_property $pin direction] eq "input"} {
        lappend into $pin
    } else {
        lappend out_of $pin
    }
}
set report [open $stem.boundary.rpt w]
foreach {side check} $checks {
    foreach {direction pins} [list "into" $into "out of" $out_of] {
        set text [captured {
            report_checks -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1 \
                -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1
        }]
        puts $report "$check paths $direction the partitions\n$text"
        set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
        set endpoints [regexp -all -inline -line {^Endpoint: (\S+)} $text]
        if {[llength $slacks] == 0 || [llength $slacks] != [llength $endpoints]} {
            lappend failures "no $check path $direction the partitions could be read"
            continue
        }
        set slack [lindex $slacks 1]
        set line [format "worst %s path %s the partitions %.1f ps, to %s" $check $direction $slack [lindex $endpoints 1]]
        puts "flat_timing: $line"
        puts $summary $line
    }
}
close $report
close $summary
report_checks -path_delay [expr {$corner eq "SS" ? "min_max" : "min"}] -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $stem.worst.rpt

# VERDICT
puts "flat_timing: $mode at $corner took [expr {[clock seconds] - $started}] s, reports in $stem.*"
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL flat_timing: $failure"
    }
    exit 1
}
puts "PASS flat_timing: $mode at $corner"
exit 0
