# ----------------------------------------------------------------------
# bank_grt.tcl                Bank global route and timing repair
# ----------------------------------------------------------------------

source flow/common_views.tcl
source flow/common_reports.tcl
source flow/common_timing.tcl
load_corners 4_cts.odb {slow fast}
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FUNC)
set_bank_rc
set_dont_use $::env(DONT_USE_CELLS)

# Pin access crowds M2 and M3, so they keep more room for the detailed
# router than the upper layers, where the write data crosses the SRAM
# columns.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M6 0.10

# ======================================================================
# Global route
# ======================================================================

# A route that still overflows is kept with its report and stops the flow
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report r]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

pin_access
set congestion [bank_path reports/grt_congestion.rpt]
file delete $congestion
global_route -congestion_iterations 20 -congestion_report_file $congestion \
  -allow_congestion -verbose
set overflow [overflow_count $congestion]
puts "global route: $overflow overflowing gcells"
if {$overflow} {
  save_stage 5_1_grt_failed.odb
  error "global route leaves $overflow overflowing gcells, see $congestion"
}

# ======================================================================
# Repair on routed wires
# ======================================================================

estimate_parasitics -global_routing
report_stage_timing grt_before

# Global route wires showed no slew over the limit where extraction read
# up to 15% over it, so slew is repaired with a 20% margin
repair_design -slew_margin 20 -max_wire_length 150
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# Hold is left to the routed database. Hold repair on global route wires
# reroutes every buffer that it tries and did not finish in 30 minutes.
# Gate cloning left clones behind long wires with no slew repair after
# it (r10: 8 pins over the slew limit at SS, 28 at FF), so setup repair
# clones nothing, and slew is repaired once more after it.
# The margin covers twice the drop from this estimate to the routed
# bank's extraction. With 5 ps, the enables of the ECC data clock gates
# after rst_n read +5.6 ps here and -1.4 ps at sign-off (run r27).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning
global_route -start_incremental
repair_design -slew_margin 20 -max_wire_length 150
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
set overflow [overflow_count $congestion]
if {$overflow} {
  save_stage 5_1_grt_failed.odb
  error "repair leaves $overflow overflowing gcells, see $congestion"
}

check_placement -verbose
save_stage 5_1_grt.odb

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -global_routing
report_stage_timing grt
report_stage_area grt
report_stage_image grt
