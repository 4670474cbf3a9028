# CHARACTERIZATION OF THE TIMING MODELS
# One mode and one corner a session, so that no arc takes another corner's delay. The routed
# block is timed flat with its extracted wires, the mode's constraints and the 5% derates, as
# sign-off times it, with three differences that make the arcs the block's own:
# - no input drivers: each input is swept over a list of transitions instead, and each clock port
#   gets the transition that the constraints' driver gives it (from the boundary session), so
#   that the clock pin's arcs count no driver delay;
# - no clock uncertainty, which the top level adds;
# - each output is swept over a list of loads, and each clock port over a list of transitions.
# Every arc is read from the timer's own path ends, worst over the port's endpoints, and written
# to a table file that scripts/write_liberty_model.py turns into the Liberty models.
#
# For an input and a clocked check, the arc V is the time that the data must arrive before the
# capture edge at the block's clock pin (setup, recovery) or after it (hold, removal):
#   setup: V = T - A - S      hold: V = A - S
# with T the capture edge (one period), A the path's arrival at the port (its launch clock's
# arrival at the reference register plus the budget) and S the path's slack, so that a top level
# that launches the data at A gets back sign-off's slack. Under a set_max_delay the arc is the
# path's delay plus the check's margin. For an output, the late arc is the arrival at the port
# less the reconvergence credit of the check, and the early arc the arrival plus it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SWD_FLOW_DIR)/handoff_common.tcl
set corner $::env(CORNERS)
set mode $::env(SWD_HANDOFF_MODE)
set model $::env(SWD_HANDOFF_MODEL)
if {[llength $corner] != 1} {
  error "handoff_timing: one corner a session, not '$corner'"
}
# The inputs' transitions reach the cells' limit; the clock pins' cover what a clock tree gives.
# The middle input transition and the constraints' load are where the clock transitions are swept.
set input_slews {5 10 20 40 80 160 320}
set nominal_slew 20
set output_loads {1 2 4 8 16 32 64}
set nominal_load 4
set clock_slews {10 20 40 60 80}

read_db $::env(SWD_FINAL_RESULTS)/6_final.odb
read_spef $::env(SWD_FINAL_RESULTS)/6_final.spef

# BOUNDARY
set boundary [open $model/${mode}_${corner}_boundary.txt]
set clocks {}
while {[gets $boundary line] >= 0} {
  if {[lindex $line 0] eq "clock"} {
    dict set clocks [lindex $line 1] [lrange $line 2 end]
  }
}
close $boundary
if {![dict size $clocks]} {
  error "handoff_timing: no clocks in the boundary file of $mode at $corner"
}
dict for {name fields} $clocks {
  set port [get_ports [dict get $fields port]]
  set_input_transition -rise [dict get $fields slew_rise] $port
  set_input_transition -fall [dict get $fields slew_fall] $port
}

