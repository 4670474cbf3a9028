source $::env(SWD_ROOT)/constraints/func/clocks.sdc

source $::env(SWD_ROOT)/constraints/func/derates.sdc
source $::env(SWD_ROOT)/constraints/func/ports.sdc
source $::env(SWD_ROOT)/constraints/func/scan.sdc
source $::env(SWD_ROOT)/constraints/func/crossings.sdc

# SCAN ENABLE
# scan_en stays free in the flow, so that shift paths get hold repair too. Sign-off's modes hold
# it by case analysis.
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.2 * [get_property [get_clocks clk] period]}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# TEST MODE AND CORE RESET
# test_mode stays free in the flow too, so that the reset synchronizer's bypass, which carries
# rst_n to every core register in shift, is buffered for slew like the functional reset.
# In shift, rst_n is a tester input on clk. The flow times its hold as shift does, so that the
# synchronizer flops' removal check gets hold repair, which the functional exception would skip.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# FANOUT
# In run clean-1 the pins over the slew limit after routing sat on repair buffers' nets of 53 to
# 84 loads, whose wires spread over much of the block and came out longer than estimated. A
# fanout limit keeps each repair net local. Sign-off's constraints set none.
set_max_fanout 32 [current_design]
