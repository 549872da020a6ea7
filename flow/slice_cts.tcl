# ----------------------------------------------------------------------
# slice_cts.tcl               Clock trunk, top trees and timing repair
# ----------------------------------------------------------------------

source $::env(SLICE_FLOW)/slice_corners.tcl

slice_read_db_corners
set_dont_use $::env(SLICE_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(SLICE_REPORTS)
file mkdir $reports
set cells_before [llength [$block getInsts]]

# ======================================================================
# Trunk
# ======================================================================

# Double spacing on every trunk wire, at the minimum width. A wider wire
# met its vias with notches on M4 to M7, which break the layers' no-bend
# and odd-width rules, and the router left 117 of them (run r15).
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]

set clock_net [[$block findBTerm clk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [$pin_box yMin]

# Sinks off the port net
set bank_pins {}
set top_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] == "llc_bank"} {
    lappend bank_pins $iterm
  } else {
    lappend top_pins $iterm
  }
  $iterm disconnect
}
if {[llength $bank_pins] != 8} {
  error "expected eight bank clk pins, found [llength $bank_pins]"
}
$clock_net setNonDefaultRule $trunk_rule

set lower {}
set upper {}
foreach iterm $bank_pins {
  set xy [$iterm getAvgXY]
  dict set location $iterm [lrange $xy 1 2]
  if {[lindex $xy 2] < $root_y / 2} {
    lappend lower $iterm
  } else {
    lappend upper $iterm
  }
}
set spine_y [expr {([lindex [dict get $location [lindex $lower 0]] 1] \
                  + [lindex [dict get $location [lindex $upper 0]] 1]) / 2}]

set buffer_master [[ord::get_db] findMaster $::env(SLICE_TRUNK_BUFFER)]
set repeater_pitch $::env(SLICE_TRUNK_PITCH)
set count 0
proc repeater {x y input} {
  global block buffer_master count trunk_rule
  set name "clock_trunk_$count"
  incr count
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  $output setNonDefaultRule $trunk_rule
  [$inst findITerm Y] connect $output
  return $output
}

# Straight run from (x0, y0) to (x1, y1), a repeater at each pitch and one
# at the end, so that every branch drives its own wire
proc run {net x0 y0 x1 y1} {
  global dbu repeater_pitch
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(double($length) / ($repeater_pitch * $dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set net [repeater [expr {$x0 + ($x1 - $x0) * $fraction}] \
                      [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

# Central channel, north pin to spine centre
set channel_top [expr {$root_y - 8 * $dbu}]
set first [repeater $root_x $channel_top $clock_net]
set centre [run $first $root_x $channel_top $root_x $spine_y]

# Halves and bank columns
set columns {}
foreach iterm $lower {
  lappend columns [lindex [dict get $location $iterm] 0]
}
set columns [lsort -integer $columns]
foreach {near far} {1 0 2 3} {
  set column_near [lindex $columns $near]
  set column_far [lindex $columns $far]
  set fork_x [expr {($column_near + $column_far) / 2}]
  set fork [run $centre $root_x $spine_y $fork_x $spine_y]
  dict set forks $fork_x $fork
  foreach column [list $column_near $column_far] {
    set tap [run $fork $fork_x $spine_y $column $spine_y]
    dict set column_taps $column $tap
    foreach iterm $bank_pins {
      if {abs([lindex [dict get $location $iterm] 0] - $column) < 5 * $dbu} {
        $iterm connect $tap
      }
    }
  }
}

# ======================================================================
# Clock gates
# ======================================================================

# Synthesis gives each enable of the top one gate for 512 to 577
# registers, spread over up to 470 um of the spine, and the subtree behind
# such a gate was both slow and skewed. As in the bank, each gate is split
# into gates of at most 18 registers within 30 um, cut by halves of their
# bounding box, each at the centre of its registers and driving them
# directly. The first group keeps the original instance.
set leaf_gate_size   18
set leaf_gate_span   30.0
set leaf_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc split_sinks {iterms size span} {
  set points [lmap iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ([llength $iterms] <= $size && $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_sinks [lrange $sorted $half end] $size $span]]
}

# Mesh port registers
# Registers joined to a mesh port through buffers and inverters alone. The
# scan stitch finds the same set, so that no shift path leaves its section.
proc port_registers {} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(req|wdat|rdat|miss|fill|wb)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$inward != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] || [string match "DFF*" $master]} {
          dict set found [$inst getName] 1
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && ($inward ? [$pin isOutputSignal] : [$pin isInputSignal])} {
              lappend frontier [$pin getNet]
            }
          }
        }
      }
    }
  }
  return $found
}
set ports [port_registers]
puts "mesh port registers: [dict size $ports]"

