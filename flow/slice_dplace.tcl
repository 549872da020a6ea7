# ----------------------------------------------------------------------
# slice_dplace.tcl            Detailed placement and placed timing
# ----------------------------------------------------------------------

source $::env(SLICE_FLOW)/slice_common.tcl

slice_read_db
set_dont_use $::env(SLICE_DONT_USE)
set reports $::env(SLICE_REPORTS)
file mkdir $reports

# Channel cells
# The guides held the mesh port cells in place through global placement.
# They are released ahead of legalization, so that later repair can move
# them too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock]
      && ![string match "TAPCELL*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Legal placement
detailed_placement

# Scan loads
# The stitch hung a scan input on every register output, so slew and
# setup are repaired once more before the final legalization.
set north_nets [slice_north_nets]
set_dont_touch $north_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_touch $north_nets
detailed_placement
optimize_mirroring
check_placement -verbose

# Cells and area, taps and banks aside
set cells 0
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match "TAPCELL*" [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set stream [open $reports/placed_area.txt w]
puts $stream [format "placed cells %d, cell area %.1f um2" $cells \
  [expr {$cell_area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]]
close $stream

# Mesh port nets
# Each must join its pin to a cell in the spine's north rows right below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_top [$block getDieArea]
set spine_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_bank" || [[$inst getBBox] yMin] < [$spine_top yMax] / 2} {
    continue
  }
  [$inst getBBox] yMin
}]]
set stream [open $reports/placed_north_nets.txt w]
set off 0
set worst_dx 0
set worst_depth 0
set count 0
foreach port [get_ports {req_* wdat_* rdat_* miss_* fill_* wb_*}] {
  set bterm [$block findBTerm [get_name $port]]
  set pin [[$bterm getBBox] xCenter]
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin) / double($dbu)}]
    set depth [expr {($spine_top - [$box yMax]) / double($dbu)}]
    set worst_dx [expr {max($worst_dx, $dx)}]
    set worst_depth [expr {max($worst_depth, $depth)}]
    if {$dx > 2.0 || $depth > 8.0} {
      incr off
      puts $stream [format "%-20s %-28s %6.1f um from its pin, %6.1f um below the spine top" \
        [$bterm getName] [[$iterm getInst] getName] $dx $depth]
    }
    incr count
  }
}
puts $stream [format "%d cells on %d mesh port nets, %d more than 2 um aside or 8 um down; worst %.1f um aside, %.1f um down" \
  $count [llength [get_ports {req_* wdat_* rdat_* miss_* fill_* wb_*}]] $off $worst_dx $worst_depth]
close $stream

# Slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $reports/placed_wns.txt
report_tns >> $reports/placed_wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full > $reports/placed_setup.txt

# Spine paths to and from the far banks
# Banks 0, 3, 4 and 7 stand at the ends of the spine.
set far $reports/placed_far_banks.txt
file delete $far
foreach cell [get_cells -filter "ref_name == llc_bank" *] {
  regexp {(\d+)\D*$} [get_full_name $cell] match index
  if {$index ni {0 3 4 7}} {
    continue
  }
  report_checks -path_delay max -to $cell -format full -fields {cap fanout} >> $far
  report_checks -path_delay max -from $cell -format full -fields {cap fanout} >> $far
}

slice_class_report $reports/placed_classes.txt

write_db $::env(SLICE_OUT_DB)
