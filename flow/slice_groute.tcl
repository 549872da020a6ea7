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

# Signals and clocks on M2 to M7. M8 and M9 carry only supply.
# The global router halves the top layer's capacity over the banks, so
# M8 joins the router's stack with no capacity at all, and M7 keeps its
# full track count. Over the upper banks M7 is the only free layer, and
# the mesh wires run straight down it.
# Clock wires start at M5, the layer the tree is built for: on M2 and M3
# its long branches took three times their planned delay, and with M4
# allowed the router put the trunk's spine runs on M4 (run r11: one trunk
# stage 114.5 ps against 53.5 ps planned, every bank 120 to 180 ps late in
# flat timing). Held to M5 and above, the spine runs went to M6 in a trial
# on run r13's tree.
set_routing_layers -signal M2-M8 -clock M5-M8
# M6 is the spine's widest horizontal layer for the long bank buses;
# its supply straps already take a third of its tracks there, so it keeps
# more of the rest than the lower layers.
set_global_routing_layer_adjustment M2-M5 $::env(SLICE_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(SLICE_M6_ADJUSTMENT)
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# North channels
# Mesh input wires from pins above the channels between the upper banks
# ran about 240 um down M3 in those channels to their port buffers (run
# r15: up to 1.15 ns of slew at SS). M3 and M5 keep a fifth of their
# capacity there, so most long vertical runs take M7 as they do over the
# banks (a trial on the tree of run r15 moved half of them). With no
# capacity left, and the banks' edge strips closed as well, the router
# ended 30 passes with three gcells over bank 6 overflowing on M6, where
# wires moved to M7 had to jog (run r16).
set die [[ord::get_db_block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set upper_banks {}
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "llc_bank" && [$box yMin] > ([$die yMax] / 2)} {
    lappend upper_banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                              [ord::dbu_to_microns [$box yMin]]]
  }
}
set upper_banks [lsort -real -index 0 $upper_banks]
set channel_x [ord::dbu_to_microns [$die xMin]]
set channel_bottom [tcl::mathfunc::min {*}[lmap bank $upper_banks {lindex $bank 2}]]
foreach bank [concat $upper_banks [list [list $die_right 0 0]]] {
  lassign $bank bank_left bank_right
  if {$bank_left > $channel_x} {
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment [list $channel_x $channel_bottom $bank_left $die_top] \
        -layer $layer -adjustment 0.8
    }
  }
  set channel_x $bank_right
}

# North margin
# Between the upper banks and the north edge the horizontal layers get no
# capacity, so each mesh wire leaves its pin straight down M7 to its port
# cells in the spine. In run r18 about 400 input nets jogged up to 45 um
# along M4 there to a bank channel and ran down it on M3 (wdat_data[345]
# to input911: 1.265 ns of slew at SS).
set margin_bottom [tcl::mathfunc::max {*}[lmap bank $upper_banks {
  expr {[lindex $bank 2] + [ord::dbu_to_microns [[[ord::get_db] findMaster llc_bank] getHeight]]}
}]]
# SLICE_NORTH_ADJUSTMENT sets that share (0 leaves the margin as it is).
# The flow now leaves it at 0: closed, the margin left the router unable to
# clear the channel mouth between banks 5 and 6 (run r24, see slice.mk),
# and since run r21 the port cells stand right below their pins, so a jog
# along the margin gains a net nothing.
if {$::env(SLICE_NORTH_ADJUSTMENT) > 0} {
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$die xMin]] $margin_bottom $die_right $die_top] \
      -layer $layer -adjustment $::env(SLICE_NORTH_ADJUSTMENT)
  }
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
if {$::env(SLICE_GROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  set north_nets [slice_north_nets]
  set_dont_touch $north_nets
  global_route -start_incremental
  repair_design -slew_margin 10
  if {!$standin && $::env(SLICE_GROUTE_SETUP)} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -repair_tns 20 -max_passes 3
  }
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/groute_congestion_repair.rpt
  unset_dont_touch $north_nets
  set final_report $reports/groute_congestion_repair.rpt
}
# Hold repair on routed parasitics
# With the tree's leaf nets on M5 and above, hold on the router's
# parasitics read -84.9 ps at FF in the trial on run r13 (a top register
# clocked early through a short branch), so a hold-only round follows the
# route unless SLICE_GROUTE_HOLD is 0. It adds buffers only, at most 5% more
# cells, and the router then routes the changed nets again.
if {!$::env(SLICE_GROUTE_REPAIR) && $::env(SLICE_GROUTE_HOLD) && !$standin} {
  estimate_parasitics -global_routing
  set north_nets [slice_north_nets]
  set_dont_touch $north_nets
  global_route -start_incremental
  # The buffer bound stops the command with RSZ-0060 when it is reached; the
  # buffers placed until then stay, and the slack is reported below.
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
    puts "groute: hold repair stopped: $message"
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
