# TARGETS
set target_utilization 0.52
set utilization_below 0.02              ;# placed cells may fall short of the target by this much
set utilization_above 0.10              ;# taps, port buffers and repair may add this much
set target_aspect 1.3
set keepout_size {30.0 25.0}
set channel_range {5.0 7.0}
set signal_top_layer M7
set supply_layers {M8 M9}
set supply_pin_layer M9

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

foreach name {SWD_CHECK_ODB SWD_CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  $name must name a readable file"
    exit 2
  }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(SWD_CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {MAX_ROUTING_LAYER SWD_UTILIZATION SWD_ASPECT SWD_KEEPOUT SWD_MACRO_HALO} {
  if {![dict exists $settings $key]} {
    puts "FAIL  $key is not set in $::env(SWD_CHECK_CONFIG)"
    exit 2
  }
}
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq $signal_top_layer}] \
  "signal routing tops out at [dict get $settings MAX_ROUTING_LAYER] (target $signal_top_layer)"
verdict [expr {abs([dict get $settings SWD_UTILIZATION] - $target_utilization) < 1e-6}] \
  "outline sized at [dict get $settings SWD_UTILIZATION] utilization (target $target_utilization)"
verdict [expr {abs([dict get $settings SWD_ASPECT] - $target_aspect) < 1e-6}] \
  "outline aspect setting [dict get $settings SWD_ASPECT] (target $target_aspect)"
lassign [dict get $settings SWD_KEEPOUT] set_width set_height
verdict [expr {$set_width == [lindex $keepout_size 0] && $set_height == [lindex $keepout_size 1]}] \
  "keep-out setting [dict get $settings SWD_KEEPOUT] um (target [join $keepout_size { x }])"

# DATABASE
read_db $::env(SWD_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict [expr {abs($die_height / $die_width - $target_aspect) < 0.01}] \
  [format "outline %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]

lassign $keepout_size keepout_width keepout_height
set keepout_x [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout_height * $dbu)}]
proc overlaps_keepout {box} {
  global keepout_x keepout_y die
  expr {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y && [$box xMin] < [$die xMax] && [$box yMin] < [$die yMax]}
}

