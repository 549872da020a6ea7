# ----------------------------------------------------------------------
# leaf_distance.tcl           Mesh port tree leaf buffers and their sinks
# ----------------------------------------------------------------------
# Diagnostic outside the flow: for each leaf net of the mesh port
# registers' tree in a slice database (DB), the driver's place and the
# box of its sinks, in um.
read_db $::env(DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  set n [$net getName]
  if {![string match "clknet_*_leaf_clock_top_ports_regs" $n]} continue
  set xs {}; set ys {}; set d ""
  foreach it [$net getITerms] {
    set inst [$it getInst]
    lassign [$inst getLocation] x y
    if {[$it isOutputSignal]} { set d [list [expr $x/1000.0] [expr $y/1000.0] [$inst getPlacementStatus]] } else { lappend xs [expr $x/1000.0]; lappend ys [expr $y/1000.0] }
  }
  puts [format "%-45s n=%2d drv=%s sinks x %.1f-%.1f y %.1f-%.1f" $n [llength $xs] $d [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
