# ----------------------------------------------------------------------
# groute_trial.tcl            Short global route for congestion trials
# ----------------------------------------------------------------------

source $::env(SLICE_FLOW)/slice_common.tcl

slice_read_db
slice_route_layers

# A few congestion passes show where a placement overflows in minutes,
# where the flow's thirty passes take up to two hours. The database is
# not kept. The router writes no report when nothing overflows.
file delete $::env(TRIAL_REPORT)
global_route -congestion_iterations $::env(TRIAL_PASSES) -allow_congestion -verbose \
  -congestion_report_file $::env(TRIAL_REPORT)
if {![file exists $::env(TRIAL_REPORT)]} {
  close [open $::env(TRIAL_REPORT) w]
}
