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

# MESH ON M8
# Signals stop at M7, so M8 holds only the supply mesh: its straps are the only M8 obstructions,
# and the tracks between them are left to the integrator. Every via that lands on M8 must lie on
# a strap, or the abstract is refused.
set mesh_rects {}
set mesh_vias {}
foreach net [$block getNets] {
  set on_mesh [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M8" in $layers} {
          lappend mesh_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        if {!$on_mesh} {
          error "handoff: [$net getName] has a special wire on M8"
        }
        lappend mesh_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# The routed signal nets are read from a DEF copy, since odb gives their wires only as a stream.
set def_copy $handoff/swd_top.check.def
write_def $def_copy
set source [open $def_copy]
set in_nets 0
set signal_m8 0
while {[gets $source line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+M8\s} $line]} {
    incr signal_m8
  }
}
close $source
file delete $def_copy
if {$signal_m8 > 0} {
  error "handoff: $signal_m8 signal wires on M8"
}
if {[llength $mesh_rects] == 0} {
  error "handoff: no supply strap on M8"
}
foreach via $mesh_vias {
  lassign $via vx0 vy0 vx1 vy1
  set inside 0
  foreach rect $mesh_rects {
    lassign $rect x0 y0 x1 y1
    if {$vx0 >= $x0 && $vy0 >= $y0 && $vx1 <= $x1 && $vy1 <= $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    error "handoff: a via at ($vx0 $vy0) reaches M8 off the mesh straps"
  }
}
puts "handoff: M8 obstructed by [llength $mesh_rects] mesh straps, [llength $mesh_vias] vias on them"

# ABSTRACT
# Every occupied layer up to M7 is obstructed over the whole block, M8 only where the mesh runs,
# and M9 is left to the supply pins. The sensor keep-out at the northeast corner is cut out of
# every layer below M4, so that the monitor and diode can be placed there.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign $::env(SWD_KEEPOUT) keepout_width keepout_height
set keepout_x [expr {$die_width - $keepout_width}]
set keepout_y [expr {$die_height - $keepout_height}]
set open_layers {M4 M5 M6 M7}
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
set mesh_obstructions 0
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
  } elseif {$in_obstruction && $layer eq "M8" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$x1 < $die_width || $y1 < $die_height} {
      error "handoff: obstruction on M8 does not cover the block: $line"
    }
    incr mesh_obstructions
    foreach rect $mesh_rects {
      lappend kept [format "%sRECT  %g %g %g %g ;" $indent {*}[lmap value $rect {expr {double($value) / $dbu}}]]
    }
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
puts $output "# Generated by make handoff (flow/handoff.tcl) from the block's final database. Do not edit."
puts -nonewline $output [join $kept "\n"]
close $output
file delete $full_lef
if {$dropped != 1} {
  error "handoff: expected one M9 obstruction in the abstract, found $dropped"
}
if {$mesh_obstructions != 1} {
  error "handoff: expected one M8 obstruction in the abstract, found $mesh_obstructions"
}
if {$cut < 3} {
  error "handoff: the keep-out was cut from $cut obstructions, fewer than M1 to M3"
}

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $handoff/swd_top.v
