source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWD_FINAL_RESULTS)/6_final.odb
set handoff $::env(SWD_HANDOFF)
set block [ord::get_db_block]

# SUPPLY PINS
# The M9 straps are the block's supply pins. Any other M9 shape would be hidden once that layer
# leaves the obstructions, so the abstract is refused.
set pin_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set pin_boxes {}
  foreach bpin [lsort -unique [concat {*}[lmap term [$net getBTerms] {$term getBPins}]]] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
        error "handoff: [$net getName] has an M9 strap at ([$box xMin] [$box yMin]) that is not one of its pins"
      }
    }
  }
  incr pin_shapes [llength $pin_boxes]
  puts "handoff: [$net getName] pins on M9, [llength $pin_boxes] straps"
}
if {$pin_shapes == 0} {
  error "handoff: no supply pin on M9"
}

# ABSTRACT
# Every occupied layer is obstructed over the whole block. M8 stays obstructed, since the block's
# own mesh runs there, and M9 is left to the supply pins. The sensor keep-out at the northeast
# corner is cut out of every layer below M4, so that the monitor and diode can be placed there.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign $::env(SWD_KEEPOUT) keepout_width keepout_height
set keepout_x [expr {$die_width - $keepout_width}]
set keepout_y [expr {$die_height - $keepout_height}]
set open_layers {M4 M5 M6 M7 M8}
set full_lef $handoff/swd_top.full.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set source [open $full_lef]
set lines [split [read $source] "\n"]
close $source
set kept {}
set in_obstruction 0
set layer ""
set dropped 0
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "M9"} {
      incr dropped
      continue
    }
  } elseif {$in_obstruction && $layer eq "M9"} {
    continue
  } elseif {$in_obstruction && $layer ni $open_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$x1 < $die_width || $y1 < $die_height} {
      error "handoff: obstruction on $layer does not cover the block: $line"
    }
    lappend kept [format "%sRECT  %g %g %g %g ;" $indent $x0 $y0 $x1 $keepout_y]
    lappend kept [format "%sRECT  %g %g %g %g ;" $indent $x0 $keepout_y $keepout_x $y1]
    incr cut
    continue
  }
  lappend kept $line
}
set output [open $handoff/swd_top.lef w]
puts -nonewline $output [join $kept "\n"]
close $output
file delete $full_lef
if {$dropped != 1} {
  error "handoff: expected one M9 obstruction in the abstract, found $dropped"
}
if {$cut < 3} {
  error "handoff: the keep-out was cut from $cut obstructions, fewer than M1 to M3"
}

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $handoff/swd_top.v