proc is_port_sink {iterm} {
  global ports
  return [dict exists $ports [[$iterm getInst] getName]]
}

# Each gate's registers are split into port and other registers first, so
# that every leaf gate serves one section.
set sinks {}
set leaf_gates {}
foreach iterm $top_pins {
  set gate [$iterm getInst]
  if {![string match "ICG*" [[$gate getMaster] getName]]} {
    lappend sinks $iterm
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set port_loads {}
  set other_loads {}
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[is_port_sink $load]} {
      lappend port_loads $load
    } else {
      lappend other_loads $load
    }
  }
  set groups {}
  foreach registers [list $port_loads $other_loads] {
    if {[llength $registers]} {
      set groups [concat $groups [split_sinks $registers $leaf_gate_size [expr {$leaf_gate_span * $dbu}]]]
    }
  }
  $gate swapMaster $leaf_gate_master
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $leaf_gate_master [$gate getName]_$index]
    set net [odb::dbNet_create $block [$gated_net getName]_$index]
    if {$clone == "NULL" || $net == "NULL"} {
      error "name of leaf gate [$gate getName]_$index or its net taken"
    }
    $net setSigType CLOCK
    foreach pin {ENA SE} {
      set pin_net [[$gate findITerm $pin] getNet]
      if {$pin_net != "NULL"} {
        [$clone findITerm $pin] connect $pin_net
      }
    }
    [$clone findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
  }

  foreach group $groups {
    set driver [driver_of [[lindex $group 0] getNet]]
    set xs [lmap load $group {lindex [[$load getInst] getLocation] 0}]
    set ys [lmap load $group {lindex [[$load getInst] getLocation] 1}]
    set count [llength $group]
    [$driver getInst] setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
    [$driver getInst] setPlacementStatus PLACED
    lappend leaf_gates [$driver getInst]
    lappend sinks [[$driver getInst] findITerm CLK]
  }
}
global_connect
puts "top clock gates: [llength $leaf_gates] after the split"

