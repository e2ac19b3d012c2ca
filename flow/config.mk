# flexe_slice on ASAP7, read by OpenROAD-flow-scripts

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

# design
export PLATFORM        = asap7
export DESIGN_NAME     = flexe_slice
export DESIGN_NICKNAME = flexe_slice

# TOP_FILE can point at another top while rtl/flexe_slice.v is a port list only
export TOP_FILE       ?= $(PROJECT_DIR)/rtl/flexe_slice.v
export VERILOG_FILES   = $(sort $(filter-out $(PROJECT_DIR)/rtl/flexe_slice.v,$(wildcard $(PROJECT_DIR)/rtl/*.v))) $(TOP_FILE)

# constraints by mode
export SDC_FILE         = $(PROJECT_DIR)/constraints/flexe_slice_func.sdc
export FUNC_SDC_FILE    = $(PROJECT_DIR)/constraints/flexe_slice_func.sdc
export SHIFT_SDC_FILE   = $(PROJECT_DIR)/constraints/flexe_slice_shift.sdc
export CAPTURE_SDC_FILE = $(PROJECT_DIR)/constraints/flexe_slice_capture.sdc

# bank macro
export BANK_MASTER     = fakeregfile_128x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# parasitics estimated before routing
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# libraries and corners
# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =
# State machines keep their RTL encoding. A one-hot recode keeps the register names but not
# their meaning, so the RTL comparison pairs apb_state[0] with the wrong bit.
export SYNTH_ARGS     = -noabc -nofsm
# mapped on their own, then flattened by the synthesis script
export SYNTH_KEEP_MODULES = clock_mux bit_synchronizer reset_synchronizer
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl

# floorplan
# The outline was fixed at RTL freeze: 48% utilization at an aspect of 1.3 on run 12's netlist,
# with margins of 2.6 um at the bottom and top and 2.0 um at the sides. It no longer follows
# later changes of the netlist's area.
export OUTLINE_UTILIZATION = 48
export CORE_ASPECT_RATIO   = 1.3
export DIE_AREA            = 0 0 141.536 183.997
export CORE_AREA           = 2.052 2.700 139.536 181.170
export FOOTPRINT_TCL     = $(FLOW_DIR)/pin_placement.tcl
# The scan swap comes first, so the 48% of the outline counts the scan flops.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL       = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl

# placement
# Cells spread over about three quarters of the free area, leaving the crossbar room to route.
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/buffer_test_nets.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/pin_access_padding.tcl
export SCAN_CHAINS           = 16

# clock tree and repair
# Hold inside the block reads 4 to 6 ps worse in flat chip-level timing, so the block keeps that
# much margin. Every scan link is a QN to SI path of about 30 ps, so a wider margin puts most of
# the 11,000 links under repair.
export HOLD_SLACK_MARGIN      = 6
# Routed wires still read slower than the calibrated estimate on the high-fanout select nets: run
# 23's worst path was -17.9 ps at global route and -39.7 ps at sign-off. The margin covers that
# difference, and keeps hold repair off paths with less setup room than that (run 23 put a 142 ps
# delay cell on the position select into lane_bank_select, which then missed by 18 ps routed).
export SETUP_SLACK_MARGIN     = 20
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_rc.tcl
