# Raw wavelet tile encoder

SHELL := /bin/bash
PYTHON ?= python3
FLOW_CORES ?= 8
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One ORFS work folder a level, under build/
orfs = $(PYTHON) scripts/stage_inputs.py $(1) && mkdir -p build/flow/$(1) && cd build/flow/$(1) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_DIR=$(CURDIR) WORK_HOME=. NUM_CORES=$(FLOW_CORES) "DONT_USE_CELLS=$(ORFS_DONT_USE)" $(2)
results = build/flow/$(1)/results/asap7/$(1)/base


.PHONY: signoff handoff orfs-encoder-view test help cases check-cases model-check lint xcheck settle \
  engine-synth engine-place engine-gp engine-cts engine-grt engine-gds engine-views engine-views-placed encoder-cts encoder-gds bumps encoder-synth encoder-place \
  early image check-floorplan test

help:
	@echo "make cases | check-cases | model-check | lint"
	@echo "make engine-place | engine-views | encoder-place | early | check-floorplan | image | ci"
	@echo "make bench-bound | long-index-full"

# Test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-check:
	$(PYTHON) model/rwe_decoder.py --selftest

# Lint of the RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module encoder \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/macros/*.v rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv

# Four-state reset check of the encoder
xcheck:
	bash tests/xcheck/run.sh

# Inputs keep their old dates while their content is unchanged
settle:
	$(PYTHON) scripts/settle_dates.py

# Engine partition
engine-synth: settle
	$(call orfs,engine,synth)

engine-gp: settle
	$(call orfs,engine,results/asap7/engine/base/3_3_place_gp.odb)

# Placement ends with a setup repair on the placed database (3_6_place_repair_timing.odb)
engine-place: settle
	$(call orfs,engine,place place_repair_timing)

# Clock tree, routing and GDS
engine-cts: settle
	$(call orfs,engine,cts)

engine-grt: settle
	$(call orfs,engine,grt)

engine-gds: settle
	$(call orfs,engine,finish)

# Views of the partition, one corner a session so that each view keeps its own delays. The placed
# views let the top start early; the final ones come from the routed partition and its SPEF.
engine-views-placed: engine-place
	$(call orfs,engine,do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=fast)
	$(call orfs,engine,do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=slow)
	$(call orfs,engine,do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=typical)

engine-views: engine-gds
	$(call orfs,engine,do-generate_abstract CORNERS=fast)
	$(call orfs,engine,do-generate_abstract CORNERS=slow)
	$(call orfs,engine,do-generate_abstract CORNERS=typical)

# ECO on the routed layout: the variant "eco" starts from the base variant's final database, and the
# flow's own final report and GDS stages finish it. The slow-corner parasitics come from the flow's
# own final extraction (ECO_SPEF_SOURCE=flow) or from a sign-off run (signoff), which is taken only
# when that run judged exactly this database. The stage also checks the SPEF's nets against it.
ECO_VARIANT ?= eco
ECO_SPEF_SOURCE ?= flow
ECO_PASSES ?= 2
ECO_ROUTE_THREADS ?= 4
ECO_ARGS = FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_VARIANT=base ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=3 ECO_CLOCK_REACH=60 ECO_PORT_SKEW=35 \
  ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_L "ECO_PORT_SKIP=scan_* *rst_n" ECO_PASSES=$(ECO_PASSES) \
  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS)
eco_spef_signoff = $(CURDIR)/build/signoff/$(1)/parasitics/SS.spef
eco_spef_flow = $(CURDIR)/$(call results,$(1))/6_final.spef
eco_spef = $(or $(eco_spef_$(ECO_SPEF_SOURCE)),$(error ECO_SPEF_SOURCE must be flow or signoff))
eco_results = build/flow/$(1)/results/asap7/$(1)/$(ECO_VARIANT)

define eco
	test -f $(call eco_spef,$(1))
	$(if $(filter signoff,$(ECO_SPEF_SOURCE)),cmp -s build/signoff/$(1)/layout/final.odb $(call results,$(1))/6_final.odb || \
	  { echo "eco: the sign-off run in build/signoff/$(1) judged another layout than $(call results,$(1))/6_final.odb"; exit 1; })
	rm -f $(call eco_results,$(1))/5_route.odb $(call eco_results,$(1))/6_*
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF=$(call eco_spef,$(1)) $(ECO_ARGS))
	$(call orfs,$(1),do-finish do-gds $(ECO_ARGS))
