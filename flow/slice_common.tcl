# ----------------------------------------------------------------------
# slice_common.tcl            Views and settings for every slice stage
# ----------------------------------------------------------------------

set_thread_count $::env(SLICE_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Scan enable left free by the functional SDC in every flow session
set ::slice_scan_free 1

proc slice_read_views {} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(SLICE_CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(BANK_LEF)
  foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(BANK_LIB)
}

# Signal wires are estimated at the M2 to M7 average and clock wires at
# M5, because the platform's own clock figure is M2's. The router puts
# about two fifths of the top's signal wire on M2 and M3 (run r24, global
# route usage M2 1.58, M3 1.71, M4 1.73, M5 1.06, M6 1.13, M7 0.90 million
# track gcells), which averages 26 ohm/um against 17 at M4 to M6 and
# 24 at M2 to M7. With the M4 to M6 estimate the tree stage read -61.6 ps
# and global route -303.3 ps with 2,852 endpoints failing.
proc slice_read_db {} {
  slice_read_views_libs
  read_db $::env(SLICE_IN_DB)
  read_sdc $::env(SLICE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
  set_wire_rc -clock -layer M5
}

proc slice_read_views_libs {} {
  foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(BANK_LIB)
}

# Mesh port nets
# Each runs about 240 um straight down M7 over an upper bank, where no row
# can take a cell, so every repair stage leaves these nets alone. A buffer
# on one can only stand in the spine, away from the net's straight run:
# in a trial of run r21 without the hold, timing-driven placement buffered
# the output wb_data[368], the placer put the buffer at x = 13.9 um, 865 um
# from its pin, and repair then strung 20 buffers along the spine (setup
# -2.8 ns). Their drivers and loads stand right below their pins instead,
# and the global route keeps them on M7 over the north margin.
proc slice_north_nets {} {
  set nets {}
  foreach port [get_ports {req_* wdat_* rdat_* miss_* fill_* wb_*}] {
    lappend nets [get_nets [get_name $port]]
  }
  return $nets
}

# Setup misses by class
# Each failing endpoint is counted under its start and end register
# groups, with indices and the synthesis suffix taken off, so that a
# report names the few paths that a fix must reach.
proc slice_class_name {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[regexp {^(u_bank_)[0-9]+/(.*)$} $name match prefix pin_name]} {
    regsub -all {\[[0-9]+\]} $pin_name "" pin_name
    return "${prefix}N/$pin_name"
  }
  set slash [string last "/" $name]
  if {$slash < 0} {
    regsub -all {\[[0-9]+\]} $name "" name
    return "port $name"
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  regsub {\$_.*$} $inst "" inst
  regsub -all {\[[0-9]+\]} $inst "" inst
  if {[regexp {^_[0-9]+_$} $inst]} {
    set inst "(cell)"
  }
  return $inst
}

proc slice_class_report {file {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set ends [find_timing_paths -path_delay max {*}$options -group_path_count 50000 \
              -endpoint_path_count 1 -slack_max 0.0]
  set classes [dict create]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set key "[slice_class_name [get_property $path_end startpoint]] to [slice_class_name [get_property $path_end endpoint]]"
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] count worst
      dict set classes $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    } else {
      dict set classes $key [list 1 $slack]
    }
  }
  set rows {}
  dict for {key value} $classes {
    lappend rows [list $key {*}$value]
  }
  set stream [open $file w]
  puts $stream "[llength $ends] failing setup endpoints in [dict size $classes] classes"
  puts $stream [format "%9s %10s  %s" endpoints "worst (ps)" class]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst
    puts $stream [format "%9d %10.1f  %s" $count $worst $key]
  }
  close $stream
}

# Routing layers and capacity shares of the global route
proc slice_route_layers {} {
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
}
