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
write_timing_model -library_name swd_top_$corner -cell_name swd_top $handoff/swd_top_$corner.lib

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean arrival at the registers, which the model does not hold.
set arrival [open $handoff/swd_top_${corner}_arrival.txt w]
foreach clock {clk hclk} {
  puts $arrival [format "%s mean_arrival_ps %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrival
