# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and a TAP that follows IEEE 1149.1's controller, instruction register and data-register
protocol (the block has no boundary-scan register). The target is ASAP7 at 1.0 GHz.

![Top T15 after its ECO stage in `make signoff` at `7080e04`, the top placed, clocked and routed against the engine's views with the engine's OCV (the final placement picture that the flow's finishing stage drew): eight engines in two rows, the column stages in the channel between them, the keep-out at two thirds of the width, and on the south edge the scan ports of chains 0 to 17 between engines 4 and 5, the clock and TAP in the centre channel, and the other scan ports in the east channel](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst` and `doc/release-1.1.rst`. Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

The design on main is signed off at both levels by `RECORD=1 make signoff` at commit `7080e04`
(`runs/signoff.rst`, "Run of the RTL with the rst_n repair at 7080e04"): `SIGNOFF PASS engine: 29
passed` (E16) and `SIGNOFF PASS encoder: 29 passed` (T15 after its ECO stage), and every step of the
run passed (`signoff.sh: 0 failed (none) in 23300 s`), the scan and BIST simulations, the own target
checks (24 of 24), flat timing of both levels in all eight sessions, the IR report and the hand-off
views included. The run kept the engine's stages and the top's flow by content from earlier runs of
the same inputs. A run from an empty build folder was not made at that commit.

The top RTL carries repairs at five faults at the ports since release 1.1 (a stall after a frame that
filled every enabled engine's index, an inactivity time-out under AXI write back-pressure, a register
set that reached the core only after back-to-back writes stopped, a first command that followed the
previous `ENGINE_EN`, and an older register set taken after `rst_n` alone, commit `8dd65c6`) and at
a write to `STATUS` that sent the register set to the core. The encoder bench checks each of them at
the ports, and each check fails on the RTL before the repair (`runs/long-index-full.rst`, the
`recovery`, `abort`, `registers` and `resets` runs; the `resets` run includes the `reset_set` test,
which failed at all 30 of its points on the RTL before `8dd65c6` with eight and with six engines).
The engine's RTL is unchanged since release 1.1 (commit `621161a`, `doc/release-1.1.rst`).

The table below gives the figures of the run at `7080e04` (E16, and T15 after its ECO stage) unless
a row names another run.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 10% on the SRAMs, every mode and corner: engine | setup +13.6 ps, hold +4.0 ps at FF | E16, sign-off |
| The same for the top | setup +4.1 ps at SS (func and bist; +174 ps in shift and capture), hold +3.1 ps at FF (+19.4 ps at SS); flat timing of both levels meets every session (setup +1.4 ps at SS, hold +3.1 ps at FF) | T15, sign-off and flat timing |
| Slew at most 320 ps | met at both levels | E16, T15 |
| Clock-pin slew at TT at most 60 ps; port registers within sign-off's bound of their mean | engine met; top: slowest clock pin 42.8 ps at TT, port registers up to 46.4 ps from their mean against 50 | E16, T15 |
| Engine insertion delay at most 300 ps at SS | 280 ps | E16 |
| Engine registers at most 650 ps from the top's clk port at SS | engine clock pins at 319.8 to 351.7 ps (own clock check), plus 280 ps: at most about 632 ps | E16, T15 |
| Column registers within 8 ps of the engines' port registers, every mode at SS and FF (own clock check) | all 64 readings pass: -0.1 to +6.5 ps at SS, -6.6 to -1.5 ps at FF | T15 |
| Static IR within 3% at 1.25 times the heavier workload (engine's share 0.6%, top's 1.8% at its own power) | noise coding is the heavier at both levels: engine 0.513% (3.59 mV), top 1.245% (8.71 mV) at their own power; their sum at 1.25 times the heavier workload is 2.148% against 3% (`runs/ir-report.txt`, generated in this run) | E16, T15 (power and ir of both workloads) |
| An engine codes a tile in about 2,100 cycles (requirements) | 2,580 cycles in the engine bench's steady state (2,575 by the transform's own count): missed by about 23%, listed in `signoff/pending` | engine bench, `runs/engine-count.rst` |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | encoder bench `test=workload`, top sign-off |
| Engine utilization 53% (own check 51% to 55%) within an outline of at most 18,700 um2 | 53.9% in 18,646 um2 | E16 |
| Clock tree and hold buffers within 10% of the placed cell area | hold buffers 3.42% (engine) and 6.50% (top) of the cell area (own check) | E16, T15 |
| SLVT at most 25% of cells | 5.4% (engine), 7.0% (top), own check | E16, T15 |
| 36 chains within 2%, lockups at every crossing | 36 chains of 1,442 to 1,445 flip-flops, 41 lockup latches at the top and 77 lockup crossings, none missing (own check); the scan shift simulation flushes all 36 chains on the final netlists (`make scan-sim`, 858 s) | T15, E16 |
| BIST under 20,000 cycles; full BIST from the TAP on the final netlists | 5,122 cycles in the engine bench; the full BIST from the TAP passes on the final netlists (`make bist-sim`, 866 s) | E16, T15 |
| Coverage 90% of lines and branches | engine 99.8% and 99.7%, encoder 99.4% and 99.2% | sign-off `coverage` |
| Mutants: 26 of 30 and 14 of 20 | engine 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20, survivors engine 20 and top 11 | sign-off `mutants` |
| Die area at most 18,700 um2 (engine) and 228,500 um2 (top) | 18,646 and 227,962 um2 | sign-off `goals` |
| About 183,000 placed cells: engines of about 21,000, a top of 15,000 | final cells with the clock trees and hold buffers: engine 34,514, top 39,616, 315,728 in all | E16, T15 |

## What is closed and what is open

Closed since release 1.1:

- The four port faults of the top RTL and the `STATUS` write, each with a bench check that fails on
  the RTL before the repair; the specification and interface description state the new rules
  (frame start at a frame's close, the time-out's cycle `L` and the values of `INACTIVITY` that a
  reader sending at once never meets, the register set held for its handshake).
- The register set after `rst_n` alone: the core takes a set only from a handshake whose request it
  saw rise after the reset, so a handshake that the reset cut no longer loads an older set
  (`8dd65c6`, the bench's `reset_set` test).
- Layout and sign-off of the current RTL at both levels (`make signoff` at `7080e04`). The ECO
  stage's slew step sizes a driver to the end of its range and then places a repeater halfway along
  a long net (`4830ea6`, `4072870`), which cleared the APB data inputs over engine 7 on T15, and a
  stopped ECO stage resumes after its last finished pass (`1e1919a`).
- The integration notes' figures and known limits, renewed from that run.
- Two faults in the input stage's count of dispatched tiles (the full signal compared at the wrong
  bits, the count not advancing) passed every test that CI ran at `882f1f8`. CI now runs `make
  long-index-full`, which fails on each of them, on a bound of 100,000 cycles from the acceptance
  of the frame's 2,048th command to its close (`runs/long-index-full.rst`, "Faults in the input
  stage's tile count").
- The documents' gaps about the ports, registers, TAP and capture constraints, and the time-out's
  count in the specification's list of stops and the `INACTIVITY` row, which now follow the
  interface description's Time-out and abort (`L + N + 1`).

Closed for release 1.1:

- The boundary hold miss at FF, at its cause: the engine's views now carry the engine's OCV on their
  checks, and the fast and typical views give each output's earliest arrival. The top reads those
  paths within 1 ps of flat timing, and its ECO repairs them (`runs/flat-timing.rst`).
- The last flat miss, `scan_in[35]` in shift at SS (-6.3 ps on T13's first round). The ECO's slew
  step had sized the port's buffer, and the router laid its net again 40 ps faster than the wire
  that the hold repair had timed, while the check after extraction read the constraints without the
  input-port shift. The stage now judges its extracted result with the shift (35 ps, which covers
  flat timing's earlier reference of up to 25 ps) and repairs a miss there in a second pass
  (`runs/eco.rst`, "Why the stage did not see scan_in[35]").
- Flat timing is part of the verdict of `make signoff` (`FLAT_STRICT=1`); the script fails on the
  round-9 layouts, which read -5.6 ps.
- The top's ECO stage takes out the wires of nets cut at one of their own pins before it routes; in
  the release run both of its routing attempts ran without DRT-1231.
- Power and static IR of both levels under both workloads of the specification (noise coding is the
  heavier at both levels and is each level's sign-off workload), from the release run.
- Four of the six surviving mutants are caught by bench checks of rules that the specification now
  states (`runs/mutants.rst`); the specification states the planned size (about 270,000 cells); the
  six-engine throughput is measured in a copy of the encoder bench: 8.64 pixels a cycle, below the
  8.9 required, after a Verilator fault in the bench's six-entry queue array was worked round in
  the copy (`runs/engine-count.rst`).
- `make signoff` compares the sign-off figures with the committed `runs/signoff.csv` (the `record`
  check); the release run's figures lie within its 2%.

Open, with the best figure and cause of each:

- An engine takes 2,580 cycles a tile against the requirements' about 2,100, because the coder takes
  its two coefficients a cycle from one transform step at a time, after the 129 steps before the
  first coefficient. Eight engines still give 10.74 pixels a cycle; six would give 8.64, below 8.9.
- The top's `--release` run of release 1.1 did not finish: it was stopped with the session, and
  its output was lost with the machine's build folder.
- The top's setup margin is small: +4.1 ps at SS in sign-off and +1.4 ps in flat timing, on the
  paths from engine 6's drain valid into column 2's registers.
- On the current machine (15 cores at 2.0 GHz) the top's ECO stage takes about 75 minutes a pass
  and its sign-off about two hours, so `make signoff` takes about 6.5 hours with the top's flow kept.
  The branch in which a resumed ECO stage goes on with a further pass has not run yet.
- On the ECO stage's first pass the repeater step reads the flow's wire, and routing made three APB
  data inputs slower than that reading, so the second pass placed their repeaters
  (`runs/eco.rst`). Why one of those wires came out slower was not traced.
- The bench's frame checker flags a write only outside a 512 MiB window from the frame's base, so a
  frame written at another base inside the window shows only as a time-out; the `reset_set` test
  checks its first burst's address exactly. The `reset_set` test covers the release of `rst_n`
  alone, not the case in which `apb_rst_n` is released later. After every `rst_n` the set crosses
  twice (`config_missing` lags the core's copy through its synchroniser), which is redundant but
  within the 20 `apb_clk` cycles (34 to 38 `clk` cycles in the bench).
- The slow view gives the latest clock-to-output arrival and the fast and typical views the
  earliest, because a Liberty view holds one arc a pin: the top reads hold at SS and setup at FF
  and TT at the engine's outputs up to 12.2 ps optimistic. Flat timing reads both in full and meets
  them.
- Balancing still adds the latest register of the engine's slow view, not the port registers' mean
  (review K6); the ECO's column step corrects the column registers after routing.
- The top's own tree is nine to ten levels deep (about 260 ps from its root at SS); a shallower tree
  was not tried.
- Seven engines cannot be built without an RTL change (three columns of two), so no seven-engine
  throughput was measured; its figures stay estimates.
- Two surviving mutants (engine 20, top 11) keep their listed reasons (`runs/mutants.rst`).
- The SRAM models' power is nearly constant and above the specification's figures for the row
  buffers, so the engine's drop barely moves between workloads (`runs/ir-workloads.rst`).

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's
sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 (standard library only; `$PYTHON_EXE` with the klayout module
draws the layout pictures).

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make test

It checks the reference model and the generated cases, runs the four-state reset simulation, runs
sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, runs the
encoder bench again with the grant-latency checker bound into every engine (`make bench-bound`),
runs that bench's two frames closed as every enabled engine's index fills (`make long-index-full`
and `make long-index-full-last`, about 1.3 million cycles each, too long for sign-off's bench runs),
takes the engine through placement with the project's flow and floorplan checks, writes the
engine's placed timing views, and runs sign-off's early checks on the placed engine and the
synthesised top. A dry run of `.ci/run` from a clean clone of commit `42b2045`, with an empty `HOME` and 8 flow
threads, passed 14 of 14 steps in 58 minutes with nothing else running on the machine (`test: 14
passed, 0 failed in 3454 s`); the two long runs took 49 s and 56 s, and sign-off's check of the
encoder's bench, coverage and mutants 1,034 s.

The full build and sign-off is `make signoff`: the engine to GDS, its ECO stage and views, the top
to GDS and its ECO stage, sign-off of each level (each compares its figures with the committed
`runs/signoff.csv`; after a change that moves the top's figures, `RECORD=1 make signoff` renews
the file from the top's run, and the renewed file is committed), the engine's and the top's power
and IR under BIST, the scan hand-off and shift simulation and the BIST simulation beside the top's
sign-off, then flat timing beside the project's own target checks, the IR report and the hand-off
views. It fails where any step fails,
and `make signoff FROM=step` resumes it at a step. A stopped ECO stage resumes after its last
finished pass when its inputs are unchanged. Make `build/` a link to a folder outside the
checkout before a long run. Each flow stage, and the ECO stage, is rerun when the content of its
inputs changes (`scripts/stage_inputs.py`, `scripts/eco_stage.sh`), not their dates. In the release run the engine took 29 minutes to GDS, 12 for its ECO stage, 7 for its
views and 17 for its sign-off, and the top 70 minutes to GDS, 71 for its ECO stage (two passes) and
51 for its sign-off; the whole run about five and a half hours. Each router of the top needs 15 to
19 GB: run no more than two at once on this machine's 47 GB. Two sign-off runs of the top at once do not
fit either (the release run lost its first top sign-off to the out-of-memory killer that way).

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`, `make long-index-full-last`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.

Scripts that are neither in the build nor in CI stay in the tree for the run records that used
them: `scripts/grid_rebuild.tcl` and `scripts/grid_drop.tcl` (the top's supply grid and static drop
by hand, `runs/ir-top.rst`, last run at `4a1eac3`), `scripts/place_timing.sh` (placed timing of a
level, `runs/engine-placement.rst` and `runs/encoder-placement.rst`, at `c726d8a`) and
`scripts/six_engine_bench.sh` (the six-engine throughput bench, `runs/engine-count.rst`, at
`24ba60b`). Every ECO step of both levels is in `flow/common/eco*.tcl` and runs in `make signoff`.
