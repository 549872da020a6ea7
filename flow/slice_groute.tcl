# ----------------------------------------------------------------------
# slice_groute.tcl            Global route and routed-estimate repair
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_FLOW)/slice_corners.tcl

slice_read_db_corners
set standin [slice_bank_clock_standin]
set_propagated_clock [all_clocks]
set_dont_use $::env(SLICE_DONT_USE)
set reports $::env(SLICE_REPORTS)
file mkdir $reports

slice_route_layers

# Upper channels closed to M3 and M5
# With a fifth of M3 and M5 left in the channels between the upper banks,
# 208 of the 2,290 mesh nets, every one with its pin within 26 um of a
# channel, left M7 in the north margin, jogged along M4 into the channel
# and ran down it on M3 (run r29: input389/A at 680 ps of slew at SS,
# 122 slew misses after repair). Closed there, the channels offer the
# same vertical layers as the banks beside them, so a mesh wire runs
# straight down M7 from its pin to its port cell. The trunk's clock nets
# in the central channel take M7 as well. Each bank's outline leaves a
# 1.08 um strip free of its M3 to M6 blockage along both sides, and with
# the channels alone closed 192 mesh nets ran down those strips instead
# (run r30: 107 slew misses after repair), so the strips close too.
set die [[ord::get_db_block] getDieArea]
set upper_banks {}
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "llc_bank" && [$box yMin] > ([$die yMax] / 2)} {
    lappend upper_banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                              [ord::dbu_to_microns [$box yMin]]]
  }
}
set upper_banks [lsort -real -index 0 $upper_banks]
set channel_bottom [tcl::mathfunc::min {*}[lmap bank $upper_banks {lindex $bank 2}]]
set channel_x [ord::dbu_to_microns [$die xMin]]
foreach bank [concat $upper_banks [list [list [ord::dbu_to_microns [$die xMax]] 0 0]]] {
  lassign $bank bank_left bank_right
  if {$bank_left > $channel_x} {
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment \
        [list [expr {max($channel_x - $::env(SLICE_CHANNEL_EDGE), [ord::dbu_to_microns [$die xMin]])}] $channel_bottom \
              [expr {min($bank_left + $::env(SLICE_CHANNEL_EDGE), [ord::dbu_to_microns [$die xMax]])}] \
              [ord::dbu_to_microns [$die yMax]]] \
        -layer $layer -adjustment $::env(SLICE_CHANNEL_ADJUSTMENT)
    }
  }
  set channel_x $bank_right
}

# A route that still overflows after the repair round stops the flow, so
# detailed routing never starts on a congested guide. In run r11 ten
# congestion passes left four overflowing gcells at the spine's centre,
# so the router gets thirty and may end the first route congested.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report r]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
file delete $reports/groute_congestion.rpt $reports/groute_congestion_repair.rpt
# The router's layer assignment prefers the lower layers. On the routed
# slice of run r11 the top's reset fan-out and the mesh input wires ran
# 100 to 250 um on M3 (up to 1.4 ns of slew, 1.6 ns on the reset path),
# where placement estimates had assumed M4 to M6. The worst share of nets
# by slack (SLICE_GROUTE_CRITICAL percent, 0 for none) is therefore routed
# resistance-aware, which moves long critical wires to the upper layers.
set critical $::env(SLICE_GROUTE_CRITICAL)
set critical_args {}
if {$critical > 0} {
  estimate_parasitics -placement
  set critical_args [list -critical_nets_percentage $critical -resistance_aware]
}
global_route -congestion_iterations 30 -allow_congestion -verbose {*}$critical_args \
  -congestion_report_file $reports/groute_congestion.rpt
set final_report $reports/groute_congestion.rpt
puts "global route: [overflow_count $final_report] overflowing gcells"

# Repair on routed parasitics
# The router puts long nets on M2 and M3, whose resistance placement
# estimates do not assume. On the tree of run r15 the route's parasitics
# showed 2,995 slew misses and setup at -489.0 ps, where the tree stage
# had seen -8.4 ps. A slew round on them took 11 minutes, added 1,576
# buffers, and left 186 misses and -358.0 ps; the changed nets were routed
# again in seconds. No wire-length limit is given: with one of 150 um the
# same round ran 51 minutes on run r11's database without ending a pass.
# A setup round may follow (SLICE_GROUTE_SETUP).
#
# Hold repair on routed parasitics (SLICE_GROUTE_HOLD) follows in the same
# incremental route. With the tree's leaf nets on M5 and above, hold on
# the router's parasitics read -84.9 ps at FF in the trial on run r13 (a
# top register clocked early through a short branch), and -25.8 ps after
# the slew round of run r31. It adds buffers only, at most 5% more cells,
# and the router then routes the changed nets again with the rest.
set slew_round [expr {$::env(SLICE_GROUTE_REPAIR) != 0}]
set hold_round [expr {$::env(SLICE_GROUTE_HOLD) != 0 && !$standin}]
if {$slew_round || $hold_round} {
  estimate_parasitics -global_routing
  set north_nets [slice_north_nets]
  set_dont_touch $north_nets
  global_route -start_incremental
  if {$slew_round} {
    repair_design -slew_margin 10
    if {!$standin && $::env(SLICE_GROUTE_SETUP)} {
      repair_timing -setup -skip_pin_swap -skip_gate_cloning -repair_tns 20 -max_passes 3
    }
  }
  if {$hold_round} {
    # The buffer bound stops the command with RSZ-0060 when it is reached;
    # the buffers placed until then stay, and the slack is reported below.
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
      puts "groute: hold repair stopped: $message"
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/groute_congestion_repair.rpt
  unset_dont_touch $north_nets
  set final_report $reports/groute_congestion_repair.rpt
}
set overflow [overflow_count $final_report]
if {$overflow} {
  write_db [file rootname $::env(SLICE_OUT_DB)]_failed.odb
  error "global route leaves $overflow overflowing gcells, see $final_report"
}

# Guides above M7
# M8 has no capacity in the router's stack, so a guide there would mean
# overflow. The detailed router is held to M7 in any case.
set block [ord::get_db_block]
set above 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} {
      incr above
    }
  }
}
if {$above > 0} {
  error "$above global route guides above M7"
}

estimate_parasitics -global_routing
set stream [open $reports/groute_timing.txt w]
foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  puts $stream [string trim [sta::redirect_string_end]]
}
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $reports/groute_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/groute_electrical.txt

slice_class_report $reports/groute_classes.txt slow

write_db $::env(SLICE_OUT_DB)