# Scan enable of the leaf gates
# Placement split the scan enable by 24 um column, each column's loads on
# a buffer of its own, and a leaf gate above took its original's column
# net wherever its registers stand. In run r31 such column nets reached
# leaf gates along up to 470 um of the spine, and after the slew round of
# global route 184 enable pins of the write buffer's and fill buffer's
# gates and of the west down-data register stood at up to 780 ps of slew.
# Every net of the enable's buffer tree carries the enable itself, so each
# leaf gate whose enable pin hangs on that tree moves to the tree net that
# drives scan flops from the buffer nearest to it.
proc scan_enable_tree {} {
  global block
  set port_net [[$block findBTerm scan_en] getNet]
  set tree [dict create [$port_net getId] $port_net]
  set frontier [list $port_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"
              && ![dict exists $tree [[$out getNet] getId]]} {
            dict set tree [[$out getNet] getId] [$out getNet]
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $tree
}
set enable_tree [scan_enable_tree]
set flop_nets {}
dict for {id net} $enable_tree {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"
        && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      lappend flop_nets [list $net {*}[[$driver getInst] getLocation]]
      break
    }
  }
}
if {![llength $flop_nets]} {
  error "scan enable: no buffer of its tree drives a scan flop"
}
set rehomed 0
foreach gate $leaf_gates {
  set pin [$gate findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL" || ![dict exists $enable_tree [$net getId]]} continue
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach entry $flop_nets {
    lassign $entry candidate x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    $pin disconnect
    $pin connect $best
    incr rehomed
  }
}
puts "scan enable: [llength $flop_nets] tree nets drive scan flops, $rehomed leaf gates moved to the nearest"

# ======================================================================
# Top sinks
# ======================================================================

# The top's registers and leaf gates hang on the trunk where it branches
# to the bank columns, the same repeater output that drives the column's
# two bank pins, so that the top's sections and the banks share every
# trunk stage and track them across corners. Each sink joins the column
# nearest to it in x, and each column's sinks get a root buffer of their
# own. The mesh port registers form one section of their own from the
# spine centre, so that a single tree balances all of them against the
# port skew limit. In run r18 the sinks were tapped at the spine centre,
# the runs to the forks and the forks, and the west fork's section
# reached 533.7 to 630.2 ps against 512.1 to 552.4 ps for the others.
set part_roots {}
set part_nets {}
set part_x {}
set index 0
foreach column [lsort -integer [dict keys $column_taps]] {
  lappend part_x $column
  set source [dict get $column_taps $column]
  set net [odb::dbNet_create $block clock_top_$index]
  set buffer [odb::dbInst_create $block $buffer_master clock_top_${index}_root]
  $buffer setLocation $column [expr {int($spine_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lappend part_roots $buffer
  lappend part_nets $net
  incr index
}
set port_net [odb::dbNet_create $block clock_top_ports]
set port_root [odb::dbInst_create $block $buffer_master clock_top_ports_root]
$port_root setLocation $root_x [expr {int($spine_y)}]
$port_root setPlacementStatus PLACED
[$port_root findITerm A] connect $centre
[$port_root findITerm Y] connect $port_net
lappend part_roots $port_root

proc sink_is_port {iterm} {
  set inst [$iterm getInst]
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    return [is_port_sink $iterm]
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      return [is_port_sink $load]
    }
  }
  return 0
}

set counts [lrepeat [llength $part_x] 0]
set port_count 0
foreach iterm $sinks {
  if {[sink_is_port $iterm]} {
    $iterm connect $port_net
    incr port_count
    continue
  }
  set x [lindex [[$iterm getInst] getLocation] 0]
  set best 0
  for {set i 1} {$i < [llength $part_x]} {incr i} {
    if {abs($x - [lindex $part_x $i]) < abs($x - [lindex $part_x $best])} {
      set best $i
    }
  }
  $iterm connect [lindex $part_nets $best]
  lset counts $best [expr {[lindex $counts $best] + 1}]
}
set sink_nets [dict create]
foreach iterm $sinks {
  dict set sink_nets [[$iterm getInst] getName] [[$iterm getNet] getName]
}
lappend part_nets $port_net
puts "top clock sinks: [llength $sinks], of them [llength $leaf_gates] clock gates"
foreach x $part_x count $counts root [lrange $part_roots 0 end-1] {
  puts [format "  %-20s x %8.1f um, %5d sinks" [$root getName] [expr {$x / double($dbu)}] $count]
}
puts [format "  %-20s x %8.1f um, %5d sinks" [$port_root getName] [expr {$root_x / double($dbu)}] $port_count]

# Net names go over as one plain string, since some hold escaped brackets.
set cts_nets {}
foreach net [concat $part_nets [list [[$block findBTerm hclk] getNet]]] {
  lappend cts_nets [$net getName]
}

# The top's registers spread over the whole spine, and the stock spacing
# of 46 um between tree buffers gave thirteen levels (about 400 ps) on
# the free branch. Buffers every 120 um on M5 keep the slew in bounds.
# The builder puts the leaf gates on a tree of their own, clustered like
# the registers. It finds no layout for its dummy loads with two corners
# loaded (CTS-0118), so it goes without. The tree buffers are SLVT like
# the trunk's: in LVT the latest top register stood at 680.9 ps against
# the latest bank sink at 589.3 ps, in SLVT at 652.4 ps, and the tree
# stage's setup went from -187.2 to -148.6 ps (run r25, sixth build).
clock_tree_synthesis \
  -clk_nets [join $cts_nets " "] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -distance_between_buffers 120 \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# The builder left the clock pin of a few leaf gates unconnected (two in
# run r21, with their registers unclocked), so each goes back on the
# section net that it was given, and the branch balance below pads it.
set rejoined 0
foreach gate $leaf_gates {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    $clock_pin connect [$block findNet [dict get $sink_nets [$gate getName]]]
    incr rejoined
  }
}
puts "leaf gates joined again after the builder: $rejoined"

# Leaf buffers at their sinks
# The builder leaves the last level of a section's tree where its
# branches end, not among the sinks. On the mesh port registers of run
# r32 (tree stage, placement estimates) sixteen BUFx16f leaf buffers stood
# 60 to 90 um from their 5 to 18 registers, one with its registers over
# 170 um, and 131 register clock pins saw up to 103 ps of slew at TT
# against the 60 ps limit (run r30's sign-off: 90.1 ps on 109 pins, the
# same registers). Each builder buffer that drives only sinks therefore
# moves to the middle of them, and where they spread beyond the
# builder's own cluster size (SLICE_LEAF_SPAN, width plus height) they are
# split as the leaf gates are, each further group on a copy of the buffer
# driven from the same branch.
set leaf_span [expr {$::env(SLICE_LEAF_SPAN) * $dbu}]
set leaf_moved 0
set leaf_copies 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match "clkbuf_*" [[$driver getInst] getName]]} continue
  set buffer [$driver getInst]
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lappend loads $iterm
  }
  if {!$leaf || ![llength $loads]} continue
  set groups [split_sinks $loads 1000 $leaf_span]
  set input_net [[$buffer findITerm A] getNet]
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex [[$load getInst] getLocation] 0}]
    set ys [lmap load $group {lindex [[$load getInst] getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      lassign [$buffer getLocation] old_x old_y
      if {abs($old_x - $x) + abs($old_y - $y) > 10 * $dbu} {
        $buffer setLocation $x $y
        incr leaf_moved
      }
    } else {
      set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_leaf_$index]
      set copy_net [odb::dbNet_create $block [$net getName]_leaf_$index]
      if {$copy eq "NULL" || $copy_net eq "NULL"} {
        error "leaf buffer copy [$buffer getName]_leaf_$index or its net taken"
      }
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      foreach load $group {
        $load disconnect
        $load connect $copy_net
      }
      incr leaf_copies
    }
    incr index
  }
}
global_connect
puts "leaf buffers: $leaf_moved moved to their sinks, $leaf_copies copies for spread sinks"

