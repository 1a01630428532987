# Settings shared by both levels

# Synthesis for 1.0 GHz at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8

# Slow and fast corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Scan: flip-flops swapped after the floorplan, chains stitched by the first placement
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# Port buffers moved to their pins after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/port_buffers.tcl

# Supply pins of cells added by repair
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/common/global_connect.tcl

# Pins and reports
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export SKIP_REPORT_METRICS = 1

# Clock tree: macro clock pins join the register tree after it is built, and the constraints are read
# again with the tree built before timing repair (port budgets follow the tree)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
