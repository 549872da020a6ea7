# ----------------------------------------------------------------------
# clock_slew.tcl              Register clock pin slew at one corner
# ----------------------------------------------------------------------
# Diagnostic outside the flow: reads a slice database with the views of
# one corner (CORNER = TT, SS or FF, the bank's view from BANK_VIEWS),
# times it on placement estimates, router estimates or a SPEF (PAR =
# placement, global_routing or a file) with propagated clocks, and lists
# the register clock pins over LIMIT ps with the nets that drive them.
# Env: DB, SDC, CORNER, PAR, LIMIT, BANK_VIEWS, PLATFORM_DIR.
set ::clock_tree_built 1
set ::slice_scan_free 1
set_thread_count 4
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set c $::env(CORNER)
foreach vt {LVT RVT SLVT} {
  foreach f [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${c}_nldm_*] { read_liberty $f }
}
set bl [dict get {TT typical SS slow FF fast} $c]
read_liberty $::env(BANK_VIEWS)/llc_bank_${bl}.lib
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
set_wire_rc -clock -layer M5
if {$::env(PAR) eq "placement"} { estimate_parasitics -placement } elseif {$::env(PAR) eq "global_routing"} { estimate_parasitics -global_routing } else { read_spef $::env(PAR) }
set_propagated_clock [all_clocks]
set limit $::env(LIMIT)
set bad {}
set nets [dict create]
foreach pin [all_registers -clock_pins] {
  set s [get_property $pin slew_max]
  if {$s eq ""} continue
  if {$s > $limit} {
    lappend bad [list $s [get_full_name $pin]]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr nets $net
  }
}
puts "clock pins over $limit ps at $c: [llength $bad]"
foreach item [lrange [lsort -real -decreasing -index 0 $bad] 0 9] { puts "  $item" }
dict for {n k} $nets { 
  set drv [get_pins -of_objects [get_nets $n] -filter "direction==output"]
  if {![llength $drv]} { puts "net $n: $k pins, driven by a port"; continue }
  set cell [get_cells -of_objects $drv]
  puts "net $n: $k pins, driver [get_full_name $drv] [get_property $cell ref_name] fanout [llength [get_pins -of_objects [get_nets $n] -filter direction==input]]" 
}
