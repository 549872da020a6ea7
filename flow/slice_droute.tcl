# ----------------------------------------------------------------------
# slice_droute.tcl            Detailed route and marker mend rounds
# ----------------------------------------------------------------------

source $::env(SLICE_FLOW)/slice_common.tcl

slice_read_views_libs
read_db $::env(SLICE_IN_DB)
set reports $::env(SLICE_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7

# Two sessions: the route (SLICE_DROUTE_PHASE=route) writes the routed
# database and its marker report, and the mend rounds (mend) start from
# those, so that the first route is kept whatever the rounds do.
if {$::env(SLICE_DROUTE_PHASE) eq "route"} {
  # The first pass alone took about two hours at twelve threads on run
  # r09 (19,962 violations at 60% of it), so the passes are bounded
  # (SLICE_DROUTE_ITERS), and what is left goes to the mend rounds.
  detailed_route \
    -output_drc $reports/droute_drc_first.rpt \
    -droute_end_iter $::env(SLICE_DROUTE_ITERS) \
    -verbose 1
  write_db $::env(SLICE_OUT_DB)
  exit
}

# ======================================================================
# Marker mend rounds
# ======================================================================
# Ten passes of run r30 left 12 markers in three places of the spine (4
# shorts, 6 end-of-line keep-outs, 2 cut spacings), which the search and
# repair passes had stopped moving. Each round takes the wires off every
# signal net named in a marker and routes those nets again, the others
# kept as they are (SLICE_DROUTE_MEND rounds at most; 0 for none). The
# router keeps every net that still has its wire. A supply net in a marker
# keeps its wires: the signal net beside it moves. Each round's first two
# passes still walk the whole die: on the routed bank, five nets routed
# again took 28 minutes at four threads, 26 of them in those two passes.

# Markers of a report: a list of {type nets}. Names may carry a "net:"
# prefix; other sources (instances, pins, obstructions) are not nets.
proc read_markers {report} {
  if {![file exists $report]} {
    error "droute: no marker report $report"
  }
  set stream [open $report r]
  set markers {}
  set type ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line match type]} {
      lappend markers [list $type {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line match sources]} {
      if {![llength $markers]} {
        error "droute: sources before a violation type in $report: $line"
      }
      set names {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source match name]} {
          lappend names $name
        } elseif {![regexp {:} $source]} {
          lappend names $source
        }
      }
      lset markers end 1 $names
    }
  }
  close $stream
  return $markers
}

# droute_drc.rpt holds the markers of the last route, the first one's
# until a round routes again.
file copy -force $reports/droute_drc_first.rpt $reports/droute_drc.rpt
set mend_rounds $::env(SLICE_DROUTE_MEND)
set stream [open $reports/droute_mend.txt w]
set markers [read_markers $reports/droute_drc_first.rpt]
puts $stream "after the route: [llength $markers] markers"
for {set round 1} {$round <= $mend_rounds && [llength $markers]} {incr round} {
  set nets {}
  foreach marker $markers {
    lassign $marker type names
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # The timer's names carry no escapes; the database's may.
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  if {![dict size $nets]} {
    puts $stream "round $round: no signal net in the markers, none routed again"
    break
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $stream "round $round: [dict size $nets] nets routed again: [lsort [dict keys $nets]]"
  detailed_route \
    -output_drc $reports/droute_drc.rpt \
    -droute_end_iter $::env(SLICE_DROUTE_ITERS) \
    -verbose 1
  set markers [read_markers $reports/droute_drc.rpt]
  puts $stream "round $round: [llength $markers] markers"
}
foreach marker $markers {
  puts $stream "left: [lindex $marker 0] [lindex $marker 1]"
}
close $stream

write_db $::env(SLICE_OUT_DB)
