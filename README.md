# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Top T11 as routed by the flow (its final placement picture): eight engines in two rows, the spine's cells between them, the keep-out at two thirds of the width](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst`. Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

The engine is signed off; the top is not. Both come from one `make signoff` in a clean checkout
whose `build/` started from the engine's earlier flow stages with identical inputs (engine run E16,
top run T11). The run started at commit `6d13e30`; its engine sign-off read the pending file of
`e6b5cb4`, the top's ECO stage ran the script of `62b8cca`, and the top's sign-off and the later
steps ran at `6dc5739` (`make signoff FROM=signoff-encoder`), after the top's ECO had been stopped.
`runs/signoff.rst` gives each step. Of the later steps, the scan and BIST simulations, flat
timing, the IR report and the hand-off views passed, and the own checks failed on the column
offsets (below): `signoff.sh: 1 failed (targets) in 6385 s` for the resumed part.

- Engine E16: `SIGNOFF PASS engine: 28 passed` (setup +13.6 ps, hold +4.0 ps at FF). The current
  ECO stage keeps a wire estimate on the nets that its repairs touch, and its first pass repaired
  the SRAM write-data hold miss that E15's older stage had left; its own extraction then confirmed
  it.
- Top T11: `SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical`, every open item in `signoff/pending`. DRC, LVS, IR (1.18%), equivalence, rtl, gate-level simulation, mutants and the goals pass. The ECO stage repaired every timing, slew and port-skew item on its
  own estimates (setup +22.7 ps, hold +3.0 ps, no slew pin) but its routing stopped at 213
  violations, as T10's had at 214, so the top was signed off as the flow routed it. The misses stand
  in `signoff/pending`.

The figures below come from E16 and T11 (`runs/signoff.rst`); the engine's flow stages are E15's.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 10% on the SRAMs, every mode and corner: engine | setup +13.6 ps, hold +4.0 ps at FF | E16, sign-off |
| The same for the top | setup -25.4 ps (1 endpoint, reset synchroniser to a column-0 register); hold -14.4 ps at FF (22 endpoints) and -22.2 ps at `scan_in[1]` in shift; `scan_out[2]` -109.9 ps in shift (7 of 383 scan outputs) | T11 as routed, sign-off |
| Slew at most 320 ps | engine met; top 9 pins over at SS, worst 389 ps (T10: 186 pins, 562 ps) | E16, T11 |
| Clock-pin slew at TT at most 60 ps; port registers within sign-off's bound of their mean | engine met; top clock-pin slew met, port registers up to 61.0 ps from their mean against 50 (53 of 564) | E16, T11 |
| Engine insertion delay at most 300 ps at SS | 280 ps | E16 |
| Engine registers at most 650 ps from the top's clk port at SS | engine pins at 319.9 to 322.3 ps (2.4 ps apart; 40.7 ps in T10) plus 280 ps, about 600 ps | T11 |
| Static IR: engine's share 0.6%, top's 1.8% | engine 0.51% (3.59 mV); top 1.18% (8.3 mV), with the image-coding workload | E16, T11 |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | bench `test=workload` |
| Engine utilization 53% (own check 51% to 55%) within an outline of at most 18,700 um2 | 53.9% in 18,646 um2 | E16 |
| Clock tree and hold buffers within 10% of the placed cell area | hold buffers 3.4% (engine) and 6.2% (top) of the cell area (own check) | E16, T11 |
| SLVT at most 25% of cells | 5.4% (engine), 6.9% (top), own check | E16, T11 |
| 36 chains within 2%, lockups at every crossing | 36 chains of 1,439 to 1,442 flip-flops, 41 lockup latches at the top and 77 lockup crossings, none missing (own check); the scan shift simulation flushes all 36 chains on the final netlists (`make scan-sim`, 622 s) | T11, E16 |
| BIST under 20,000 cycles; full BIST from the TAP on the final netlists | 5,122 cycles in the engine bench; 5,125 cycles at each engine's ports in the full BIST from the TAP on the final netlists, which passes with good SRAMs and names exactly the macro of a stuck bit (`make bist-sim`) | E16, T11 |
| Coverage 90% of lines and branches | engine 99.8% and 99.7%; encoder 99.4% and 98.7% | sign-off `coverage` |
| Mutants: 26 of 30 and 14 of 20 | engine 28 of 30 and 20 of 20; top 28 of 30 and 18 of 20 | sign-off `mutants` |
| Die area at most 18,700 um2 (engine) and 228,500 um2 (top) | 18,646 and 227,961 um2 | sign-off `goals` |
| About 183,000 placed cells: engines of about 21,000, a top of 15,000 | final cells with the clock trees and hold buffers: engine 34,514, top 38,267, 314,379 in all; the count before the clock tree was not read for these runs (T10: engine 30,167, top 27,760) | E16, T11 |

