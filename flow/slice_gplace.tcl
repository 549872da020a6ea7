# ----------------------------------------------------------------------
# slice_gplace.tcl            Global placement and design repair
# ----------------------------------------------------------------------

source $::env(SLICE_FLOW)/slice_common.tcl

slice_read_db
set_dont_use $::env(SLICE_DONT_USE)

# Mesh port nets
set north_nets [slice_north_nets]
set_dont_touch $north_nets

# Scan enable
# The resizer stops on a net of 12,700 loads (RSZ-2008), so placement
# leaves the enable alone and its loads are split by place after it.
# Each 24 um column of each spine half gets a buffer of its own, and
# repair goes on from that tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [[[$block findInst u_bank_0] findITerm scan_en] getNet]
set_dont_touch [get_nets [$enable_net getName]]

# Channel mouths
# The mesh wires that come down a channel between two upper banks meet
# the spine's top rows at the channel's mouth, beside the banks' own pins.
# In run r26 (eighth build) the top's logic gathered around the spine
# centre, which is the mouth between banks 5 and 6, and a route of three
# congestion passes left 520 overflowing gcells there. A soft blockage over
# each chosen upper mouth (SLICE_MOUTH_KEEPOUT: half width and depth in um, then the
# mouths by index from the west, all if none is given; empty for no
# blockage) keeps global placement out of it. Later stages may put buffers
# there, and the blockage goes once the cells are placed.
set mouths {}
if {[llength $::env(SLICE_MOUTH_KEEPOUT)]} {
  set chosen [lassign $::env(SLICE_MOUTH_KEEPOUT) half_width depth]
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $die_middle} {
      lappend upper [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
  }
  set upper [lsort -integer -index 0 $upper]
  set index -1
  foreach west [lrange $upper 0 end-1] east [lrange $upper 1 end] {
    incr index
    if {[llength $chosen] && $index ni $chosen} continue
    set middle [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    set top [expr {min([lindex $west 2], [lindex $east 2])}]
    set box [list [expr {$middle - round($half_width * $dbu)}] [expr {$top - round($depth * $dbu)}] \
               [expr {$middle + round($half_width * $dbu)}] $top]
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    lappend mouths $blockage
    puts [format "channel mouth: soft blockage %.1f %.1f %.1f %.1f um" {*}[lmap value $box {expr {$value / double($dbu)}}]]
  }
}

# Placement
set routability [expr {$::env(SLICE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -density $::env(SLICE_DENSITY) -timing_driven {*}$routability -pad_left 1 -pad_right 1
foreach blockage $mouths {
  odb::dbBlockage_destroy $blockage
}

# Scan enable loads by place
unset_dont_touch [get_nets [$enable_net getName]]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set groups {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {[$box xMin] / (24 * $dbu)}]
  set half [expr {[$box yMin] > $middle}]
  dict lappend groups "$column $half" $iterm
}
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
dict for {key iterms} $groups {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set buffer [odb::dbInst_create $block $enable_master scan_enable_$index]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $enable_net
  set net [odb::dbNet_create $block scan_enable_net_$index]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}
puts "scan enable split over $index buffers"

# High fan-out drivers
# The placer weighs a net by the inverse of its pin count, so a register
# with many loads follows its one input. In run r13 the top's synchronous
# reset register (u_reset_ctrl.top_rst_n, 175 loads) stood at x = 44 um
# beside its synchronizer while its loads spread over 140 to 921 um, and
# the buffer chain from it took 1,344 ps across the spine at global route
# (setup -468.7 ps). A gate behind such a register is drawn the same way:
# in run r26 (seventh build) the inverter after top_rst_n stood at x = 427
# um, so the reset went out along one tree to the inverter and back along
# the next (-139.8 ps at placement). Timing-driven placement has already
# buffered such a net, so its loads are found through those buffers. Each
# register or gate with at least SLICE_FANOUT_MOVE loads so found loses the
# placer's buffers and moves to the middle of its loads' bounding box,
# which halves its longest path; the trees below buffer it again from
# there, and detailed placement legalizes it.
set fanout_limit $::env(SLICE_FANOUT_MOVE)
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# Loads of a net through buffers: {buffers loads}
proc loads_through_buffers {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach load [$n getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        # A port's buffer, which the floorplan put there, counts as a load.
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"
            && ![llength [[output_net $inst] getBTerms]]} {
          lappend buffers $inst
          lappend next [output_net $inst]
        } else {
          lappend loads $load
        }
      }
    }
    set nets $next
  }
  return [list $buffers $loads]
}
# Names go to the timer with the netlist's escapes taken out and the
# brackets escaped for the pattern.
proc sta_cells {insts} {
  return [lmap inst $insts {get_cells [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]}]
}

