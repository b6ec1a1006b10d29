# DETAILED ROUTE, ONE CHUNK
# Run by flow/kdm_top/route_chunks.sh in the top's route work area. It
# loads the global route (5_1_grt.odb) or the block that the chunk before
# wrote (KDM_CHUNK_IN), runs the detailed router up to iteration
# KDM_CHUNK_END_ITER, and writes the block (KDM_CHUNK_OUT) and the router's
# report of what is left. The router keeps the wires of a block that holds
# them: its iterations 0 to 2 then route only the nets without wires, and
# from iteration 3 it repairs the faults as usual, so a chunk that starts
# from a routed block spends its first three iterations on little. The
# options are those of the flow's own detailed route step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KDM_CHUNK_IN) 5_1_grt.sdc
if { ![grt::have_routes] } {
  utl::error FLW 947 "route chunk: $::env(KDM_CHUNK_IN) holds no global route"
}
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/$::env(KDM_CHUNK_REPORT)
file delete $report
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(KDM_CHUNK_END_ITER) -verbose 1 -drc_report_iter_step 5
orfs_write_db $::env(RESULTS_DIR)/$::env(KDM_CHUNK_OUT)

# The router writes its report on every run, empty when nothing is left.
if { ![file readable $report] } {
  utl::error FLW 948 "route chunk: no router report $report"
}
set handle [open $report]
set count [regexp -all -line {^violation type:} [read $handle]]
close $handle
utl::info FLW 949 "route chunk: $count violations left in $::env(KDM_CHUNK_OUT)"
