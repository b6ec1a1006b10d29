set block [ord::get_db_block]

proc kdm_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Root of a clock net through the tree's buffers: the port's name, or "" for
# a net behind a clock gate or an inverter
proc kdm_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [kdm_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the ungated leaf net whose tree buffer is
# nearest to it, so that the SRAM is clocked with the registers beside it.
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] } {
    continue
  }
  set driver [kdm_driver $net]
  if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL" } {
      incr registers
    }
  }
  if { $registers == 0 || [kdm_clock_root $net] ne "core_clk" } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
if { $leaves eq {} } {
  utl::error FLW 972 "cts_post: no ungated leaf net of the core_clk tree found"
}

foreach entry $::kdm_sram_clock_pins {
  lassign $entry name
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 973 [format "cts_post: %s clk on %s, %.1f um from its buffer" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# SDC reads from the tree once clock_tree_built is set.
set ::clock_tree_built 1
source $::env(KDM_PART_SDC)

# The flow leaves scan_en free from here on, so that hold repair also covers
# the shift paths between neighbouring flops. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# DESIGN AND TIMING REPAIR
# scan_en was constant until now, so its fanout of one pin a flop is buffered
# here. Left to the global-route stage, each buffer reroutes the whole net.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set report $::env(REPORTS_DIR)/4_cts_summary.txt
tee -file $report -quiet { report_tns -max -digits 1 }
tee -file $report -append -quiet { report_wns -max -digits 1 }
tee -file $report -append -quiet { report_worst_slack -max -digits 1 }
tee -file $report -append -quiet { report_worst_slack -min -digits 1 }
tee -file $report -append -quiet { report_clock_skew -digits 1 }
tee -file $report -append -quiet { report_clock_min_period }
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
