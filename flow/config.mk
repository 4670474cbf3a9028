# DESIGN
export SWD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export SWD_BUILD ?= $(SWD_ROOT)/build
export PLATFORM = asap7
export DESIGN_NAME = swd_top
export DESIGN_NICKNAME = swd

export VERILOG_FILES ?= $(addprefix $(SWD_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SWD_ROOT)/design.json))
export VERILOG_TOP_PARAMS = LANES 6
export SYNTH_HDL_FRONTEND = slang

# The flow reads the functional constraints with scan_en left free.
export SDC_FILE = $(SWD_ROOT)/flow/swd.sdc

# SRAM VIEWS
# The list comes from 'make setup', which leaves out the withdrawn 256x128 shape.
SWD_SRAM_MK = $(SWD_BUILD)/setup/sram.mk
ifeq ($(wildcard $(SWD_SRAM_MK)),)
  $(error $(SWD_SRAM_MK) is missing: run 'make setup' first)
endif
include $(SWD_SRAM_MK)
export ADDITIONAL_LEFS = $(SWD_SRAM_LEFS)
export ADDITIONAL_LIBS = $(SWD_SRAM_LIBS)

# CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SWD_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SWD_SRAM_LIBS)

# SYNTHESIS
# Mapping is for delay: ABC's area script sizes against the clock period, and neither the
# stock adder map nor Yosys's generic ABC pass runs ahead of it.
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/.*create_clock.*-name clk .*-period ([0-9.]+).*/\1/p' $(SWD_ROOT)/constraints/func/clocks.sdc)
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The outline comes from the measured cell area of synthesis ('make outline').
SWD_OUTLINE_MK = $(WORK_HOME)/outline/outline.mk
-include $(SWD_OUTLINE_MK)
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(SWD_ROOT)/flow/global_route.tcl
export SWD_UTILIZATION = 0.52
export SWD_ASPECT = 1.3
export SWD_KEEPOUT = 30 25
export SWD_CORE_MARGIN = 1.08
export SWD_MACRO_HALO = 1.0
export SWD_PAIR_CHANNEL = 6.0
export SWD_EDGE_CLEARANCE = 5.0
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(SWD_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SWD_ROOT)/flow/macro_place.tcl
export PDN_TCL = $(SWD_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(SWD_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SWD_ROOT)/flow/scan_stitch.tcl
export OR_SEED = 7

# REPAIR
# Hold is repaired with margin. In run clean-1 the worst hold path lost 10.4 ps from global to
# detailed route, and sign-off read it 2.8 ps worse than the flow on the same database.
export HOLD_SLACK_MARGIN = 15
# Slew and load are repaired with margin before detailed routing, whose wires came out longer
# than global route's estimate on high-fanout nets (up to 32% more slew in run clean-1).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# CLOCK TREE
# The tree is built of LVT BUFx12 alone. Timing is repaired in the hook, after the constraints
# are read again with the tree's latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SWD_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(SWD_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SWD_FLOW_SDC = $(SDC_FILE)

# ECO
# Repair on the routed database reads its extraction. New wires are timed without parasitics
# until the final report extracts them, hence the margins.
export SWD_ECO_SLEW_MARGIN = 20
export SWD_ECO_CAP_MARGIN = 20
export SWD_ECO_SETUP_MARGIN = 10
export SWD_ECO_HOLD_MARGIN = 10

# FINAL REPORT
# The stock drop analysis is replaced by the hook's, which feeds each rail at sign-off's bump
# points and gives each SRAM its planned power.
export PRE_FINAL_REPORT_TCL = $(SWD_ROOT)/flow/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(SWD_ROOT)/flow/final_report.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SWD_SUPPLY_VOLTAGE = $(WC_VOLTAGE)
export SWD_SIGNOFF_CONFIG = $(SWD_ROOT)/signoff/swd.toml
export SWD_ACTIVITY = $(SWD_BUILD)/power/workload_activity.txt
