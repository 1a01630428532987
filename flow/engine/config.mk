# Engine partition

export PLATFORM = asap7
export DESIGN_NAME = engine
export DESIGN_NICKNAME = engine
ifeq ($(PROJECT_DIR),)
  PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_DIR

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv)) \
  $(PROJECT_DIR)/rtl/common/clock_gate.sv \
  $(PROJECT_DIR)/rtl/common/sync_bit.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/engine.sdc
export RWE_SDC = $(SDC_FILE)

# SRAM views of the kit
export SRAMS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
include $(PROJECT_DIR)/flow/common/settings.mk

# Floorplan: the partition's outline follows the engine count, pins on the spine-facing (bottom) edge.
# 140.076 x 133.11 um (2,594 sites by 493 rows, 18,646 um2 against the goal of 18,700): run E14's
# 4,960 um2 of cells with tree and hold buffers, taps and macros filled 58.0% of the old 135 x 128.25
# um core and come to about 53.6% of this one, the specification's 53% engine utilization.
export NUM_ENGINES ?= 8
ifeq ($(NUM_ENGINES),8)
  export DIE_AREA = 0 0 140.076 133.11
  export CORE_AREA = 1.026 1.08 139.05 132.03
else
  export DIE_AREA = 0 0 162.0 108.0
  export CORE_AREA = 1.026 1.08 160.974 106.92
endif
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/engine/macros.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/engine/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/engine/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62

# Scan: 72 chains shared by the engines
export SCAN_CHAINS = $(shell echo $$((72 / $(NUM_ENGINES))))
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Clock tree: gates cloned by their registers, one tree over flip-flops and clone clock pins
export RWE_GATE_SINKS = 24
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -clk_nets clk -no_insertion_delay
export RWE_GATE_SPAN = 24

# Hold margin: sign-off's hold uncertainty of 8 ps is in the constraints already, and flat timing
# read hold inside an engine within 3 ps of its own run
export HOLD_SLACK_MARGIN = 8
