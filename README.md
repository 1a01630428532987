# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Routed top T10 (the flow's final placement picture): eight engines in two rows, the spine's cells between them, the keep-out at two thirds of the width](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst`. Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

Neither level is signed off in this build. The outline was resized to the specification's 53%
engine utilization (engine 140.076 x 133.11 um, top 603.936 x 377.46 um), and both levels were
rebuilt by `make signoff` from an empty build folder (engine run E15, top run T10). The run was
restarted twice in the same folder after fixes, each time keeping only the stages whose inputs had
not changed by content, and it took its ECO stage, sign-off and own checks from later commits; the
record in `runs/signoff.rst` gives each commit.

- Engine E15 after its ECO stage: `SIGNOFF OPEN engine (not signed off): 27 passed; open: slack`,
  with one hold miss of -3.6 ps at FF at an SRAM write-data pin. A second ECO round on the same
  layout (run E15b) gives `SIGNOFF PASS`, but its views differ slightly from those the top was
  built against, so it is not part of this build.
- Top T10: its ECO stage repaired timing on its estimates but stopped in routing at 214 violations
  beside the keep-out, so T10 was signed off as the flow routed it: `SIGNOFF FAIL encoder (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels`. DRC, LVS, IR (1.18%), equivalence, rtl and gate-level simulation pass; the misses now stand in `signoff/pending`.
  The engine views now give every engine pin the kit's 320 ps slew limit and setup and hold arcs
  over the pin's slew, which the old views lacked; T10 is the first top judged with them.

The figures below come from E15 and T10 (`runs/signoff.rst`), and from E14 and T9 where the row
says so. Commits: E15's flow `5ba8459` (final stage and ECO `3440e4a`, views `7224a57`, sign-off
`a68988f`), T10's flow `7224a57` (its stopped ECO `b7823ba`), its sign-off, own checks and flat
timing `38199d9`.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 10% on the SRAMs, every mode and corner: engine | setup +13.6 ps; hold -3.6 ps at FF at one SRAM write-data pin (+4.0 ps after a second ECO round, E15b) | E15 after its ECO, sign-off |
| The same for the top | setup -56.5 ps (23 endpoints, clock-gate clone enables); hold -17.0 ps at FF (18 endpoints, scan-in pins of column registers); `scan_out[7]` -59.3 ps in shift. The ECO's repairs read +16.7 ps and +3.2 ps before its routing stopped | T10 as routed, sign-off |
| Slew at most 320 ps | engine met; top 186 pins over at SS, worst 562 ps, 9 of them at engine pins (which the old views did not limit) | E15, T10 |
| Clock-pin slew at TT at most 60 ps; port registers within sign-off's bound of their mean | engine 49.3 ps, clocks check passes; top 112 ps at 23 pins, and input-stage port registers up to 54.9 ps from their mean against 50 (26 of 564) | E15, T10 |
| Engine insertion delay at most 300 ps at SS | 280 ps | E15 |
| Engine registers at most 650 ps from the top's clk port at SS | engine pins at 293 to 334 ps plus 255 ps to the port registers, 548 to 589 ps | T10 |
| Static IR: engine's share 0.6%, top's 1.8% | engine 0.51% (3.59 mV); top 1.18% (8.3 mV), with the image-coding workload | E15, T10 |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | bench `test=workload` |
| Engine utilization 53% (own check 51% to 55%) within an outline of at most 18,700 um2 | 53.9% in 18,646 um2; the own check passes (58.0% in 17,314 um2 in E14) | E15 |
| Clock tree and hold buffers within 10% of the placed cell area | hold buffers 3.4% (engine) and 5.7% (top) of the cell area (own check) | E15, T10 |
| SLVT at most 25% of cells | 5.4% (engine), 7.3% (top), own check | E15, T10 |
| 36 chains within 2%, lockups at every crossing | 36 chains of 1,439 to 1,442 flip-flops, 41 lockup latches at the top and 77 lockup crossings, none missing (own check); the scan shift simulation flushes all 36 chains on the final netlists (`make scan-sim`, 722 s) | T10, E15 |
| BIST under 20,000 cycles; full BIST from the TAP on the final netlists | 5,122 cycles in the engine bench; 5,125 cycles at each engine's ports in the full BIST from the TAP on the final netlists, which passes with good SRAMs and reports exactly the macro of a stuck bit (`make bist-sim`) | E15, T10 |
| Coverage 90% of lines and branches | engine 99.8% and 99.7%; encoder 99.4% and 98.7% | sign-off `coverage` |
| Mutants: 26 of 30 and 14 of 20 | engine 28 of 30 and 19 of 20; top 28 of 30 and 18 of 20 | sign-off `mutants` |
| Die area at most 18,700 um2 (engine) and 228,500 um2 (top) | 18,646 and 227,961 um2 | sign-off `goals` |
| About 183,000 placed cells: engines of about 21,000, a top of 15,000 | placed before the clock tree: engine 30,167, top 27,760, 269,096 in all (47% over); final: engine 34,513, top 35,793 | E15, T10 |

## What is closed and what is open

Closed in this pass:

- The outline: engine 140.076 x 133.11 um (18,646 um2 against the goal of 18,700) and the top's die
  603.936 x 377.46 um (227,961 um2 against 228,500), regenerated floorplan, grid and supply bumps.
  The engine's utilization is 53.9% (own check passes; 58.0% before).
- `make signoff` from an empty build folder, both levels in one run; it can be resumed at a step
  (`make signoff FROM=step`) and keeps every stage whose inputs are unchanged by content, the ECO
  stage included (`scripts/eco_stage.sh`). It renews `runs/signoff.csv` at both levels. A CI dry
  run of the test command passed.
- Engine views by input slew: every setup and hold arc is a table over the slew at the pin, and
  every input carries the kit's 320 ps limit (`runs/flat-vs-views.rst`). The old scalar arcs, taken
  at zero slew, made the top read the flat misses into column 0's engines (-50 ps) as met, and hid
  519 engine pins over the slew limit in T9.
- The clock check counts an engine's port registers from its clock pin at the slew that the top
  delivers, not through the sign-off driving cell, whose 34 ps had been counted as offset.
- The ECO stage: a clock-net step (far registers to a nearer leaf, port-register balance), a slew
  step on routed parasitics, estimates for changed nets, a check that the parasitics belong to the
  layout, repeat passes on its own extraction, and a start from the flow's own layout or, for a
  further round, from the final layout with the sign-off run that judged it. On a copy of T9 it
  closed five of six open items (setup +23.2 ps, hold +2.8 ps, slew, clock-pin slew, port skew;
  `runs/eco.rst`); on E15 it closed the hold miss (E15b).

Open, with the best figure and cause of each (`signoff/pending`, `runs/signoff.rst`):

- Top T10 has no ECO: the stage's routing stopped at 214 violations under the keep-out's south edge
  (`runs/eco.rst`). The stage now reroutes the nets that the router names; that retry has not run on
  a layout yet. T10's misses as routed are in the table above. Best figures so far: T9 after its
  second ECO round (setup +23.2 ps, hold +2.8 ps, `scan_out[1]` -3.0 ps in shift) on the old outline.
- Engine E15: hold -3.6 ps at one pin at FF; closed by E15b, which is not in this build because the
  top would have to be rebuilt from placement against its views.
- Column registers against the engines' port registers (own check, at most 8 ps): T10 at SS reads
  -10.5, -7.9, -27.7 and +4.7 ps for columns 0 to 3 (FF -15.5 to -32.8 ps). Column 2's engines are
  reached about 25 ps late by the trunk's detour around the keep-out, which the balancing does not
  see; a trunk beside the keep-out was tried and dropped (T9 trunk trial).
- The engine views still carry no OCV derate (about 20 to 30 ps on the worst boundary paths), so
  flat timing stays the check of the boundary. On E15 and T10 in func, flat timing reads setup across the boundary at +24.9 ps at SS (-50 ps in T9 with the old views) and hold at -3.0 ps at FF on a path not yet read; in shift it reads `scan_out[7]` at -73.4 ps (sign-off -59.3 ps); capture and bist add no other boundary miss (`runs/flat-timing.rst`).
- The top's own tree is nine to ten levels deep (about 260 ps from its root at SS); a shallower top
  tree was not tried. Balancing adds the engine's latest register from its slow view, not the mean
  of its port registers (review row K6).
- The cell count is 47% over the planned 183,000 (`runs/engine-count.rst`).
- Six surviving mutants (two engine, four top) stay listed with their reasons in `runs/mutants.rst`;
  no test that the specification supports kills them.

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
takes the engine through placement with the project's flow and floorplan checks, writes the
engine's placed timing views, and runs sign-off's early checks on the placed engine and the
synthesised top. A dry run of `.ci/run` from a clean clone of commit `d717e3a`, with an empty
`HOME` and 8 flow threads, took 26 minutes (12 steps passed) while a top ECO shared the machine.

The full build and sign-off is `make signoff`: the engine to GDS, its ECO stage and views, the top
to GDS and its ECO stage, sign-off of each level (each renews `runs/signoff.csv`), the scan hand-off
and shift simulation and the BIST simulation beside the top's sign-off, then the project's own
target checks, flat timing, the IR report and the hand-off views. It fails where any step fails,
and `make signoff FROM=step` resumes it at a step. Make `build/` a link to a folder outside the
checkout before a long run. Each flow stage, and the ECO stage, is rerun when the content of its
inputs changes (`scripts/stage_inputs.py`, `scripts/eco_stage.sh`), not their dates. On this
machine the engine takes about 35 minutes to GDS and 15 for its ECO, the top about 80 to GDS, up to
70 for its ECO and 35 for its sign-off.

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.
