# The capture clock path of one register of the routed top at TT
# (runs/excerpts/kdm_top_t14g_clock_branches.txt); the wire lengths of its
# clock nets come from flow/scripts/net_wire_length.py.
#   KDM_RC_ODB=<6_final.odb> KDM_RC_SPEF=<6_final.spef> KDM_RC_LIBS="<TT libs>" \
#   KDM_RC_PIN=<register data pin> \
#     openroad -exit -no_init -threads 2 flow/scripts/routed_clock_path.tcl
# Prints the register's worst setup path with the clock paths expanded.
set here [file dirname [file normalize [info script]]]
foreach lib $::env(KDM_RC_LIBS) {
  read_liberty $lib
}
read_db $::env(KDM_RC_ODB)
read_spef $::env(KDM_RC_SPEF)
set ::clock_tree_built 1
source [file join $here .. .. constraints kdm_top.func.sdc]
set_propagated_clock [all_clocks]
report_checks -to [get_pins $::env(KDM_RC_PIN)] -path_delay max -format full_clock_expanded \
  -fields {cap slew fanout input_pin} -digits 1
