# Procedures shared by the boundary and characterization sessions of the timing models, and by
# the agreement check's top-level session. They use only OpenSTA commands, so that they run in
# openroad and in sta alike. Times are in the session's unit (ps), capacitances in fF.

# A path end that no clock checks: a delay bound that stops at a gate whose output case analysis
# holds constant (rst_n at the test-mode bypass in the functional mode). No model can carry such
# an end, so neither side of the comparison counts it.
proc unclocked_end {end} {
  set target [$end target_clk]
  return [expr {[$end is_path_delay] && ($target eq "" || $target eq "NULL")}]
}

# The worst slack of the paths that start at an input port or end at an output port, in one
# analysis (max or min), and the endpoint or startpoint of that path; "none" with no timed path.
proc port_worst_slack {port side} {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
  }
  set worst ""
  set other ""
  foreach end $ends {
    if {[unclocked_end $end]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      if {$direction eq "input"} {
        set other [get_full_name [get_property $end endpoint]]
      } else {
        set other [get_full_name [get_property $end startpoint]]
      }
    }
  }
  if {$worst eq ""} {
    return [list none -]
  }
  return [list [format %.3f $worst] $other]
}

# The supply ports, which the models carry as supply pins. The database names them; a session
# without one (the agreement check's top level) has none.
proc supply_ports {} {
  set names {}
  if {[info commands ::ord::get_db_block] ne ""} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# Signal ports in name order, each bus bit on its own.
proc sorted_ports {direction} {
  set supplies [supply_ports]
  set found {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $supplies} continue
    if {[get_property $port direction] eq $direction} {
      lappend found [list [get_full_name $port] $port]
    }
  }
  set ports {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ports [lindex $item 1]
  }
  return $ports
}

# The ports that are clock sources.
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return [lsort -unique $names]
}

# One line per port and analysis: "slack PORT DIRECTION SIDE SLACK OTHER".
proc write_port_slacks {channel} {
  foreach direction {input output} {
    foreach port [sorted_ports $direction] {
      foreach side {max min} {
        lassign [port_worst_slack $port $side] slack other
        puts $channel [list slack [get_full_name $port] $direction $side $slack $other]
      }
    }
  }
}

# DRIVE DELAY
# For each input, the delay from the port to the first load pin of its net, rise and fall, late
# and early: "drive PORT LOAD SLEW_RISE SLEW_FALL LATE_RISE LATE_FALL EARLY_RISE EARLY_FALL".
# With the constraints' driver it is the driver's delay into the net plus the wire's; with an ideal
# transition of the same slew at the port, the wire's alone. The difference is what the models'
# input capacitance must give the driver (scripts/write_liberty_model.py).
proc write_drive_lines {channel} {
  set block [expr {[info commands ::ord::get_db_block] ne "" ? [ord::get_db_block] : ""}]
  sta::redirect_string_begin
  report_worst_slack -max
  report_worst_slack -min
  sta::redirect_string_end
  foreach port [sorted_ports input] {
    set name [get_full_name $port]
    set net [get_nets [expr {$block ne "" ? [[[$block findBTerm $name] getNet] getName] : $name}]]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads [get_full_name $pin]
      }
    }
    # An input that drives no pin (the AHB address's two low bits) has no drive delay.
    if {![llength $loads]} continue
    set load [get_pins [lindex [lsort -dictionary $loads] 0]]
    set port_pin [sta::get_port_pin $port]
    set line [list drive $name [get_full_name $load] \
      [format %.3f [get_property $port slew_max_rise]] [format %.3f [get_property $port slew_max_fall]]]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set at_load [get_property $load $property]
      set at_port [get_property $port_pin $property]
      if {![string is double -strict $at_load] || ![string is double -strict $at_port] || abs($at_load) > 1e6 || abs($at_port) > 1e6} {
        set difference none
      } else {
        set difference [format %.3f [expr {$at_load - $at_port}]]
      }
      lappend line $difference
    }
    puts $channel $line
  }
}
