# ----------------------------------------------------------------------
# slice_pdn.tcl               Slice power grid from M1 to M9
# ----------------------------------------------------------------------

source $::env(SLICE_FLOW)/slice_common.tcl

read_db $::env(SLICE_IN_DB)

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# ----------------------------------------------------------------------
# Spine and channel cells
# ----------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M6 straps cost the spine horizontal tracks that the bank buses need,
# so their pitch is the widest that keeps the dense centre of the spine
# inside the top's share of the drop.
set strap_pitch $::env(SLICE_STRAP_PITCH)
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - 0.12}] -offset 4.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - 0.288}] -offset 6.0

# ----------------------------------------------------------------------
# M7 connections and M8, M9 meshes
# ----------------------------------------------------------------------

# M7 straps in the spine, the channels and the edges come in VDD and VSS
# pairs on the die centre, and one pair stands over the central channel on
# either side of the clk pin, so that the channel rows get both supplies
# without a repair strap. Over the banks the bank grids below take their
# place. The pin placement keeps the mesh pins clear of both.
set m7_width  $::env(SLICE_M7_WIDTH)
set m7_pitch  $::env(SLICE_M7_PITCH)
set m7_pair   $::env(SLICE_M7_PAIR)
set die       [[ord::get_db_block] getDieArea]
set die_centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set core_x    [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set core_y    [ord::dbu_to_microns [[ord::get_db_core] yMin]]
set m7_offset [expr {fmod($die_centre - $m7_pair / 2.0 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pair - $m7_width}] -offset $m7_offset

# M9 columns sit under the bumps. VSS columns stand at half a bump pitch
# from the west edge and VDD columns half a pitch further, so each rail
# has its bumps on a square grid of one bump pitch. M8 carries only
# power, so it is dense and spreads each bump's current.
set bump_pitch $::env(SLICE_BUMP_PITCH)
set m8_pitch $::env(SLICE_M8_PITCH)
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - 1.6}] -offset [expr {$m8_pitch / 2.0 - $core_y}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch \
  -spacing [expr {$bump_pitch / 2.0 - 1.6}] -offset [expr {$bump_pitch / 2.0 - $core_x}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

# Each bank gets M7 straps of its own, laid out from the middle of its M6
# supply pins, so that all eight meet the same pattern in their own frame.
# The sign-off's drop analysis joins a bank's current at that middle. On
# the die's pattern the nearest VDD strap stood 2.7 to 10.1 um from it, in
# four patterns over the eight banks, because the banks stand on a pitch
# of bank width plus channel, not a multiple of the strap pitch. A VDD and
# VSS pair straddles the middle at the closest spacing that the M7 wide
# metal rule allows, and further pairs follow on the M7 pitch to both bank
# edges. Mirrored banks start with VSS, which keeps VDD on the same side
# in the bank's frame. Each grid runs on to the die edge beyond its bank
# row, so that the core grid leaves the north margin to the bank pattern
# and the mesh pins.
set bank_master [[ord::get_db] findMaster llc_bank]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set pin_low  $bank_width
set pin_high 0.0
foreach net {VDD VSS} {
  foreach mpin [[$bank_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set pin_low  [expr {min($pin_low, [ord::dbu_to_microns [$box xMin]])}]
        set pin_high [expr {max($pin_high, [ord::dbu_to_microns [$box xMax]])}]
      }
    }
  }
}
set pin_middle [expr {($pin_low + $pin_high) / 2.0}]
set bank_pair  $::env(SLICE_BANK_M7_PAIR)
puts [format "bank M6 pins %.3f to %.3f um, middle %.3f um" $pin_low $pin_high $pin_middle]

set bottom_edge [ord::dbu_to_microns [$die yMin]]
set top_edge    [ord::dbu_to_microns [$die yMax]]
set lower_gap {}
set upper_gap {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    lappend lower_gap [expr {[ord::dbu_to_microns [$box yMin]] - $bottom_edge}]
  } else {
    lappend upper_gap [expr {$top_edge - [ord::dbu_to_microns [$box yMax]]}]
  }
}
set lower_gap [tcl::mathfunc::max {*}$lower_gap]
set upper_gap [tcl::mathfunc::max {*}$upper_gap]

# pdngen widens a bank's obstructions by the halo in the bank's own frame,
# and its grid area by the halo in the die's frame. A top halo on the upper
# banks, mirrored about x, therefore also cut the core grid's M5 straps
# 6.4 um short of their bottom edge: in run r30 the spine's top nine rows
# under them took their supply along the M1 and M2 rails from the
# channels alone, 432 mV of static drop (61.8%) at the clock gates of the
# read data register. The upper banks have no halo, and the core grid's
# M7 stubs that this leaves in the north margin over them are taken out
# below.
foreach {orient mirrored halo} [list \
    R0   0 [list 0 $lower_gap 0 0] \
    MY   1 [list 0 $lower_gap 0 0] \
    MX   0 [list 0 0 0 0] \
    R180 1 [list 0 0 0 0]] {
  set middle [expr {$mirrored ? $bank_width - $pin_middle : $pin_middle}]
  set offset [expr {fmod($middle - $bank_pair / 2.0, $m7_pitch)}]
  define_pdn_grid -name bank_$orient -macro -cells llc_bank -orient $orient \
    -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid bank_$orient -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$bank_pair - $m7_width}] -offset $offset -extend_to_boundary \
    -starts_with [expr {$mirrored ? "GROUND" : "POWER"}]
  add_pdn_connect -grid bank_$orient -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid bank_$orient -layers {M7 M8}
}

pdngen

# Core grid stubs in the north margin: M7 pieces that lie wholly between
# an upper bank's top edge and the die's north edge, and their vias. The
# banks' own M7 straps cross that edge and stay.
set block [ord::get_db_block]
set margins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master && [$inst getOrient] in {MX R180}} {
    set box [$inst getBBox]
    lappend margins [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
}
set stubs {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach margin $margins {
        lassign $margin x0 y0 x1 y1
        if {[$wire yMin] >= $y0 && [$wire xMin] >= $x0 && [$wire xMax] <= $x1} {
          lappend stubs $wire
          break
        }
      }
    }
  }
}
set stub_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      foreach stub $stubs {
        if {$x >= [$stub xMin] && $x <= [$stub xMax] && $y >= [$stub yMin] && $y <= [$stub yMax]} {
          lappend stub_vias $wire
          break
        }
      }
    }
  }
}
foreach wire [concat $stub_vias $stubs] {
  odb::dbSBox_destroy $wire
}
puts "north margin: [llength $stubs] core M7 stubs and [llength $stub_vias] vias removed"

# Edge pins against supply straps: north pins on M7 against the M7
# straps that reach their run from the spine top to the north edge, west
# pins on M6 against the spine's M6 straps
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master && [[$inst getBBox] yMin] > [$die yMax] / 2} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set clashes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia] || ($layer != $m7 && $layer != $m6)} {
        continue
      }
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] != $layer} {
              continue
            }
            if {$layer == $m7 && [$wire yMax] > $spine_top
                && [$box xMax] > [$wire xMin] - 72 && [$box xMin] < [$wire xMax] + 72} {
              incr clashes
            }
            if {$layer == $m6
                && [$box yMax] > [$wire yMin] - 72 && [$box yMin] < [$wire yMax] + 72
                && [$box xMax] > [$wire xMin] - 1000 && [$box xMin] < [$wire xMax] + 1000} {
              incr clashes
            }
          }
        }
      }
    }
  }
}
if {$clashes > 0} {
  error "$clashes edge pins lie on or beside a supply strap of their layer"
}

write_db $::env(SLICE_OUT_DB)
