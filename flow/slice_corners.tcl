# ----------------------------------------------------------------------
# slice_corners.tcl           Slow and fast views for late slice stages
# ----------------------------------------------------------------------

source $::env(SLICE_FLOW)/slice_common.tcl

proc slice_read_db_corners {} {
  define_corners slow fast
  foreach lib $::env(SLICE_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow $::env(BANK_LIB)
  foreach lib $::env(SLICE_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_liberty -corner fast $::env(BANK_FAST_LIB)
  read_db $::env(SLICE_IN_DB)
  read_sdc $::env(SLICE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
  set_wire_rc -clock -layer M5
}


# Bank view written before the bank's own tree
# Such a view has ideal internal clocks and hangs the bank's whole clock
# net on its clk pin (1.5 pF). The trunk then sees each pin as the input
# of the bank's root buffer, which is what the routed bank will present.
# Such a view has no internal insertion delay either, so paths between
# the top and the banks are not repaired against it.
proc slice_bank_clock_standin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == "llc_bank"} {
      lappend pins [get_pins [string map {\\ ""} [$inst getName]]/clk]
    }
  }
  if {![llength $pins]} {
    return 0
  }
  set capacitance [get_property [lindex [get_lib_pins */llc_bank/clk] 0] capacitance]
  if {$capacitance <= $::env(SLICE_TRUNK_PIN_LIMIT)} {
    return 0
  }
  set_load -subtract_pin_load $::env(SLICE_TRUNK_PIN_LIMIT) [get_nets -of_objects $pins]
  return 1
}