endef

# The ECO's layout then becomes the level's final one, which sign-off, the views and the top read
define eco_promote
	for file in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cp $(call eco_results,$(1))/$$file $(call results,$(1))/$$file; done
endef

.PHONY: engine-eco encoder-eco
engine-eco:
	$(call eco,engine)
	$(call eco_promote,engine)

encoder-eco:
	$(call eco,encoder)
	$(call eco_promote,encoder)

# Top level, with the engine as a black box in synthesis
build/engine_blackbox.v: rtl/engine/engine.sv scripts/engine_blackbox.py
	mkdir -p build
	$(PYTHON) scripts/engine_blackbox.py rtl/engine/engine.sv $@

encoder-synth: settle build/engine_blackbox.v
	$(call orfs,encoder,results/asap7/encoder/base/1_2_yosys.v)

encoder-place: settle engine-views-placed
	$(call orfs,encoder,place place_repair_timing)

# The top's clock tree and routing read the routed engine's views
encoder-cts: settle engine-views
	$(call orfs,encoder,cts)

encoder-gds: settle engine-views
	$(call orfs,encoder,finish)

# Supply bumps as source points for the static IR analysis (generated, committed)
bumps: encoder-synth
	$(call orfs,encoder,results/asap7/encoder/base/2_floorplan.odb)
	BUMP_DB=$(call results,encoder)/2_floorplan.odb BUMP_OUT=signoff/encoder.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# Both levels to GDS, sign-off and the project's own checks; fails where any step fails
signoff:
	bash scripts/signoff.sh

# Hand-off views of both levels (after make signoff)
handoff:
	bash scripts/handoff.sh

orfs-encoder-view:
	$(call orfs,encoder,do-generate_abstract CORNERS=$(CORNER_VIEW))

# Sign-off's early checks on both levels
early:
	signoff run signoff/engine.toml --early $(call results,engine)/3_6_place_repair_timing.odb
	signoff run signoff/encoder.toml --early $(call results,encoder)/1_2_yosys.v

# Floorplan and scan targets that sign-off does not measure
check-floorplan:
	openroad -no_init -exit scripts/check_floorplan.tcl

# Flat timing and the IR report, from the sign-off runs of both levels
.PHONY: flat-timing ir-report
flat-timing:
	bash scripts/flat_timing.sh

ir-report:
	$(PYTHON) scripts/ir_report.py

# Layout pictures
image:
	bash scripts/layout_image.sh engine $(call results,engine)/3_6_place_repair_timing.odb runs/engine_place.png
	bash scripts/layout_image.sh encoder $(call results,encoder)/3_6_place_repair_timing.odb runs/encoder_place.png

# The project's tests, as CI runs them
test:
	bash scripts/test.sh

# Encoder bench with the bound checkers (grant latency), every run of design.json
.PHONY: bench-bound long-index-full
bench-bound:
	bash tests/bench/run.sh

# Full frame closed on four full indexes, about 1.35 million cycles, outside CI
long-index-full:
	bash tests/bench/run.sh +test=index_full +seed=13

# Scan chain hand-off file and shift simulation, on the final netlists of both levels
.PHONY: scan-handoff scan-sim
scan-handoff:
	mkdir -p build/handoff
	$(PYTHON) scripts/scan_handoff.py --engine $(call results,engine)/scan_chains.txt \
	  --top $(call results,encoder)/scan_chains.txt \
	  --engine-netlist $(call results,engine)/6_final.v --top-netlist $(call results,encoder)/6_final.v \
	  --output build/handoff/encoder_scan_chains.txt

scan-sim: scan-handoff
	bash tests/scan/run.sh

# Memory BIST from the TAP on the final netlists of both levels, with good SRAMs and with one stuck bit
.PHONY: bist-sim
bist-sim:
	bash tests/bist/run.sh
