# ROUTE MEND
# Last stage of an ECO, in a session of its own, on the routed block
# (6_0_eco.odb, or KDM_MEND_ODB) and the detailed router's report of what it
# left (5_route_eco_drc.rpt, or KDM_MEND_REPORT). The router's last
# iterations cannot clear a fault that its own net keeps recreating: the
# partition's e02 and e03 both ended their third round with one M4 short
# between a hold net and the east edge of staging macro g_pair[0].u_left, at
# the same place, while every other net was routed clean. Each pass here
# takes the wires off the nets that the report names and off every signal
# net with a pin within 2 um of a fault, routes them again from an
# incremental global route with the other wires fixed, and reads the new
# report. A pass that leaves a fault widens the reach by 2 um. The stage
# fails when a fault is left after three passes or the report cannot be
# read, and writes the block back only when clean; with no fault it leaves
# the block as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_rounds.tcl]
set odb [expr { [info exists ::env(KDM_MEND_ODB)] ? $::env(KDM_MEND_ODB) : "6_0_eco.odb" }]
set sdc [expr { [info exists ::env(KDM_MEND_SDC)] ? $::env(KDM_MEND_SDC) : "5_route.sdc" }]
load_design $odb $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/[expr { [info exists ::env(KDM_MEND_REPORT)] ? $::env(KDM_MEND_REPORT) : "5_route_eco_drc.rpt" }]

# Nets and boxes of each fault in a detailed router's report
proc kdm_mend_faults { report } {
  if { ![file readable $report] } {
    utl::error FLW 990 "route mend: no router report $report"
  }
  set handle [open $report]
  set faults {}
  set nets {}
  set box {}
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^violation type:} $line] } {
      set nets {}
      set box {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> srcs] } {
      foreach src $srcs {
        if { [regexp {^net:(.+)$} $src -> net] } {
          lappend nets $net
        }
      }
    } elseif { [regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} \
                  $line -> x0 y0 x1 y1] } {
      lappend faults [list $nets [list $x0 $y0 $x1 $y1]]
    } elseif { [string trim $line] ne "" && ![regexp {^\s*(layer|on Layer)} $line] } {
      utl::error FLW 991 "route mend: unread line in $report: $line"
    }
  }
  close $handle
  return $faults
}

set faults [kdm_mend_faults $report]
utl::info FLW 992 "route mend: [llength $faults] faults in the ECO's last detailed route"
if { [llength $faults] == 0 } {
  # The ECO's block stands as it is.
  exit
}
set pass 0
set reach_um 2
while { [llength $faults] > 0 } {
  incr pass
  if { $pass > 3 } {
    utl::error FLW 993 "route mend: [llength $faults] faults left after three passes"
  }
  global_route -start_incremental
  set touched [dict create]
  foreach fault $faults {
    lassign $fault names box
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 994 "route mend: net $name of the report is not in the block"
      }
      dict set touched $name $net
    }
    lassign $box x0 y0 x1 y1
    set reach [expr { $reach_um * $dbu }]
    set xmin [expr { round($x0 * $dbu) - $reach }]
    set ymin [expr { round($y0 * $dbu) - $reach }]
    set xmax [expr { round($x1 * $dbu) + $reach }]
    set ymax [expr { round($y1 * $dbu) + $reach }]
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if { [$ibox xMax] < $xmin || [$ibox xMin] > $xmax || [$ibox yMax] < $ymin || [$ibox yMin] > $ymax } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
          continue
        }
        # A macro's pins reach far beyond the fault: only those near it count.
        set pin [$iterm getBBox]
        if { [$pin xMax] < $xmin || [$pin xMin] > $xmax || [$pin yMax] < $ymin || [$pin yMin] > $ymax } {
          continue
        }
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 995 "route mend: pass $pass routes [dict size $touched] nets again: [join [dict keys $touched] { }]"
  global_route -end_incremental
  file delete $report
  kdm_detailed_route $report
  set faults [kdm_mend_faults $report]
  utl::info FLW 996 "route mend: pass $pass leaves [llength $faults] faults"
  incr reach_um 2
}
orfs_write_db $::env(RESULTS_DIR)/$odb
