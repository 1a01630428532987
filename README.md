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

The engine is signed off; the top is not. The figures below come from one `make signoff` run from
start to end at commit `a4791be`, in a clean clone whose `build/` held the previous pass's results
with identical inputs: engine run E16 (its ECO stage, run again at that commit, repeated E16
exactly) and top run T11. The top's ECO stage ran its second round and stopped in routing at 30
violations, so the top's sign-off judged T11 as the flow routed it, as in the previous pass, and
recorded the same figures (`runs/signoff.rst`). The scan and BIST simulations passed, and the own
checks failed on the column offsets (below). Flat timing, the IR report and the hand-off views
passed and repeated the previous pass's figures: `signoff.sh: 2 failed (encoder-eco targets) in
16162 s`.

- Engine E16: `SIGNOFF PASS engine: 28 passed` (setup +13.6 ps, hold +4.0 ps at FF).
- Top T11: `SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical`,
  every open item in `signoff/pending`. DRC, LVS, IR (1.18%), equivalence, rtl, gate-level
  simulation, mutants and the goals pass.
- Top ECO, second round (`runs/eco.rst`): it now times the scan outputs as the shift mode does
  and drops the non-default rule of the nets whose wires it keeps. Its repairs met every item on its
  estimates (setup +14.9 ps with the scan outputs, hold +3.0 ps, no slew pin). Its router stopped at
  30 violations, against 213 in the first round: shorts beside its new hold buffers. In a
  scratch session, rerouting the nets around those 30 from the stage's failed database routed it
  to 0. Its extraction then read setup -52.3 ps (`scan_out[2]`, -110.4 ps before the ECO), hold
  -4.6 ps and 1 slew pin. A further round of the stage on that layout (scratch, one pass) routed to
  0 and read setup -24.2 ps (`scan_out[2]` alone) and hold -2.8 ps on its own extraction. Both are
  trials and were not signed off. The stage's retry now does the same reroute (commit `c961640`)
  and its clock step no longer reuses buffer names (`dfb9faf`); neither has run inside `make
  signoff`, so a rebuild at the current commit reruns the top's ECO stage and differs from the
  recorded run there.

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

- One `make signoff` ran from start to end at a single commit (`a4791be`); the previous pass ran in
  three pieces. The engine is signed off in it (E16).
- Stage restarts: a run whose inputs were all unchanged no longer rebuilds the top from synthesis
  because the engine's views were written again with the same content. The kept results, logs and
  reports of a level are now dated in their order at each run (`scripts/stage_inputs.py`). A dry run
  of the top's flow had listed every stage from Yosys on before the change.
- The cause of the top ECO's stuck routing in its first round: the router run on a routed layout
  reads the kept wires of the 43 rule nets (clock trees' upper levels, the trunk) as breaking their
  double spacing beside the rails. On T11's untouched layout it found 73 violations with the
  rules and none without. The stage drops the rule on kept nets, and its stuck count fell from 213
  to 30.
- The scan outputs' shift setup is now seen by the top's ECO: an output delay at the flow's period
  gives each scan output the slack that the shift mode gives it. On T11 it read the seven shift
  misses to within 0.6 ps of sign-off.

Open, with the best figure and cause of each (`signoff/pending`, `runs/signoff.rst`):

- Top ECO routing: the second round stopped at 30 shorts on M2 and M3 beside its new hold buffers,
  after two reroutes of the 51 named nets came back to the same 30. The stage's retry now also
  reroutes the nets of every cell within 2 um of a violation. That reroute routed the failed
  database to 0 in a scratch session, but has not run inside the stage. This is the fourth ECO
  round on the top that did not route (T10 twice, T11 twice).
- The trial's extraction shows that one ECO pass does not close the top: setup -52.3 ps at
  `scan_out[2]` (the stage's estimate had been +14.9 ps on that long route), -5.9 ps at a column-0
  index valid, hold -4.6 ps, one slew pin at 351 ps. A further round of the stage on the trial
  layout (scratch, after a fault in its clock step was mended) routed to 0 and read setup -24.2 ps
  (`scan_out[2]` alone) and hold -2.8 ps (three scan inputs) on its own extraction. The scan-output
  route from engine 4 to the east channel is the one that the repair's estimates do not close.
- T11's misses as routed (sign-off): setup -25.4 ps (1 endpoint), hold -14.4 ps at FF and -22.2 ps
  at `scan_in[1]` in shift, `scan_out[2]` -109.9 ps in shift (engine 4's chains end across the die
  from the scan ports in the east channel), 9 slew pins (389 ps), port skew 61.0 ps against 50.
  Ending each chain in a top segment near the ports (scan stitching) would shorten the scan route;
  not tried.
- Column registers against the engines' port registers (own check, at most 8 ps): T11 at SS reads -11.8, -4.5, +13.2 and +24.3 ps for columns 0 to 3 (FF -17.3, -12.7, +1.1 and +9.2 ps). The engines are now reached alike (pins within 2.4 ps), so the spread is the top's own: the column registers of column 3 sit about 36 ps after those of column 0 on the top's tree, which the leaf balancing does not equalise by column.
- Flat timing of E16 with T11: boundary setup met in every mode (+66.2 ps at SS in func), boundary hold -14.5 ps at FF from engine 7 into column 3's late registers (-3.0 ps in T10), and the top's own misses as in its sign-off; in shift the scan ports read worse than in sign-off against the flat reference register (`scan_out[2]` -143.0 ps). The run and the causes traced on T10 are in `runs/flat-timing.rst`.
- The engine views carry no OCV derate, so flat timing stays the check of the boundary.
- The one site of padding for the ECO's new cells did not stop the router losing the access of the
  same untouched pin as in the first round (`u_axi_writer...data[4]/SI`); the stage's DRT-1231
  retry routed on. The cause is not known.
- The flow's own constraints still leave the scan outputs' setup to the shift mode (a false path at
  1 ns); only the ECO times it. Moving the equivalent output delay into the constraints would rerun
  the top from synthesis, and was left for the next top run.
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
synthesised top. A dry run of `.ci/run` from a clean clone of commit `4c02b86`, with an empty
`HOME` and 8 flow threads, passed 12 of 12 steps in 31 minutes while trial ECO rounds and flat
timing shared the machine (`test: 12 passed, 0 failed in 1846 s`).

The full build and sign-off is `make signoff`: the engine to GDS, its ECO stage and views, the top
to GDS and its ECO stage, sign-off of each level (each renews `runs/signoff.csv`), the scan hand-off
and shift simulation and the BIST simulation beside the top's sign-off, then the project's own
target checks, flat timing, the IR report and the hand-off views. It fails where any step fails,
and `make signoff FROM=step` resumes it at a step. Make `build/` a link to a folder outside the
checkout before a long run. Each flow stage, and the ECO stage, is rerun when the content of its
inputs changes (`scripts/stage_inputs.py`, `scripts/eco_stage.sh`), not their dates. On this
machine the engine takes about 35 minutes to GDS, 15 for its ECO and 20 for its sign-off, and the
top about 85 to GDS and 55 to 65 for its sign-off. The top's ECO ran 68 minutes on T10 and 100 on
T11 before each was stopped in routing, and 122 minutes in its second round on T11 before it
stopped itself at 30 violations.

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.
