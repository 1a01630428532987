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
	@echo "make bench-bound | long-index-full | long-index-full-last"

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
# views let the top start early; the final ones come from the routed partition and its SPEF. The
# flow's abstract step writes the LEF, and views.tcl then writes each corner's Liberty again with
# setup and hold arcs that follow the slew at the pin and carry the engine's derates, an earliest
# clock-to-output arc beside each latest one, and the kit's slew limit on every input.
# The three corners' sessions run side by side (4 threads each), each with a log of its own.
# A view holds one clock-to-output arc a pin: the slow view gives the latest arrival, for setup,
# and the fast and typical views the earliest, for hold.
engine_views = rm -f build/flow/engine/views_*.rc; for corner in fast slow typical; do \
    arrival=$$([ $$corner = slow ] && echo latest || echo earliest); \
    ( cd build/flow/engine && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
      DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk PROJECT_DIR=$(CURDIR) WORK_HOME=. NUM_CORES=$(FLOW_CORES) \
      "DONT_USE_CELLS=$(ORFS_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
      RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_CORNER=$$corner VIEW_OUTPUT_ARRIVAL=$$arrival $(1) \
      > $(CURDIR)/build/flow/engine/views_$$corner.out 2>&1; echo $$? > $(CURDIR)/build/flow/engine/views_$$corner.rc ) & \
  done; wait; status=0; \
  for corner in fast slow typical; do \
    cat build/flow/engine/views_$$corner.out; \
    if [ "$$(cat build/flow/engine/views_$$corner.rc)" != 0 ]; then echo "views: $$corner failed"; status=1; fi; \
  done; exit $$status

# The views are written again only when the database, its constraints and parasitics, or the
# scripts and recipes that write them change (views.sha): each writing times every check of the
# engine at eight slews, some five minutes.
views_sha = $(call results,engine)/views.sha
views_digest = cat $(call results,engine)/6_final.odb $(call results,engine)/6_final.sdc \
  $(call results,engine)/6_final.spef flow/common/views.tcl scripts/view_slews.py Makefile | sha256sum | cut -d' ' -f1

engine-views-placed: engine-place
	rm -f $(views_sha)
	$(call orfs,engine,do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=fast)
	$(call orfs,engine,do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=slow)
	$(call orfs,engine,do-generate_abstract ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=typical)
	$(call engine_views,ABSTRACT_SOURCE=3_6_place_repair_timing)

engine-views: engine-gds
	@digest=$$($(views_digest)); \
	if [ "$$(cat $(views_sha) 2>/dev/null)" = "$$digest" ] \
	    && ls $(call results,engine)/engine_{fast,slow,typical}.lib >/dev/null 2>&1; then \
	  echo "engine-views: inputs unchanged (sha256 $$digest), views kept"; exit 0; \
	fi; \
	rm -f $(views_sha); \
	( $(call orfs,engine,do-generate_abstract CORNERS=fast) ) && \
	( $(call orfs,engine,do-generate_abstract CORNERS=slow) ) && \
	( $(call orfs,engine,do-generate_abstract CORNERS=typical) ) && \
	( $(call engine_views) ) && echo $$digest > $(views_sha)

# ECO on the routed layout: the variant "eco" starts from the flow's own final database and its
# parasitics (ECO_FROM=flow, kept as 6_flow.* before the first promotion), or, for a further round,
# from the level's final layout with the parasitics of a sign-off run that judged exactly that
# layout (ECO_FROM=final). The flow's final report and GDS stages finish it. scripts/eco_stage.sh
# keeps the result while its inputs are unchanged, and promotes it to the level's final layout,
# which sign-off, the views and the top read.
ECO_VARIANT ?= eco
ECO_FROM ?= flow
ECO_PASSES ?= 2
ECO_ROUTE_THREADS ?= 8
ECO_ROUTE_ITERATIONS ?= 24
export ECO_ARGS = FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_VARIANT=base ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=3 ECO_CLOCK_REACH=60 ECO_PORT_SKEW=35 \
  ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_L "ECO_PORT_SKIP=scan_* *rst_n" ECO_PASSES=$(ECO_PASSES) \
  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