# CONSTRAINTS
# The budgets count from the reference register that sign-off's reading chose (the boundary
# session), since the registers nearest the mean arrival can swap places once the clock ports
# lose their driver. at_mean_arrival is defined again each time the constraints source the
# sign-off helpers, so it is replaced after each of those.
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_clock_uncertainty ""
proc set_clock_uncertainty {args} {}
set ::swd_references {}
dict for {name fields} $clocks {
  dict set ::swd_references $name [dict get $fields reference]
}
proc swd_at_reference {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::swd_references $name]} {
    error "handoff_timing: clock $name has no reference register in the boundary file"
  }
  set ::swd_referenced($name) 1
  return [list -clock $name -reference_pin [get_pins [dict get $::swd_references $name]]]
}
rename source swd_source
proc source {args} {
  set result [uplevel 1 [list swd_source {*}$args]]
  if {[info commands ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne [info body swd_at_reference]} {
    rename ::at_mean_arrival ""
    proc ::at_mean_arrival {clock} [info body swd_at_reference]
  }
  return $result
}
set ::clock_tree_built 1
foreach sdc $::env(SWD_HANDOFF_SDC) {
  source $sdc
}
rename source ""
rename swd_source source
if {[lsort [array names ::swd_referenced]] ne [lsort [dict keys $clocks]]} {
  error "handoff_timing: the constraints counted from [array names ::swd_referenced], not from every clock"
}

# DRIVE DELAY
# Each input at the transition that the constraints' driver gives it at the port, without the
# driver: the delay to its first load is the wire's alone (write_drive_lines).
set boundary [open $model/${mode}_${corner}_boundary.txt]
while {[gets $boundary line] >= 0} {
  if {[lindex $line 0] eq "drive"} {
    lassign $line - name load rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
  }
}
close $boundary
set drive_channel [open $model/${mode}_${corner}_drive.txt.partial w]
write_drive_lines $drive_channel
close $drive_channel
file rename -force $model/${mode}_${corner}_drive.txt.partial $model/${mode}_${corner}_drive.txt

proc update_all {} {
  sta::redirect_string_begin
  report_worst_slack -max
  report_worst_slack -min
  sta::redirect_string_end
}

# CLOCK ARRIVAL WITHOUT THE DRIVER
# A clock pin's driver matters where the clock reaches the registers: the reference registers'
# arrival here, without the clock ports' driver, against the boundary session's with it, gives the
# delay that the clock pins' capacitance must give the driver.
update_all
set reference_lines {}
dict for {name fields} $clocks {
  set pin [get_pins [dict get $fields reference]]
  lappend reference_lines [list reference_arrival $name \
    [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]]
}

# CLOCK TREE LATENCY
set clock_tree_lines {}
# Earliest and latest arrival of each clock's edges at its registers and memories, from the edge
# at the clock port.
dict for {name fields} $clocks {
  set values {}
  set clock [sta::find_clock $name]
  foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    lassign [lrange [split $property _] 1 2] side edge
    set offset [sta::time_sta_ui [$clock time $edge]]
    set found ""
    foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
      set time [get_property $pin $property]
      if {$time eq "" || ![string is double $time]} continue
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    if {$found eq ""} {
      error "handoff_timing: no register arrival of clock $name"
    }
    lappend values [format %.3f [expr {$found - $offset}]]
  }
  lappend clock_tree_lines [list clock_tree $name [dict get $fields port] {*}$values]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# The arc of one path end that starts at an input: {kind clock value}.
proc input_arc {end} {
  set role [$end check_role]
  set target [$end target_clk]
  set target_name [clock_name $target]
  if {$target_name eq ""} {
    error "handoff_timing: a path from an input ends without a clock at [get_full_name [get_property $end endpoint]]"
  }
  if {[string match "output*" $role]} {
    error "handoff_timing: a combinational path from an input reaches output [get_full_name [get_property $end endpoint]]"
  }
  set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
  switch -- $role {
    setup - hold - recovery - removal {}
    default { error "handoff_timing: a path from an input ends at a $role check" }
  }
  set points [get_property $end points]
  set at_port [get_property [lindex $points 0] arrival]
  set at_end [get_property [lindex $points end] arrival]
  set slack [ps [$end slack]]
  if {[$end is_path_delay]} {
    if {$role ni {setup recovery}} {
      error "handoff_timing: a minimum delay from an input, which the models do not carry"
    }
    set value [expr {[ps [$end margin]] + $at_end - $at_port}]
  } else {
    set source [clock_name [get_property $end startpoint_clock]]
    if {$source ne $target_name} {
      error "handoff_timing: a path from $source to $target_name without a delay bound at [get_full_name [get_property $end endpoint]]"
    }
    if {$role in {setup recovery}} {
      set value [expr {[get_property $target period] - $at_port - $slack}]
    } else {
      set value [expr {$at_port - $slack}]
    }
  }
  return [list ${role}_$edge $target_name $value]
}

# PATH-BASED ARCS
# The arcs of one input at the present transitions, from its path ends:
# {{port clock kind transition} value}.
# An input whose paths also reach outputs (rst_n in shift mode, around the reset synchronizer to the
# stream outputs that the reset holds low) has combinational arcs besides:
# {comb input output late|early output_transition} {delay slew}, with the delay from the input
# port to the output port, worst over the input's two edges.
proc input_arcs {port} {
  set name [get_full_name $port]
  set arcs {}
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side \
        -group_path_count 50 -endpoint_path_count 2]
      foreach end $ends {
        if {[unclocked_end $end]} continue
        if {[$end is_output_delay]} {
          set output [get_full_name [get_property $end endpoint]]
          set points [get_property $end points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
          set late [expr {$side eq "max" ? "late" : "early"}]
          set key [list comb $name $output $late $edge]
          if {![dict exists $arcs $key] || ($side eq "max" ? $delay > [lindex [dict get $arcs $key] 0] : $delay < [lindex [dict get $arcs $key] 0])} {
            dict set arcs $key [list $delay [get_property [get_ports $output] slew_${side}_$edge]]
          }
          continue
        }
        lassign [input_arc $end] kind clock value
        set key [list $name $clock $kind $transition]
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
          dict set arcs $key $value
        }
      }
    }
  }
  return $arcs
}