# Long tree wires get repeaters. In run r08 a branch buffer drove 260 ps
# of wire (fast corner) to gates all over the spine. Padding below redoes
# this after each round.
set clock_wire_limit 150
repair_clock_nets -max_wire_length $clock_wire_limit
estimate_parasitics -placement
write_db [file rootname $::env(SLICE_OUT_DB)]_tree.odb

# ======================================================================
# Top latency
# ======================================================================

# The top's registers sit with the bank registers, at the bank pin's
# arrival plus the bank's own insertion delay as its view gives it. A
# view from before the bank's tree has none, so the middle of the bank
# tree's budget (215 to 255 ps) stands in for it.
set standin [slice_bank_clock_standin]
set bank_insertion 0.0
if {!$standin} {
  set stream [open $::env(BANK_LIB)]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    [read $stream] match bank_insertion
  close $stream
}

proc arrival {pin_name scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin_name
  set text [sta::redirect_string_end]
  regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text match early late
  return $late
}

set bank_arrivals {}
foreach iterm $bank_pins {
  lappend bank_arrivals [arrival "[string map {\\ ""} [[$iterm getInst] getName]]/clk" slow]
}
set target [expr {[tcl::mathop::+ {*}$bank_arrivals] / 8.0 + $bank_insertion}]
if {$standin} {
  set target [expr {$target + $::env(SLICE_BANK_INSERTION)}]
}
# The top's sections are padded to the latest bank sink, the mean bank
# pin arrival plus the bank's insertion delay. A padded branch lands up
# to one pad step (25 ps) before it, inside the bank's own 40 ps of skew.
puts [format "bank pins %.1f to %.1f ps, bank insertion %.1f ps, top target %.1f ps" \
  [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals] \
  [expr {$standin ? $::env(SLICE_BANK_INSERTION) : $bank_insertion}] $target]

