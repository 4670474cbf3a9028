source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set corners $::env(CORNERS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco.txt w]

# EXTRACTED PARASITICS
# The routed database's own extraction, read once for each corner. Nets that the ECO changes
# lose theirs and are timed without wires until the next extraction, which the margins allow for.
foreach corner $corners {
  read_spef -corner $corner $::env(SWD_ECO_SPEF)
}

proc record {report label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $report [format "%-14s %-5s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %6.1f ps  TNS %7.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  flush $report
}

proc slew_report {report label} {
  puts $report [format "%-14s slew violations %d, load violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $report
}

# BEFORE
record $report "before"
slew_report $report "before"

# NETLIST BEFORE THE EDITS
# Each instance's master and place, and each net's pins, so that the changed ones can be found.
remove_fillers
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# SLEW AND LOAD
# The routed wires of a few wide nets came out longer than global route's estimate, so slew and
# load are repaired again on the extracted wires.
repair_design -slew_margin $::env(SWD_ECO_SLEW_MARGIN) -cap_margin $::env(SWD_ECO_CAP_MARGIN)
record $report "repair_design"
slew_report $report "repair_design"

# SETUP AND HOLD
# Pin swaps and buffer removal would change a cell's nets without moving it, so they are left out.
repair_timing -setup -setup_margin $::env(SWD_ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
record $report "setup repair"
repair_timing -hold -hold_margin $::env(SWD_ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
record $report "hold repair"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    lappend changed_insts $name
    continue
  }
  lassign [dict get $before_insts $name] master
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed_insts $name
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell, loses its wires and is
# routed again.
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    lassign [dict get $before_insts $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      continue
    }
    if {[[$inst getMaster] getName] eq $master} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set removed 0
dict for {name data} $before_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts $report [format "edits: %d new or resized cells, %d moved, %d removed, %d nets routed again" \
  [llength $changed_insts] $moved $removed $rerouted]
flush $report

# ROUTING
# A pin left without an access point (DRT-1231) is named only in the log, so the round stops with
# its name. Routing again in the same session is no cure: the stopped call's wires stay behind as
# violations that no later pass removes.
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1} message]} {
  set pin_name ""
  set log [open $::env(LOG_DIR)/6_0_eco.log]
  foreach line [split [read $log] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  close $log
  puts $report "detailed route stopped: $message $pin_name"
  close $report
  error "eco: detailed route stopped: $message $pin_name"
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# The router ends its passes with violations left rather than failing.
set violations 0
set drc [open $drc_report]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
puts $report "routing violations after detailed route: $violations"
if {$violations > 0} {
  close $report
  error "eco: $violations routing violations remain ($drc_report)"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
# Timed without parasitics on the new wires: the final report extracts them.
puts $report "antenna rounds after detailed route: $antenna_rounds"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_0_eco.txt]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
