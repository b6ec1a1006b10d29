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
# The clock is propagated when the database holds a tree. timing_views drops
# the clock port's driving cell, which write_timing_model would count into
# every arc.
set ::clock_tree_built $::env(KDM_VIEW_TREE)
set ::timing_views 1
read_sdc $::env(KDM_VIEW_SDC)

# PARASITICS
if { [info exists ::env(KDM_VIEW_SPEF)] } {
  read_spef $::env(KDM_VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $::env(KDM_VIEW_DIR)/${design}_$corner.lib

# ABSTRACT
# The supply pins are the top straps of each level's grid (M5 in the
# partition, M9 at the top).
if { [info exists ::env(KDM_VIEW_LEF)] && $::env(KDM_VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(KDM_VIEW_DIR)/$design.lef
}
