# Encoder top level

export PLATFORM = asap7
export DESIGN_NAME = encoder
export DESIGN_NICKNAME = encoder
ifeq ($(PROJECT_DIR),)
  PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_DIR

# Sources: the engines are hardened blocks, black boxes in synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
  $(PROJECT_DIR)/build/engine_blackbox.v
export SDC_FILE = $(PROJECT_DIR)/constraints/encoder.sdc
export RWE_SDC = $(SDC_FILE)

# Engine views from the partition's own run, from the floorplan on
export ENGINE_RESULTS = $(PROJECT_DIR)/build/flow/engine/results/asap7/engine/base
ifneq ($(wildcard $(ENGINE_RESULTS)/engine_slow.lib),)
  export ADDITIONAL_LEFS = $(ENGINE_RESULTS)/engine.lef
  export ADDITIONAL_LIBS = $(ENGINE_RESULTS)/engine_slow.lib
endif

# Synthesis
include $(PROJECT_DIR)/flow/common/settings.mk
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_RESULTS)/engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_RESULTS)/engine_fast.lib

# Floorplan: a 1.6:1 die, two rows of engines around a spine of about 100 um
# Eight engines: 603.936 x 377.46 um (227,961 um2 against the goal of 228,500), four engines of
# 140.076 um and three 11.988 um channels across with margins of about 3.8 um, 1,398 rows high, a
# spine of 103 um between the rows
export NUM_ENGINES ?= 8
ifeq ($(NUM_ENGINES),8)
  export DIE_AREA = 0 0 603.936 377.46
  export CORE_AREA = 1.026 1.08 602.91 376.38
else
  export DIE_AREA = 0 0 518.022 323.73
  export CORE_AREA = 1.026 1.08 516.996 322.65
endif
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/encoder/macros.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/encoder/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/encoder/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55

# Timing-driven global placement stops in its rebuffering on an input buffer (RSZ-2008), so the
# top is placed by wire length and repaired afterwards
export GPL_TIMING_DRIVEN = 0

# Routing and GDS: the engines' layout is merged into the top's
export ADDITIONAL_GDS = $(ENGINE_RESULTS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/encoder/final_rc.tcl

# Scan: the top's flip-flops are cut into 36 segments by the first placement and joined to the
# engine chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/encoder/scan_stitch.tcl

# Clock tree: the leaf balancing counts each engine at its clock pin plus the insertion delay of its
# slow view
export RWE_BLOCK_VIEWS = $(ENGINE_RESULTS)/engine_slow.lib

# Repair buffers on long nets can land over an engine or the keep-out, up to half an engine away from
# the nearest row
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 300}
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/encoder/grt_pre.tcl

# Clock tree: gates cloned by their registers, one tree for each clock over flip-flops and clone
# clock pins; the top's clk tree starts at the trunk's centre (clk_spine)
export RWE_GATE_SINKS = 24
export RWE_GATE_SPAN = 24
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -clk_nets {clk_spine apb_clk tck} -no_insertion_delay

# The engines' SRAMs have no layout of their own in the kit
export GDS_ALLOW_EMPTY = fake.*

# Slew margin of the design repairs. In T10 the repair after global routing buffered 185 pins over
# the kit's 320 ps on its estimate, and 186 pins were still over it on the routed parasitics
# (up to 562 ps).
export SLEW_MARGIN = 20

# Hold margin: sign-off's hold uncertainty of 8 ps is in the constraints already
export HOLD_SLACK_MARGIN = 8