# UTILIZATION
set halo [dict get $settings SWD_MACRO_HALO]
set macros {}
set cell_area 0.0
set reserved 0.0
set in_keepout {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[overlaps_keepout $box]} {
    lappend in_keepout [$inst getName]
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set reserved [expr {$reserved + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_keepout [expr {[um [expr {[$core xMax] - max($keepout_x, [$core xMin])}]] * [um [expr {[$core yMax] - max($keepout_y, [$core yMin])}]]}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $reserved - $core_keepout}]
set utilization [expr {$cell_area / $free_area}]
verdict [expr {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $utilization_above}] \
  [format "placed cells %.1f um2 fill %.1f%% of the free %.1f um2 (target %.0f%%, %+.0f to %+.0f points)" \
    $cell_area [expr {100 * $utilization}] $free_area [expr {100 * $target_utilization}] \
    [expr {-100 * $utilization_below}] [expr {100 * $utilization_above}]]

# KEEP-OUT
verdict [expr {[llength $in_keepout] == 0}] "no instance in the keep-out ([llength $in_keepout] found[expr {[llength $in_keepout] ? ": [lrange $in_keepout 0 4]" : ""}])"
set rows_in_keepout 0
foreach row [$block getRows] {
  if {[overlaps_keepout [$row getBBox]]} {
    incr rows_in_keepout
  }
}
verdict [expr {$rows_in_keepout == 0}] "no placement row in the keep-out ($rows_in_keepout found)"
foreach layer {M1 M2 M3} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
        && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  verdict $covered "$layer routing obstruction covers the keep-out"
}

# PIN SIDES
set block_top 0
foreach inst $macros {
  set block_top [expr {max($block_top, [[$inst getBBox] yMax])}]
}
set sides {}
set west_spans {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    lappend unplaced $name
    continue
  }
  if {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  } else {
    set side bottom
  }
  switch -regexp -- $name {
    {^act_} { set group activation ; set expected top }
    {^pair_} { set group pair ; set expected right }
    {^fill_} { set group fill ; set expected left }
    {^(h[a-z]+|irq)(\[|$)} { set group ahb ; set expected left }
    default { set group control ; set expected left }
  }
  set ok [expr {$side eq $expected && ![overlaps_keepout $box]}]
  if {$expected eq "left"} {
    set ok [expr {$ok && [$box yMin] >= $block_top}]
    dict lappend west_spans $group [$box yMin]
  }
  dict incr sides "$group $expected [expr {$ok ? "ok" : "off"}]"
}
verdict [expr {[llength $unplaced] == 0}] "every port placed ([llength $unplaced] unplaced)"
foreach group {activation pair fill ahb control} {
  set expected [dict get {activation top pair right fill left ahb left control left} $group]
  set where [dict get {top "west of the keep-out" right "below the keep-out" left "above the SRAM block"} $expected]
  set good [expr {[dict exists $sides "$group $expected ok"] ? [dict get $sides "$group $expected ok"] : 0}]
  set off [expr {[dict exists $sides "$group $expected off"] ? [dict get $sides "$group $expected off"] : 0}]
  verdict [expr {$good > 0 && $off == 0}] "$group pins on the $expected edge $where ($good placed, $off off)"
}
if {[dict exists $west_spans fill] && [dict exists $west_spans ahb] && [dict exists $west_spans control]} {
  set fill_top [tcl::mathfunc::max {*}[dict get $west_spans fill]]
  set others_bottom [tcl::mathfunc::min {*}[dict get $west_spans ahb] {*}[dict get $west_spans control]]
  verdict [expr {$fill_top < $others_bottom}] "fill pins nearest the SRAM block on the west edge"
}

# SRAM PAIRS
# In a pair the low half's pins face east and the high half's west, across one channel.
set halves {}
foreach inst $macros {
  if {![regexp {^g_(nz|bm)\\?\[(\d+)\\?\]\..*u_(lo|hi)\.u_sram$} [$inst getName] -> kind index half]} {
    verdict 0 "SRAM [$inst getName] belongs to no bank"
    continue
  }
  dict set halves $kind$index $half $inst
}
# Six lanes build three nonzero and two bitmap banks.
verdict [expr {[llength $macros] == 10 && [dict size $halves] == 5}] "[llength $macros] SRAMs in [dict size $halves] banks"
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm {addr_in[0]}] getBBox]
  if {[$pin xMin] <= [$box xMin]} {
    return west
  } elseif {[$pin xMax] >= [$box xMax]} {
    return east
  }
  return other
}
dict for {bank pair} $halves {
  if {![dict exists $pair lo] || ![dict exists $pair hi]} {
    verdict 0 "bank $bank has both halves"
    continue
  }
  set lo [dict get $pair lo]
  set hi [dict get $pair hi]
  set lo_box [$lo getBBox]
  set hi_box [$hi getBBox]
  set channel [um [expr {[$hi_box xMin] - [$lo_box xMax]}]]
  lassign $channel_range channel_min channel_max
  set facing [expr {[pin_edge $lo] eq "east" && [pin_edge $hi] eq "west"
    && [$lo_box yMin] == [$hi_box yMin] && $channel >= $channel_min && $channel <= $channel_max}]
  verdict $facing [format "bank %s faces across %.2f um (lo %s pins %s, hi %s pins %s)" $bank $channel \
    [$lo getOrient] [pin_edge $lo] [$hi getOrient] [pin_edge $hi]]
}
# Nonzero banks sit in the upper row, or the upper rows, under their lanes.
set lowest_nonzero {}
set highest_bitmap {}
dict for {bank pair} $halves {
  if {![dict exists $pair lo]} continue
  set y [[[dict get $pair lo] getBBox] yMin]
  if {[string match nz* $bank] && $bank ne "nz3"} {
    lappend lowest_nonzero $y
  } elseif {[string match bm* $bank]} {
    lappend highest_bitmap $y
  }
}
if {[llength $lowest_nonzero] && [llength $highest_bitmap]} {
  verdict [expr {[tcl::mathfunc::min {*}$lowest_nonzero] > [tcl::mathfunc::max {*}$highest_bitmap]}] \
    "nonzero banks nz0 to nz2 above the bitmap banks"
}

# The bitmap banks take the west end of the lower row, so the place under nz2 opens east.
if {[dict exists $halves nz2 lo] && [dict exists $halves bm0 hi] && [dict exists $halves bm1 hi]} {
  set bitmap_east [expr {max([[[dict get $halves bm0 hi] getBBox] xMax], [[[dict get $halves bm1 hi] getBBox] xMax])}]
  set nz2_west [[[dict get $halves nz2 lo] getBBox] xMin]
  verdict [expr {$bitmap_east <= $nz2_west}] [format "bitmap banks end at %.2f um, west of nz2 at %.2f um" \
    [um $bitmap_east] [um $nz2_west]]
} else {
  verdict 0 "banks nz2, bm0 and bm1 present"
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    verdict 0 "SRAM [$inst getName] fixed inside the core"
  }
}

# SUPPLY MESH
foreach layer $supply_layers {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
  }
  verdict [expr {$straps > 0}] "supply mesh on $layer ($straps straps)"
}
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  verdict [expr {[dict keys $layers] eq $supply_pin_layer}] "$net_name pins on [dict keys $layers] (target $supply_pin_layer)"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