# The reconvergence credit of an output's check: {clock credit}.
proc output_credit {end side} {
  if {[$end is_path_delay] || ![$end is_output_delay]} {
    error "handoff_timing: output [get_full_name [get_property $end endpoint]] has a path that no output delay bounds"
  }
  set target [$end target_clk]
  set source [clock_name [get_property $end startpoint_clock]]
  if {$source ne [clock_name $target]} {
    error "handoff_timing: output [get_full_name [get_property $end endpoint]] is launched by '$source' and checked on '[clock_name $target]'"
  }
  set required [ps [$end data_required_time]]
  set latency [ps [$end target_clk_delay]]
  set margin [ps [$end margin]]
  if {$side eq "max"} {
    set credit [expr {$required - ([get_property $target period] + $latency - $margin)}]
  } else {
    set credit [expr {$latency + $margin - $required}]
  }
  return [list $source $credit]
}

# CLASSIFICATION
# Paths are enumerated once for each port, at the clocks' own transitions. A port whose ends in
# each analysis share one clock, one kind of check and one capture time (an input), or one clock
# (an output), is swept by the slack and arrival that the timer keeps at the port itself, which
# costs nothing after each update: an input's setup arc is R - A - S with R the capture time or
# the delay bound, its hold arc A - S; an output's late arc is its arrival less the credit, its
# early arc the arrival plus it. The other ports are swept by their path ends.
proc classify_input {port} {
  set keys {max {} min {}}
  set worst {}
  set simple 1
  foreach side {max min} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
      if {[unclocked_end $end]} {
        set simple 0
        continue
      }
      if {[$end is_output_delay]} {
        set simple 0
        lappend ::combinational_outputs [get_full_name [get_property $end endpoint]]
        continue
      }
      lassign [input_arc $end] kind clock value
      if {$side eq "max"} {
        set at_port [get_property [lindex [get_property $end points] 0] arrival]
        set capture [format %.3f [expr {$value + $at_port + [ps [$end slack]]}]]
      } else {
        set capture 0
      }
      set key [list $clock $kind $capture]
      if {[lsearch -exact [dict get $keys $side] $key] < 0} {
        dict lappend keys $side $key
      }
      set arc [list [get_full_name $port] $clock $kind]
      if {![dict exists $worst $arc] || $value > [dict get $worst $arc]} {
        dict set worst $arc $value
      }
    }
    if {[llength [dict get $keys $side]] > 1} {
      set simple 0
    }
  }
  return [list $simple $keys $worst]
}