# Clock input of a tree cell: CLK of a gate, A of a buffer, or else its
# first signal input
proc input_of {inst} {
  set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "tree cell [$inst getName] ([[$inst getMaster] getName]) has no clock input"
}

# Slow-corner arrival at every top register, with the tree cells above it
# up to its part root. Each entry is {latency gated cells}, the part root
# last. The hclk registers and the gates themselves are left out.
proc top_latencies {} {
  global part_roots
  set entries {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst == "NULL" || [[$inst getMaster] isBlock]
        || [string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set net [$clock_iterm getNet]
    set cells {}
    set gated 0
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [driver_of $net]
      if {$driver == ""} {
        break
      }
      set cell [$driver getInst]
      lappend cells $cell
      if {[string match "ICG*" [[$cell getMaster] getName]]} {
        set gated 1
      }
      if {[lsearch -exact $part_roots $cell] >= 0} {
        lappend entries [list [get_property $pin arrival_max_rise] $gated $cells $clock_iterm]
        break
      }
      set net [[input_of $cell] getNet]
      if {$net eq "NULL"} {
        error "tree cell [$cell getName] has no clock net at its input"
      }
    }
  }
  return $entries
}

# Branch balance against the target. Where every register below a tree
# cell (the root, a buffer or a leaf gate) is more than a pad step early,
# and not all below its parent are, the cell gets a chain of pad buffers
# in front of it, a stage for each 25 ps that its latest register lies
# ahead. Padding each leaf gate would cost a pad or more for every one of
# them, where a single pad at the branch above serves them all. Run r11
# padded to the latest register instead (724 ps), which took every branch
# out of the window. A register later than the target is left as it is
# and shows in the latency report.
set pad_master BUFx4_ASAP7_75t_L
set pad_window 25.0
set pad_step   25.0
set pads 0
for {set round 0} {$round < 5} {incr round} {
  set below [dict create]
  set parent [dict create]
  set latest $target
  set latest_seen 0.0
  set entries [top_latencies]
  foreach entry $entries {
    lassign $entry latency gated cells
    set latest_seen [expr {max($latest_seen, $latency)}]
    set upper ""
    foreach cell [lreverse $cells] {
      if {![dict exists $below $cell] || [dict get $below $cell] < $latency} {
        dict set below $cell $latency
      }
      dict set parent $cell $upper
      set upper $cell
    }
  }
  set threshold [expr {$latest - $pad_window}]
  set inserted 0
  dict for {cell value} $below {
    if {$value >= $threshold} {
      continue
    }
    set upper [dict get $parent $cell]
    if {$upper != "" && [dict get $below $upper] < $threshold} {
      continue
    }
    set stages [expr {int(floor(($latest - $value) / $pad_step))}]
    set iterm [input_of $cell]
    set load "[string map {\\ ""} [$cell getName]]/[[$iterm getMTerm] getName]"
    # Each pad stands at its cell. Given no place, the first pad of a
    # chain in run r08 stood away from its root and drove 250 ps of wire
    # (fast corner) with its small output.
    lassign [$cell getLocation] cell_x cell_y
    set location [list [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $pad_master -net [[$iterm getNet] getName] -load_pins [list $load] \
        -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads -location $location
      incr pads
      incr inserted
    }
  }

  # A register that the tree builder hung high on a branch whose other
  # registers are late is padded at its own clock pin. In run r26 (seventh
  # build) seven port registers stood at 473.2 to 514.9 ps, among them
  # u_return.wb_addr, against 555.9 ps for the rest of the top.
  foreach entry $entries {
    lassign $entry latency gated cells clock_iterm
    if {$latency >= $threshold || [dict get $below [lindex $cells 0]] < $threshold} {
      continue
    }
    set stages [expr {int(floor(($latest - $latency) / $pad_step))}]
    set inst [$clock_iterm getInst]
    set load "[string map {\\ ""} [$inst getName]]/[[$clock_iterm getMTerm] getName]"
    lassign [$inst getLocation] cell_x cell_y
    set location [list [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $pad_master -net [[$clock_iterm getNet] getName] -load_pins [list $load] \
        -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads -location $location
      incr pads
      incr inserted
    }
  }
  repair_clock_nets -max_wire_length $clock_wire_limit
  estimate_parasitics -placement
  puts [format "round %d: target %.1f ps, latest register %.1f ps, %d pad buffers" \
    $round $target $latest_seen $inserted]
  if {$inserted == 0} {
    break
  }
}

# ======================================================================
# Repair
# ======================================================================

detailed_placement

# Port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set north_nets [slice_north_nets]
set_dont_touch $north_nets

# Enable trees
# A gate's leaf gates spread along the spine with its registers, and the
# design repair buffered each enable as one chain past every leaf gate
# (run r21: 22 buffers, setup -604.9 ps at the write-data slot gates).
# Each enable with leaf gates in several sections gets a buffer per
# section at the middle of that section's gates, driven straight from the
# enable's source, and the repair below then buffers each branch alone.
set enable_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set enable_count 0
set enable_nets [dict create]
foreach gate $leaf_gates {
  set enable [[$gate findITerm ENA] getNet]
  if {$enable ne "NULL"} {
    dict set enable_nets [$enable getName] $enable
  }
}
dict for {name net} $enable_nets {
  if {[driver_of $net] eq ""} {
    continue
  }
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set x [lindex [[$iterm getInst] getLocation] 0]
    set best 0
    for {set i 1} {$i < [llength $part_x]} {incr i} {
      if {abs($x - [lindex $part_x $i]) < abs($x - [lindex $part_x $best])} {
        set best $i
      }
    }
    dict lappend groups $best $iterm
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {section iterms} $groups {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set buffer [odb::dbInst_create $block $enable_master enable_branch_$enable_count]
    set branch [odb::dbNet_create $block enable_branch_net_$enable_count]
    incr enable_count
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "enable branches: $enable_count buffers on [dict size $enable_nets] enables"

# Each enable and scan enable net now reaches dozens of leaf gates along
# the spine, so those nets are buffered again. Wires over 150 um are
# split: on the routed slice of run r09 long data wires put on M2 and M3
# reached 2.5 ns of slew where placement estimates, which assume the upper
# layers, had seen none.
repair_design -slew_margin 10 -max_wire_length 150

# Against a bank view from before the bank's tree the paths to and from
# the banks are off by the bank's whole insertion delay, so repair waits
# for the routed bank's views.
if {!$standin} {
  repair_timing -setup -skip_pin_swap -repair_tns 50
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  # Timing repair resizes and moves cells and leaves new slew misses
  # (137 nets, up to 841 ps, after the tree of run r09).
  repair_design -slew_margin 10 -max_wire_length 150
} else {
  puts "bank view from before its tree: timing repair left to the routed bank's views"
}
unset_dont_touch $north_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ======================================================================
# Reports
# ======================================================================

# Bank insertion at each corner, from the bank's views. A view from
# before the bank's tree has none: the stand-in is scaled by the trunk's
# own ratio of fast to slow delay and marked as such.
set insertion [dict create slow $bank_insertion fast 0.0]
if {!$standin} {
  set stream [open $::env(BANK_FAST_LIB)]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    [read $stream] match fast_insertion
  close $stream
  dict set insertion fast $fast_insertion
}

set port_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst ne "NULL" && [dict exists $ports [$inst getName]]} {
    lappend port_pins [get_full_name $pin]
  }
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
  return [format "%8.1f to %8.1f ps, mean %6.1f ps, %5.1f ps from the mean" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $spread]
}

set stream [open $reports/cts_latency.txt w]
puts $stream "Placement parasitics, clock arrival from the clk pin."
foreach scene {slow fast} {
  puts $stream ""
  puts $stream "Corner $scene"
  set bank_late {}
  foreach iterm $bank_pins {
    set name "[string map {\\ ""} [[$iterm getInst] getName]]/clk"
    lappend bank_late [arrival $name $scene]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$bank_late] / 8.0}]
  if {$scene eq "slow"} {
    set slow_pin_mean $pin_mean
  }
  set scene_insertion [dict get $insertion $scene]
  set source "bank view"
  if {$standin} {
    set scene_insertion [expr {$::env(SLICE_BANK_INSERTION) * $pin_mean / $slow_pin_mean}]
    set source "stand-in, the bank view is from before its tree"
  }
  puts $stream [format "bank pins %.1f to %.1f ps, insertion %.1f ps (%s)" \
    [tcl::mathfunc::min {*}$bank_late] [tcl::mathfunc::max {*}$bank_late] $scene_insertion $source]
  puts $stream [format "bank sinks %.1f to %.1f ps (insertion less the bank's 40 ps of skew)" \
    [expr {$pin_mean + $scene_insertion - 40.0}] [expr {$pin_mean + $scene_insertion}]]
  if {$scene eq "slow"} {
    puts $stream [format "top target %.1f ps, %d pad buffers" $target $pads]
  }
  set parts [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set root ""
    set gated 0
    for {set depth 0} {$depth < 40 && $root eq ""} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[string match "ICG*" [[$cell getMaster] getName]]} {
        set gated 1
      }
      if {[lsearch -exact $part_roots $cell] >= 0} {
        set root [$cell getName]
      }
      set net [[input_of $cell] getNet]
    }
    if {$root eq ""} {
      continue
    }
    dict lappend parts [format "%-22s %s" $root [expr {$gated ? "gated" : "free"}]] \
      [arrival [get_full_name $pin] $scene]
  }
  set all {}
  foreach label [lsort [dict keys $parts]] {
    set values [dict get $parts $label]
    set all [concat $all $values]
    puts $stream [format "%-28s %6d sinks %s" $label [llength $values] [summary $values]]
  }
  puts $stream [format "top registers %6d %s" [llength $all] [summary $all]]
  set values [lmap pin $port_pins {arrival $pin $scene}]
  puts $stream [format "port registers %5d %s" [llength $values] [summary $values]]
}
puts $stream ""
puts $stream "[llength $leaf_gates] leaf clock gates"
close $stream

