source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWD_FINAL_RESULTS)/6_final.odb
read_spef $::env(SWD_FINAL_RESULTS)/6_final.spef
set corner $::env(CORNERS)
set handoff $::env(SWD_HANDOFF)
if {[llength $corner] != 1} {
  error "handoff_timing: one corner a session, not '$corner'"
}

# TIMING MODEL
# One corner is loaded, so that no arc takes another corner's delay. The inputs' drivers are left
# out, since write_timing_model would count the clock port's driver into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc $::env(SWD_HANDOFF_SDC) {
  source $sdc
}

# The view takes its name only once every step below has passed.
set library $handoff/swd_top_$corner.lib.partial
write_timing_model -library_name swd_top_$corner -cell_name swd_top $library

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They become supply pins at the corner's
# voltage, as in the abstract.
set source [open $library]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff_timing: no nominal voltage in $library"
}
set voltages ""
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$net getName]
  set pin_group "pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set supply_group "pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : $name;\n    \}"
  if {[string first $pin_group $text] < 0} {
    error "handoff_timing: no plain pin $name in $library"
  }
  set text [string map [list $pin_group $supply_group] $text]
  append voltages [format "  voltage_map (%s, %.2f);\n" $name [expr {$type eq "POWER" ? $voltage : 0.0}]]
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltages" text
# The writer leaves the cell's area without its semicolon.
regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $text {\1;} text
set output [open $library w]
puts -nonewline $output $text
close $output

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean arrival at the registers, which the model does not hold.
set arrival [open $handoff/swd_top_${corner}_arrival.txt w]
foreach clock {clk hclk} {
  puts $arrival [format "%s mean_arrival_ps %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrival

# The view must read back.
read_liberty $library
file rename -force $library [file rootname $library]