# The top's ECO also times its scan outputs as the shift mode does (shift period and scan-port
# budget of its constraints), drops the non-default rule of nets whose wires it keeps, takes out the
# wires of nets cut at one of their own pins before it routes (rounds 7 and 9 stopped there with
# DRT-1231), pads its
# new cells by one site, reroutes the nets within 2 um (then 4 um) of a violation that its router
# leaves, balances the port registers by delaying whole leaves (moving registers between leaves
# reroutes whole clock leaf nets, which T12's round could not route), moves only far registers
# whose clock pin is over the sign-off's 60 ps (read at the slow corner) and balances each engine's
# column registers to the engine's port registers by the engine's own clock check at both corners,
# reading insertions as the own clock check does. The column tolerance is 6 ps, 2 ps inside the
# own check's 8 ps, for the nets that the step times on placement estimates. The step's leaf delays
# are off (ECO_COLUMN_LEAVES=0): on T12 they brought every column within 6.8 ps at both corners on
# the step's reading, but the two rounds that used them (43 and 37 leaf buffers in the column
# channel) stopped in routing with 15 and 10 violations there (runs/eco.rst), so only the clock-pin
# buffers, sized by trial, are used (flow/common/eco.tcl says why), and then the buffers that
# drive each engine's clock pin are sized by trial at both corners: the tap buffer at the pin and
# the trunk buffer above it (ECO_COLUMN_RESIZE=2). On T12 after its sixth round, a probe of this
# sizing read every engine within 7.0 ps at both corners (engines 0, 1, 4 and 5 from -10.6 to
# -11.3 ps at FF; the tap buffers alone left engines 4 and 5 at 7.4 and 7.3 ps). The engine's ECO
# runs without these settings: its E16 round routed cleanly.
# The input ports are repaired for hold with their minimum input delay 35 ps earlier
# (ECO_INPUT_HOLD_SHIFT): flat timing counts their budget from an engine register that sits earlier
# than the top register the constraints pick, by 23.9 ps on T12 after round 7 (m_axi_wready to
# m_axi_wlast -9.7 ps flat at SS, +14.2 ps in sign-off) and 25.0 ps on T13 (scan_in[35]), so 25 ps
# left no room for the difference between the stage's extraction and sign-off's. Scratch round 8 on
# T12 with 25 ps read +13.5 ps flat at SS and passed a whole sign-off run (runs/eco.rst, "Input-port
# hold against the whole block's mean"); a trial on T13 with 35 ps added 14 hold buffers and read
# setup +12.3 ps after extraction.
ENGINE_FIGURES = build/flow/encoder/engine_func_slow.txt
ENGINE_FIGURES_FAST = build/flow/encoder/engine_func_fast.txt
ENGINE_ECO_ARGS ?=
ENCODER_ECO_ARGS ?= "ECO_SCAN_OUT_SHIFT=10000 4000" ECO_KEPT_NDR=drop ECO_PIN_CUTS=drop ECO_CELL_PADDING=1 ECO_RIP_RADIUS=2 \
  ECO_PORT_BALANCE=leaf ECO_CLOCK_SLEW=60 "ECO_LEAF_SPLIT=tck apb_clk" ECO_COLUMN_OFFSET=6 ECO_COLUMN_LEAVES=0 ECO_COLUMN_RESIZE=2 ECO_COLUMN_BLOCK=engine \
  ECO_INPUT_HOLD_SHIFT=35 "ECO_INPUT_HOLD_PORTS=cmd_* pix_* m_axi_* scan_in*" \
  ECO_BLOCK_FIGURES=$(CURDIR)/$(ENGINE_FIGURES),$(CURDIR)/$(ENGINE_FIGURES_FAST)
export ECO_VARIANT ECO_FROM ENGINE_ECO_ARGS ENCODER_ECO_ARGS
eco_results = build/flow/$(1)/results/asap7/$(1)/$(ECO_VARIANT)

define eco
	rm -f $(call eco_results,$(1))/5_route.odb $(call eco_results,$(1))/6_*
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(ECO_SOURCE_DB) ECO_SPEF=$(ECO_SPEF) $(ECO_ARGS) $(2))
	$(call orfs,$(1),do-finish do-gds $(ECO_ARGS) $(2))
endef

.PHONY: engine-eco encoder-eco engine-eco-run encoder-eco-run
engine-eco:
	bash scripts/eco_stage.sh engine