# The path ends at an output that a register launches; an output that an input also reaches
# combinationally keeps its worst register paths among the ten worst to it.
proc register_ends {port side {transition ""}} {
  set from [expr {$transition eq "" ? "-to" : "-${transition}_to"}]
  set count [expr {[get_full_name $port] in $::combinational_outputs ? 10 : 1}]
  set found {}
  foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 50 -endpoint_path_count $count] {
    if {[get_full_name [get_property $end startpoint]] in $::input_names} continue
    lappend found $end
  }
  if {$count > 1 && ![llength $found]} {
    error "handoff_timing: no register path among the ten worst to output [get_full_name $port]"
  }
  return $found
}

proc classify_output {port} {
  set found {}
  set simple 1
  foreach side {max min} {
    set credits {}
    foreach end [register_ends $port $side] {
      lassign [output_credit $end $side] clock credit
      dict set credits $clock $credit
    }
    if {[dict size $credits] > 1} {
      set simple 0
    }
    dict set found $side $credits
  }
  return [list $simple $found]
}

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The arcs of a simple input from the timer's figures at the port.
proc input_arcs_at_port {port keys} {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set arcs {}
  foreach side {max min} {
    foreach key [dict get $keys $side] {
      lassign $key clock kind capture
      foreach transition {rise fall} {
        set arrival [pin_time $pin arrival_${side}_$transition]
        set slack [pin_time $pin slack_${side}_$transition]
        if {$arrival eq "" || $slack eq ""} continue
        if {$side eq "max"} {
          set value [expr {$capture - $arrival - $slack}]
        } else {
          set value [expr {$arrival - $slack}]
        }
        dict set arcs [list $name $clock $kind $transition] $value
      }
    }
  }
  return $arcs
}

# The arcs of an output: {{port clock late|early transition} {value slew}}.
proc output_arcs_at_port {port credits} {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set arcs {}
  foreach side {max min} {
    dict for {clock credit} [dict get $credits $side] {
      foreach transition {rise fall} {
        set arrival [pin_time $pin arrival_${side}_$transition]
        if {$arrival eq ""} continue
        if {$side eq "max"} {
          set key [list $name $clock late $transition]
          set value [expr {$arrival - $credit}]
        } else {
          set key [list $name $clock early $transition]
          set value [expr {$arrival + $credit}]
        }
        dict set arcs $key [list $value [get_property $port slew_${side}_$transition]]
      }
    }
  }
  return $arcs
}

# The figures at a port are found on demand level by level, so an input's arrival, which counts
# from its reference register deeper in the block, can be stale after a change: update_all, a full
# search of both analyses, makes them current first.
proc all_input_arcs {} {
  update_all
  set arcs {}
  foreach port $::inputs {
    set name [get_full_name $port]
    lassign [dict get $::input_classes $name] simple keys worst
    if {$simple} {
      set arcs [dict merge $arcs [input_arcs_at_port $port $keys]]
    } else {
      set arcs [dict merge $arcs [input_arcs $port]]
    }
  }
  return $arcs
}

# The arcs of an output that an input also reaches, from its register paths.
proc output_arcs_by_paths {port credits} {
  set name [get_full_name $port]
  set arcs {}
  foreach side {max min} {
    foreach transition {rise fall} {
      foreach end [register_ends $port $side $transition] {
        set clock [clock_name [get_property $end startpoint_clock]]
        set credit [dict get $credits $side $clock]
        set arrival [ps [$end data_arrival_time]]
        if {$side eq "max"} {
          set key [list $name $clock late $transition]
          set value [expr {$arrival - $credit}]
          set better [expr {![dict exists $arcs $key] || $value > [lindex [dict get $arcs $key] 0]}]
        } else {
          set key [list $name $clock early $transition]
          set value [expr {$arrival + $credit}]
          set better [expr {![dict exists $arcs $key] || $value < [lindex [dict get $arcs $key] 0]}]
        }
        if {$better} {
          dict set arcs $key [list $value [get_property $port slew_${side}_$transition]]
        }
      }
    }
  }
  return $arcs
}

