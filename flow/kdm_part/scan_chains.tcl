# Usage: KDM_STITCH_IN=3_place.odb KDM_STITCH_OUT=out.odb openroad -exit -no_init scan_chains.tcl
read_db $::env(KDM_STITCH_IN)
set block [ord::get_db_block]
set chain_count 16
set ::kdm_scan_nets 0

proc kdm_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock port behind a flop's clock pin, through buffers, inverters and gates
proc kdm_clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [kdm_driver $net]
    if { $driver eq "" } {
      return ""
    }
    if { [$driver findITerm GCLK] ne "NULL" } {
      set iterm [$driver findITerm CLK]
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc kdm_output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::kdm_scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# ELEMENTS
# The partition has only core_clk registers and no synchronizer.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" } {
    continue
  }
  set clock [kdm_clock_port [$inst findITerm CLK]]
  if { $clock ne "core_clk" } {
    utl::error FLW 960 "scan_chains: [$inst getName] is clocked by '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 961 "scan_chains: only [llength $flops] scan flops"
}

# ORDER
# The partition is four times as tall as it is wide, and every chain starts
# on the west end of the south edge and ends on its east end. The flops are
# cut into 16 vertical bands of equal count, west to east. Each chain climbs
# the west half of its band and comes down the east half, so that no hop
# crosses the partition.
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set band [lrange $flops $first $last]
  set middle [expr { [llength $band] / 2 }]
  set up [lsort -integer -index 1 [lrange $band 0 [expr { $middle - 1 }]]]
  set down [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
  dict set chains $chain [concat $up $down]
}

# STITCH
set old_nets {}
dict for {chain elements} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 962 "scan_chains: no scan_in or scan_out port for chain $chain"
  }
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  foreach element $elements {
    set flop [lindex $element 2]
    set input [$flop findITerm SI]
    set old [$input getNet]
    if { $old ne "NULL" } {
      dict set old_nets [$old getName] $old
      $input disconnect
    }
    $input connect $net
    set net [kdm_output_net [$flop findITerm QN]]
  }

  set old [$scan_out getNet]
  if { $old ne "NULL" } {
    dict set old_nets [$old getName] $old
    $scan_out disconnect
  }
  $scan_out connect $net
  utl::info FLW 963 "scan_chains: chain $chain has [llength $elements] flops"
}

# UNUSED TIE CELLS
# The swap's SI ties and the RTL's constant scan outputs go once nothing
# reads them.
set removed 0
dict for {name net} $old_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
utl::info FLW 964 "scan_chains: $removed unused tie cells removed"

write_db $::env(KDM_STITCH_OUT)