## What is closed and what is open

Closed in this pass:

- The engine is signed off (E16) by `make signoff` itself, in one round of the current ECO stage.
- The top's clock trunk no longer crosses the keep-out. Its line runs 4 um north of it, and each
  column drops to the middle through a repeater of its own. The engine pins are 2.4 ps apart at SS
  (40.7 ps in T10, column 2 late by 36 ps); the cost is about 33 ps more latency
  (`runs/encoder-clock-tree.rst`).
- A repair slew margin of 20% at the top: the flow's layout now has 9 pins over the limit (186 in
  T10), and the clock-pin slew check passes without the ECO.
- The causes of the flat misses of E15 and T10 were traced (`runs/flat-timing.rst`): the boundary
  hold miss is mostly the engine's OCV, which the views leave out (11.3 ps), and the shift scan-port
  differences come from the port budget's reference register.
- The ECO stage's router runs stop after 24 iterations, and its reroute of the named nets was run:
  on T10 it came back to exactly 214 violations (`runs/eco.rst`).

Open, with the best figure and cause of each (`signoff/pending`, `runs/signoff.rst`):

- Top ECO routing: on T10 and T11 alike the stage's detailed routing stops at about 213 violations
  that no reroute of signal nets removes. On T11 151 of them are M2 spacing, most between rerouted
  clock nets (the tree's root nets and the trunk, which carry a double-spacing rule) and the supply
  rails, and the router also lost pin access twice in the crowded AXI writer (DRT-1231). Until
  it routes, the top keeps the flow's own misses above. The next steps are a layer range above M2
  for the clock nets that the stage reroutes, and placement padding for the stage's new cells.
- `scan_out` in shift at SS: -109.9 ps. Engine 4's chain leaves column 0 and runs across most of the die's
  width to the scan ports in the east channel, and the engines are clocked 33 ps later than in
  T10. Ending each chain in a top segment near the ports (scan stitching) would shorten the route;
  not tried.
- Column registers against the engines' port registers (own check, at most 8 ps): T11 at SS reads -11.8, -4.5, +13.2 and +24.3 ps for columns 0 to 3 (FF -17.3, -12.7, +1.1 and +9.2 ps). The engines are now reached alike (pins within 2.4 ps), so the spread is the top's own: the column registers of column 3 sit about 36 ps after those of column 0 on the top's tree, which the leaf balancing does not equalise by column.
- Flat timing of E16 with T11: boundary setup met in every mode (+66.2 ps at SS in func), boundary hold -14.5 ps at FF from engine 7 into column 3's late registers (-3.0 ps in T10), and the top's own misses as in its sign-off; in shift the scan ports read worse than in sign-off against the flat reference register (`scan_out[2]` -143.0 ps). The run and the causes traced on T10 are in `runs/flat-timing.rst`.
- The engine views carry no OCV derate, so flat timing stays the check of the boundary.
- The top's own tree is nine to ten levels deep (about 260 ps from its root at SS); a shallower top
  tree was not tried.
- The cell count is over the planned 183,000 (`runs/engine-count.rst`).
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
synthesised top. A dry run of `.ci/run` from a clean clone of commit `f7ce743`, with an empty
`HOME` and 8 flow threads, took 23 minutes (12 steps passed) while flat timing shared the machine.

The full build and sign-off is `make signoff`: the engine to GDS, its ECO stage and views, the top
to GDS and its ECO stage, sign-off of each level (each renews `runs/signoff.csv`), the scan hand-off
and shift simulation and the BIST simulation beside the top's sign-off, then the project's own
target checks, flat timing, the IR report and the hand-off views. It fails where any step fails,
and `make signoff FROM=step` resumes it at a step. Make `build/` a link to a folder outside the
checkout before a long run. Each flow stage, and the ECO stage, is rerun when the content of its
inputs changes (`scripts/stage_inputs.py`, `scripts/eco_stage.sh`), not their dates. On this
machine the engine takes about 35 minutes to GDS, 15 for its ECO and 20 for its sign-off, and the
top about 85 to GDS and 55 for its sign-off. The top's ECO ran 68 minutes on T10 and 100 on T11
before each was stopped in routing.

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.
