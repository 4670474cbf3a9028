source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWD_FINAL_RESULTS)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SWD_FINAL_RESULTS)/6_final.spef
}

# MODE CONSTRAINTS
# The mode's set is read on the routed block with its tree and written flat, so that each port
# budget names the register nearest the mean clock arrival of this layout.
set ::clock_tree_built 1
foreach sdc $::env(SWD_HANDOFF_SDC) {
  source $sdc
}
write_sdc -no_timestamp $::env(SWD_HANDOFF)/swd_top_$::env(SWD_HANDOFF_MODE).sdc