proc all_output_arcs {} {
  update_all
  set arcs {}
  foreach port $::outputs {
    lassign [dict get $::output_classes [get_full_name $port]] simple credits
    if {!$simple} {
      error "handoff_timing: output [get_full_name $port] is checked on more than one clock"
    }
    if {[get_full_name $port] in $::combinational_outputs} {
      set arcs [dict merge $arcs [output_arcs_by_paths $port $credits]]
    } else {
      set arcs [dict merge $arcs [output_arcs_at_port $port $credits]]
    }
  }
  return $arcs
}

# The combinational arcs of the inputs that have them, at the present loads.
proc all_combinational_arcs {} {
  set arcs {}
  foreach port $::inputs {
    if {[lindex [dict get $::input_classes [get_full_name $port]] 0]} continue
    dict for {key value} [input_arcs $port] {
      if {[lindex $key 0] eq "comb"} {
        dict set arcs $key $value
      }
    }
  }
  return $arcs
}

proc same_keys {first second what} {
  set missing [list]
  foreach key [dict keys $first] {
    if {![dict exists $second $key]} { lappend missing $key }
  }
  foreach key [dict keys $second] {
    if {![dict exists $first $key]} { lappend missing $key }
  }
  if {[llength $missing]} {
    error "handoff_timing: $what changes the arcs: [lrange $missing 0 4]"
  }
}

set clock_port_names [clock_ports]
set inputs {}
foreach port [sorted_ports input] {
  if {[get_full_name $port] ni $clock_port_names} {
    lappend inputs $port
  }
}
set outputs [sorted_ports output]
set clock_port_list {}
foreach name $clock_port_names {
  lappend clock_port_list [get_ports $name]
}

set input_names {}
foreach port $inputs {
  lappend input_names [get_full_name $port]
}
set combinational_outputs {}
set_input_transition $nominal_slew $inputs
set input_classes {}
set complex {}
foreach port $inputs {
  set class [classify_input $port]
  dict set input_classes [get_full_name $port] $class
  if {![lindex $class 0]} {
    lappend complex [get_full_name $port]
  }
}
set output_classes {}
foreach port $outputs {
  dict set output_classes [get_full_name $port] [classify_output $port]
}
set combinational_outputs [lsort -unique $combinational_outputs]
puts "handoff_timing: [llength $inputs] inputs, [llength $complex] swept by their path ends ($complex);\
  [llength $outputs] outputs, [llength $combinational_outputs] of them also reached from an input"

# The figures at the ports must give the path ends' worst arcs, rise or fall.
set by_ports {}
dict for {key value} [all_input_arcs] {
  if {[lindex $key 0] eq "comb"} continue
  set arc [lrange $key 0 2]
  if {![dict exists $by_ports $arc] || $value > [dict get $by_ports $arc]} {
    dict set by_ports $arc $value
  }
}
dict for {name class} $input_classes {
  lassign $class simple keys worst
  if {!$simple} continue
  dict for {arc value} $worst {
    if {![dict exists $by_ports $arc] || abs([dict get $by_ports $arc] - $value) > 0.01} {
      error "handoff_timing: arc '$arc' is $value ps by its paths and\
        '[expr {[dict exists $by_ports $arc] ? [dict get $by_ports $arc] : "none"}]' by the port's figures"
    }
  }
}

# INPUT TRANSITIONS
# Swept with the clocks at their own transition and the outputs at the constraints' load.
set by_slew {}
foreach slew $input_slews {
  set_input_transition $slew $inputs
  dict set by_slew $slew [all_input_arcs]
  same_keys [dict get $by_slew [lindex $input_slews 0]] [dict get $by_slew $slew] "an input transition of $slew ps"
  puts "handoff_timing: input transition $slew ps, [dict size [dict get $by_slew $slew]] arcs"
}

