# BOUNDARY OF THE TIMING MODELS
# One mode and one corner a session. The routed block is timed flat with its extracted wires and
# the mode's constraints exactly as sign-off reads them: input drivers, output loads, the port
# budgets from the mean clock arrival, uncertainty and the 5% derates. The session records what
# the models are characterized against and compared with: the worst slack of every port's paths,
# each input's wire and pin capacitance, and each clock's period, reference register, arrival
# there and transition at its port.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SWD_FLOW_DIR)/handoff_common.tcl
set corner $::env(CORNERS)
set mode $::env(SWD_HANDOFF_MODE)
if {[llength $corner] != 1} {
  error "handoff_boundary: one corner a session, not '$corner'"
}
read_db $::env(SWD_FINAL_RESULTS)/6_final.odb
read_spef $::env(SWD_FINAL_RESULTS)/6_final.spef

set ::clock_tree_built 1
foreach sdc $::env(SWD_HANDOFF_SDC) {
  source $sdc
}

set path $::env(SWD_HANDOFF_MODEL)/${mode}_${corner}_boundary.txt
set channel [open $path.partial w]
puts $channel [list mode $mode corner $corner]

# AREA
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
puts $channel [list area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]]
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    puts $channel [list supply [$net getName] [string tolower $type]]
  }
}

# CLOCKS
# The budgets of each clock count from one reference register, which at_mean_arrival chose.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set references {}
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    lappend references [lindex [split $key ,] 1]
  }
  set references [lsort -unique $references]
  if {[llength $references] != 1} {
    error "handoff_boundary: clock $name has [llength $references] reference registers ($references), not one"
  }
  set reference [get_pins [lindex $references 0]]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "handoff_boundary: clock $name has [llength $sources] sources"
  }
  set port [lindex $sources 0]
  puts $channel [list clock $name \
    period [format %.3f [get_property $clock period]] \
    port [get_full_name $port] \
    reference [get_full_name $reference] \
    reference_late [format %.3f [get_property $reference arrival_max_rise]] \
    reference_early [format %.3f [get_property $reference arrival_min_rise]] \
    slew_rise [format %.3f [get_property $port slew_max_rise]] \
    slew_fall [format %.3f [get_property $port slew_max_fall]] \
    mean_arrival [format %.3f [mean_clock_arrival $name]]]
}

# CAPACITANCE SEEN AT EACH INPUT
# Wire and pin capacitance of the port's net at this corner, the load that a driver outside sees.
set scene [expr {[info commands sta::cmd_scene] ne "" ? [sta::cmd_scene] : [sta::cmd_corner]}]
set block [ord::get_db_block]
foreach port [sorted_ports input] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "handoff_boundary: input [get_full_name $port] has no net"
  }
  set net [get_nets [[$bterm getNet] getName]]
  set farads [$net capacitance $scene max]
  puts $channel [list capacitance [get_full_name $port] [format %.4f [expr {$farads * 1e15}]]]
}

# DRIVE DELAY
write_drive_lines $channel

# WORST PORT SLACKS
write_port_slacks $channel
close $channel
file rename -force $path.partial $path