encoder-eco: engine-figures
	bash scripts/eco_stage.sh encoder

# The engine's port-register insertion behind its clock pin by pin slew, from its own clock check
# in func mode at SS and at FF on its final layout, for the top's column step
nldm = $(FLOW_HOME)/platforms/asap7/lib/NLDM
engine_results = build/flow/engine/results/asap7/engine/base
engine_figures = mkdir -p $(dir $(1)) && rm -f $(1) && \
	env CHECK_DB=$(engine_results)/6_final.odb CHECK_SPEF=$(engine_results)/6_final.spef \
	  CHECK_LIBS="$$(ls $(nldm)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_$(2)_* \
	    $(nldm)/{fakeram_256x64,fakeram_256x128,fakeregfile_64x64}.lib | tr '\n' ' ')" \
	  CHECK_SDC=constraints/engine_func.sdc CHECK_LEVEL=engine CHECK_MODE=func CHECK_CORNER=$(3) \
	  CHECK_FIGURES=$(1) openroad -no_init -exit scripts/check_clocks.tcl \
	  > $(1:.txt=.log) 2>&1 || { tail -n 5 $(1:.txt=.log); exit 1; }; \
	test -s $(1)
.PHONY: engine-figures
engine-figures:
	$(call engine_figures,$(ENGINE_FIGURES),SS,slow)
	$(call engine_figures,$(ENGINE_FIGURES_FAST),FF,fast)

engine-eco-run:
	$(call eco,engine,$(ENGINE_ECO_ARGS))

encoder-eco-run:
	$(call eco,encoder,$(ENCODER_ECO_ARGS))

# Top level, with the engine as a black box in synthesis
build/engine_blackbox.v: rtl/engine/engine.sv scripts/engine_blackbox.py
	mkdir -p build
	$(PYTHON) scripts/engine_blackbox.py rtl/engine/engine.sv $@

encoder-synth: settle build/engine_blackbox.v
	$(call orfs,encoder,results/asap7/encoder/base/1_2_yosys.v)

encoder-place: settle engine-views-placed build/engine_blackbox.v
	$(call orfs,encoder,place place_repair_timing)

# The top's clock tree and routing read the routed engine's views
encoder-cts: settle engine-views build/engine_blackbox.v
	$(call orfs,encoder,cts)

encoder-gds: settle engine-views build/engine_blackbox.v
	$(call orfs,encoder,finish)

# Supply bumps as source points for the static IR analysis (generated, committed)
bumps: encoder-synth
	$(call orfs,encoder,results/asap7/encoder/base/2_floorplan.odb)
	BUMP_DB=$(call results,encoder)/2_floorplan.odb BUMP_OUT=signoff/encoder.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# Both levels to GDS, sign-off and the project's own checks; fails where any step fails
signoff:
	bash scripts/signoff.sh $(if $(FROM),--from $(FROM))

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

# Flat timing and the IR report, from the sign-off runs of both levels (the IR report from the
# runs of both workloads, build/signoff/NAME and NAME-bist)
.PHONY: flat-timing ir-report
flat-timing:
	bash scripts/flat_timing.sh

ir-report:
	$(PYTHON) scripts/ir_report.py --segments

# Layout pictures
image:
	bash scripts/layout_image.sh engine $(call results,engine)/3_6_place_repair_timing.odb runs/engine_place.png
	bash scripts/layout_image.sh encoder $(call results,encoder)/3_6_place_repair_timing.odb runs/encoder_place.png

# The project's tests, as CI runs them
test:
	bash scripts/test.sh

# Encoder bench with the bound checkers (grant latency), every run of design.json
.PHONY: bench-bound long-index-full long-index-full-last
bench-bound:
	bash tests/bench/run.sh

# Full frame closed on four full indexes, about 1.35 million cycles, outside sign-off's bench; run by make test
long-index-full:
	bash tests/bench/run.sh +test=index_full +seed=13

# Frame of 32 x 64 tiles on engines 0 to 3, closed by cmd_last as the indexes fill, then a frame with the same
# ENGINE_EN, about 1.3 million cycles, outside sign-off's bench; run by make test
long-index-full-last:
	bash tests/bench/run.sh +test=index_full_last +seed=14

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