# Placer buffers
# The buffers that timing-driven placement put in go, so that every net
# below is buffered from its placed loads. The floorplan's port buffers
# stay: in run r30 a remove_buffers given no list took them out on every
# port whose net was not held, and 52 ports met logic unbuffered. The scan
# enable's column buffers stay too.
set placer_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match scan_enable_* [$inst getName]]} continue
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend placer_buffers $inst
  }
}
puts "placer buffers: [llength $placer_buffers] removed"
if {[llength $placer_buffers]} {
  remove_buffers {*}[sta_cells $placer_buffers]
}

set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(BUF|ICG|TAPCELL|TIE)} $master]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
  set net [output_net $inst]
  if {$net eq "NULL" || $net eq $enable_net || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  lassign [loads_through_buffers $net] buffers loads
  if {[llength $loads] < $fanout_limit} continue
  set xs {}
  set ys {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $buffers]} {
    remove_buffers {*}[sta_cells $buffers]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set from [$inst getLocation]
  $inst setLocation $x $y
  puts [format "fan-out move: %s (%d loads, %d buffers removed) from %.1f %.1f to %.1f %.1f um" \
    [$inst getName] [llength $loads] [llength $buffers] [expr {[lindex $from 0] / double($dbu)}] \
    [expr {[lindex $from 1] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr moved
}
puts "fan-out move: $moved drivers with $fanout_limit loads or more"

# Registers between the spine and the banks
# A register that feeds only the banks of one half is drawn by the placer
# toward its one input, which it shares with its twin of the other half.
# In run r24 (fifth build) u_down_data_east stood at x = 408 um with the
# shared mux, 580 um from bank 4, and its wires to the east banks missed
# setup by 120.3 ps at global route. Each module named by
# SLICE_BALANCE_MODULES as NAME:FRACTION therefore has its registers lose
# their output buffers and move along the line from their input's driver
# (0) to the centre of their loads' pins (1). The central down-data
# register stands at its mux (0), since its output has a whole cycle of
# wire to the half registers, and those stand among their banks' pins (1),
# since the banks keep most of the next cycle.
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      while {1} {
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
          return $driver
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return NULL
}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set balanced 0
set behind_inverter 0
foreach entry $::env(SLICE_BALANCE_MODULES) {
  lassign [split $entry :] prefix fraction
  if {$fraction eq ""} {
    set fraction 0.5
  }
  foreach inst [$block getInsts] {
    if {![string match "${prefix}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set net [output_net $inst]
    set driver [input_driver $inst]
    if {$net eq "NULL" || $driver eq "NULL"} continue
    # The scan flops have only QN, so synthesis puts an inverter after a
    # register whose loads take its Q. Taken as the register's one load,
    # that inverter held the register where it stood: in run r28 the east
    # down-data register stood at x = 424 um (median), west of every east
    # bank, and missed setup by 346.1 ps on 843 bank pins after placement.
    # The loads are therefore found behind such an inverter, and it moves
    # with its register.
    set partner NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 1} {
      set sink_inst [[lindex $sinks 0] getInst]
      if {[regexp {^INV} [[$sink_inst getMaster] getName]] && [output_net $sink_inst] ne "NULL"} {
        set partner $sink_inst
        set net [output_net $sink_inst]
      }
    }
    lassign [loads_through_buffers $net] buffers loads
    if {![llength $loads]} continue
    set x 0
    set y 0
    foreach load $loads {
      lassign [pin_point $load] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {$x / double([llength $loads])}]
    set y [expr {$y / double([llength $loads])}]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {round($driver_x + $fraction * ($x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($y - $driver_y))}]
    if {[llength $buffers]} {
      remove_buffers {*}[sta_cells $buffers]
    }
    $inst setLocation $x $y
    if {$partner ne "NULL"} {
      $partner setLocation $x $y
      incr behind_inverter
    }
    incr balanced
  }
}
puts "balance move: $balanced registers, $behind_inverter of them with the inverter after them"

# Fan-out trees
# Repair buffers a net from its loads upward, so on a net with hundreds of
# loads along the spine it strings its buffers in series. In run r24 (fifth
# build) the fill entry select u_issue.context_stage[3][5] (2,305 loads)
# reached the west down-data register through 27 buffers in a row, 880 ps
# at global route. A net with SLICE_FANOUT_TREE loads or more, found
# through buffers, therefore first gets a tree by place: its loads are
# halved along the longer side of their box until each group holds at most
# SLICE_FANOUT_GROUP, each group gets a buffer at its centre, and so on up
# to the driver. Clock gates, ports and buffers are left to later stages.
# The database keeps the netlist's escapes in instance names, and the
# timer's names have none, so they are taken out and the brackets escaped
# for the pattern.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  if {[llength $pin] != 1} {
    error "fan-out tree: no single pin $name"
  }
  return $pin
}
proc centre {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [pin_point $iterm]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms { list [lindex [centre $iterm] $axis] $iterm }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size] \
                 [split_by_place [lrange $sorted $half end] $size]]
}
set group_size $::env(SLICE_FANOUT_GROUP)
set tree_master $::env(SLICE_FANOUT_BUFFER)
set fanout_nets {}
if {$group_size > 0} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(BUF|ICG|TAPCELL|TIE)} $master]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || $net eq $enable_net || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    lassign [loads_through_buffers $net] buffers loads
    if {[llength $loads] < $::env(SLICE_FANOUT_TREE)} continue
    lappend fanout_nets [list [$inst getName] $buffers $loads]
  }
  # The scan enable, split by column above, gets its tree the same way:
  # left to repair, the port's net to the column buffers of run r30 became
  # one chain of 146 buffers along the spine (shift setup -2,647 ps at SS).
  set enable_loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend enable_loads $iterm
    }
  }
  lappend fanout_nets [list [$enable_net getName] {} $enable_loads]
}
set tree_count 0
foreach entry $fanout_nets {
  lassign $entry name buffers loads
  if {[llength $buffers]} {
    remove_buffers {*}[sta_cells $buffers]
  }
  set levels 0
  set first $tree_count
  while {[llength $loads] > $group_size} {
    set next {}
    foreach group [split_by_place $loads $group_size] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [centre $iterm] cx cy
        incr x $cx
        incr y $cy
      }
      set x [expr {$x / double([llength $group]) / $dbu}]
      set y [expr {$y / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell $tree_master -load_pins [lmap iterm $group { sta_pin $iterm }] \
        -location [list $x $y] -buffer_name fanout_tree_$tree_count -net_name fanout_tree_net_$tree_count
      set net [[lindex $group 0] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [[$iterm getInst] findITerm A]
        }
      }
      incr tree_count
    }
    set loads $next
    incr levels
  }
  puts [format "fan-out tree: %s, %d levels, %d buffers" $name $levels [expr {$tree_count - $first}]]
}
puts "fan-out tree: [llength $fanout_nets] nets, $tree_count buffers"

# Long spine nets
estimate_parasitics -placement
repair_design

# Setup repair
# Ideal clocks at this stage, so that the far-bank spine paths are judged
# before the tree exists.
repair_timing -setup -skip_pin_swap
unset_dont_touch $north_nets
report_design_area

write_db $::env(SLICE_OUT_DB)