# OUTPUT LOADS
# Swept with the inputs at the middle transition. A load set after timing loses the net's
# parasitics until they are read again, so the output nets' own SPEF is read after each load.
set_input_transition $nominal_slew $inputs
set by_load {}
set comb_by_load {}
foreach load $output_loads {
  set_load $load $outputs
  read_spef $::env(SWD_HANDOFF_PORT_SPEF)
  dict set by_load $load [all_output_arcs]
  dict set comb_by_load $load [all_combinational_arcs]
  same_keys [dict get $by_load [lindex $output_loads 0]] [dict get $by_load $load] "an output load of $load fF"
  puts "handoff_timing: output load $load fF, [dict size [dict get $by_load $load]] arcs"
}

# CLOCK TRANSITIONS
# A clock pin's transition moves the whole tree's arrival, the same for every data transition and
# load: the arcs at each clock transition are those above, moved by the change that the clock
# transition makes at the middle input transition and the constraints' load.
set_load $nominal_load $outputs
read_spef $::env(SWD_HANDOFF_PORT_SPEF)
set base_inputs [dict get $by_slew $nominal_slew]
set base_outputs [dict get $by_load $nominal_load]
set by_clock {}
foreach slew $clock_slews {
  foreach port $clock_port_list {
    set_input_transition $slew $port
  }
  set moved_inputs [all_input_arcs]
  set moved_outputs [all_output_arcs]
  same_keys $base_inputs $moved_inputs "a clock transition of $slew ps"
  same_keys $base_outputs $moved_outputs "a clock transition of $slew ps"
  dict set by_clock $slew [list $moved_inputs $moved_outputs]
  puts "handoff_timing: clock transition $slew ps"
}

set table [open $model/${mode}_${corner}_arcs.txt.partial w]
puts $table [list mode $mode corner $corner]
puts $table [list input_slews {*}$input_slews]
puts $table [list output_loads {*}$output_loads]
puts $table [list clock_slews {*}$clock_slews]
foreach line [concat $clock_tree_lines $reference_lines] {
  puts $table $line
}
# A combinational arc's delays run over the input transitions, each over the loads: the change
# that the load makes at the middle input transition is added to the delay at each input
# transition and the constraints' load. Its transitions are those at each load.
dict for {key base} $base_inputs {
  if {[lindex $key 0] ne "comb"} continue
  set values {}
  set slews {}
  foreach slew $input_slews {
    set at_slew [lindex [dict get $by_slew $slew $key] 0]
    foreach load $output_loads {
      lassign [dict get $comb_by_load $load $key] at_load slew_at_load
      lappend values [format %.3f [expr {$at_slew + $at_load - [lindex $base 0]}]]
      lappend slews [format %.3f $slew_at_load]
    }
  }
  puts $table [list comb {*}[lrange $key 1 end] {*}$values]
  puts $table [list comb_transition {*}[lrange $key 1 end] {*}$slews]
}
# A check's values run over the input transitions, each over the clock transitions.
dict for {key base} $base_inputs {
  if {[lindex $key 0] eq "comb"} continue
  set values {}
  foreach slew $input_slews {
    set value [dict get $by_slew $slew $key]
    foreach clock_slew $clock_slews {
      set moved [dict get [lindex [dict get $by_clock $clock_slew] 0] $key]
      lappend values [format %.3f [expr {$value + $moved - $base}]]
    }
  }
  puts $table [list check {*}$key {*}$values]
}
# An output's delays run over the clock transitions, each over the loads; its transitions do not
# depend on the clock's.
dict for {key base} $base_outputs {
  set values {}
  set slews {}
  foreach clock_slew $clock_slews {
    set moved [lindex [dict get [lindex [dict get $by_clock $clock_slew] 1] $key] 0]
    foreach load $output_loads {
      lassign [dict get $by_load $load $key] value slew
      lappend values [format %.3f [expr {$value + $moved - [lindex $base 0]}]]
      lappend slews [format %.3f $slew]
    }
  }
  puts $table [list delay {*}$key {*}$values]
  puts $table [list transition {*}$key {*}$slews]
}
close $table
file rename -force $model/${mode}_${corner}_arcs.txt.partial $model/${mode}_${corner}_arcs.txt