# Shift paths
# Hold from register to register at each scan input, the scan enable being
# free in the flow's SDC
set scan_inputs {}
foreach pin [get_pins -of_objects [all_registers -cells]] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_inputs $pin
  }
}
set stream [open $reports/cts_shift_hold.txt w]
foreach scene {fast slow} {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes $scene -from [all_registers -clock_pins] -to $scan_inputs \
    -group_path_count 100000 -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  set slacks [lmap {match slack} [regexp -all -inline -line {^\S+/SI \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] {
    set slack
  }]
  set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
  puts $stream [format "%s: %d shift paths between registers, worst hold %.1f ps, %d below zero" $scene \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks] $failing]
}
puts $stream ""
close $stream
report_checks -path_delay min -scenes fast -from [all_registers -clock_pins] -to $scan_inputs \
  -group_path_count 5 -format full_clock_expanded >> $reports/cts_shift_hold.txt

report_clock_skew > $reports/cts_skew.txt
set stream [open $reports/cts_timing.txt w]
foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  puts $stream [string trim [sta::redirect_string_end]]
}
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $reports/cts_hold.txt
report_design_area
puts "cells: $cells_before before the stage, [llength [$block getInsts]] after"

slice_class_report $reports/cts_classes.txt slow

write_db $::env(SLICE_OUT_DB)
