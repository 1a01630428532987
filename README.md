# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Top T13 after its ECO round, the top placed, clocked and routed against the engine's views with the engine's OCV (the final placement picture that the flow's finishing stage drew): eight engines in two rows, the column stages in the channel between them, the keep-out at two thirds of the width, and on the south edge the scan ports of chains 0 to 17 between engines 4 and 5, the clock and TAP in the centre channel, and the other scan ports in the east channel](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst` (release 1.1 is drafted in `doc/release-1.1.rst` and not yet cut). Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

The engine's timing views now carry the engine's own OCV on their setup and hold values, and the
fast and typical views give each output's earliest clock-to-output arrival (`runs/flat-timing.rst`,
"The boundary miss at FF traced to the engine's views"). Without them the top read hold from an
engine into a column register up to 9 ps better than flat timing did, which left the last boundary
miss (-5.6 ps at FF) unseen by the top's ECO. The top was rebuilt against the new views (run T13)
and repaired by one round of the committed ECO stage, whose first routing attempt now runs without
DRT-1231. These results come from an incremental run at commits `0982a1e` to `ee460d0` (the build folder of the
`make signoff` at `739a858`, every stage kept or rerun by content, the sign-off steps run by hand
with `--record`), not yet from one `make signoff` of a clean checkout:

- Engine E16 (kept; its ECO stage rebuilt the same database by SHA-256): `SIGNOFF PASS engine: 27
  passed` (setup +13.6 ps, hold +4.0 ps at FF; noise coding is now its sign-off workload).
- Top T13 after its ECO round: `SIGNOFF PASS encoder: 28 passed`: setup +11.3 ps at SS, hold +3.1 ps
  at FF, port skew 40.9 ps against 50, the slowest clock pin 47.2 ps at TT, IR 1.244%, 379.39 mW.
  Both runs read `lock` as not applicable, because the checkout of that run stood beside no copy of
  the locked limits; CI's run of the lock check at `ee460d0` passed.
- Flat timing (`FLAT_STRICT=1`, now part of the verdict of `make signoff`): setup met in every
  session, and every path across the boundary meets hold (+3.9 ps at FF, +16.8 ps at SS; T12 round
  9: -5.6 ps). It fails on one input port in shift at SS (`scan_in[35]` -6.3 ps), whose input
  delay counts from an engine register that the flat session picks as its reference.
- Scan shift and BIST simulations on the final netlists passed.

The release run, one `make signoff` of the release commit from an empty `build/`, has not been made.

The figures below come from E16 and from T12 after its ECO round 9, both from `make signoff` at
`739a858` (`runs/signoff.rst`), unless the row names another run.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 10% on the SRAMs, every mode and corner: engine | setup +13.6 ps, hold +4.0 ps at FF | E16, sign-off |
| The same for the top | setup +10.59 ps at SS (func and bist; +150.2 ps in shift and capture), hold +1.6 ps at FF (+16.9 ps at SS); T12 as the flow routed it: setup -23.0 ps, hold -6.8 ps | T12 after ECO 9, sign-off |
| Slew at most 320 ps | met at both levels (T12 as routed: 8 pins over, worst 587 ps) | E16, T12 after ECO 9 |
| Clock-pin slew at TT at most 60 ps; port registers within sign-off's bound of their mean | engine met; top: slowest clock pin 47.1 ps at TT, port registers up to 41.0 ps from their mean against 50 (T12 as routed: 124.4 ps and 57.6 ps) | E16, T12 after ECO 9 |
| Engine insertion delay at most 300 ps at SS | 280 ps | E16 |
| Engine registers at most 650 ps from the top's clk port at SS | engine clock pins at 313.0 to 326.4 ps, and 341.6 and 342.6 ps for engines 3 and 7 behind the column step's buffers (own clock check), plus 280 ps: at most about 623 ps | E16, T12 after ECO 9 |
| Column registers within 8 ps of the engines' port registers, every mode at SS and FF (own clock check) | all 64 readings pass: +2.0 to +7.1 ps at SS, -2.0 to -6.0 ps at FF | T12 after ECO 9 |
| Static IR within 3% at 1.25 times the heavier workload (engine's share 0.6%, top's 1.8% at its own power) | noise coding is the heavier at both levels: engine 0.513% (3.59 mV), top 1.244% (8.71 mV) at their own power; sum at 1.25 times 2.103% on VDD and 2.148% on VSS (`runs/ir-report.txt`) | E16, T12 after ECO 9 (power and ir of both workloads, `runs/ir-workloads.rst`) |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | bench `test=workload` |
| Engine utilization 53% (own check 51% to 55%) within an outline of at most 18,700 um2 | 53.9% in 18,646 um2 | E16 |
| Clock tree and hold buffers within 10% of the placed cell area | hold buffers 3.4% (engine) and 6.18% (top, 4,088 cells) of the cell area (own check) | E16, T12 after ECO 9 |
| SLVT at most 25% of cells | 5.4% (engine), 6.9% (top), own check | E16, T12 after ECO 9 |
| 36 chains within 2%, lockups at every crossing | 36 chains of 1,439 to 1,442 flip-flops, 41 lockup latches at the top and 77 lockup crossings, none missing (own check); the scan shift simulation flushes all 36 chains on the final netlists (`make scan-sim`, 550 s) | T12 after ECO 9, E16 |
| BIST under 20,000 cycles; full BIST from the TAP on the final netlists | 5,122 cycles in the engine bench; the full BIST from the TAP passes on the final netlists (`make bist-sim`, 482 s) | E16, T12 after ECO 9 |
| Coverage 90% of lines and branches | engine 99.8% and 99.7%, encoder 99.4% and 98.7% | sign-off `coverage`, `make signoff` at `739a858` |
| Mutants: 26 of 30 and 14 of 20 | engine 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (96.7% and 100% at both levels), survivors engine 20 and top 11 | sign-off `mutants` at `b0664ab` (`--only`, CI's checks) |
| Die area at most 18,700 um2 (engine) and 228,500 um2 (top) | 18,646 and 227,962 um2 | sign-off `goals` |
| About 183,000 placed cells: engines of about 21,000, a top of 15,000 | placed before the clock tree: engine 30,167, top 28,927, 270,263 in all (the own cell check run by hand on each level's `3_place.odb`); final cells with the clock trees and hold buffers: engine 34,514, top 38,266, 314,378 in all (own check) | E16, T12 after ECO 9 |

## What is closed and what is open

Closed in this pass:

- The boundary hold miss at FF, at its cause: the engine's views lacked the engine's OCV on their
  checks and gave each output its latest arrival. With the new views the top reads those paths
  within 1 ps of flat timing, its ECO repairs them, and flat timing of E16 with T13 meets hold on
  every path across the boundary in every mode at both corners (`runs/flat-timing.rst`). Setup
  across the boundary did not shrink (+75.8 ps at SS).
- Flat timing is part of the verdict of `make signoff` (`FLAT_STRICT=1`); the script fails on the
  round-9 layouts, which read -5.6 ps.
- The top's ECO stage takes out the wires of nets cut at one of their own pins before it routes, so
  that its first attempt routes without DRT-1231 (T13: 6 nets, no retry); a retry is logged as a
  failure of the first attempt (`runs/eco.rst`).
- Power and static IR of both levels under both workloads of the specification, noise coding and
  BIST on every SRAM: noise coding is the heavier at both levels and is now each level's sign-off
  workload; at 1.25 times it the two levels' drops add to 2.10% on VDD and 2.15% on VSS
  (`runs/ir-workloads.rst`, on the 739a858 layouts).
- Four of the six surviving mutants are caught by bench checks of rules that the specification now
  states (SRAM enables per collar, no SRAM enabled in scan mode, the status word held from request
  to acknowledge, the cycle of the first dropped beat after a time-out): mutants 29 of 30 and 20 of
  20 at both levels (`runs/mutants.rst`).
- The specification states the planned size from the placed counts (about 270,000 cells).
- `make signoff` compares the sign-off figures with the committed `runs/signoff.csv` (the `record`
  check) instead of renewing it; the file was renewed with `--record` from the T13 runs.
- CI dry run of `.ci/run` from a clean clone of `ee460d0` with an empty `HOME`: 12 of 12 in 1,795 s
  while the top's sign-off shared the machine.

Open, with the best figure and cause of each (`signoff/pending`, `runs/flat-timing.rst`):

- Flat timing fails strictly on `scan_in[35]` in shift at SS (-6.3 ps on T13). The flat session
  counts input delays from a register that it picks among all registers, an engine register 107.7
  ps before the column register that captures; the top's ECO repairs its input ports with their
  minimum input delay 25 ps early, which was enough on T12 (+12.5 ps) but not here. A trial with 35
  ps repaired 14 more endpoints but left this one at -7.1 ps, so the stage does not see it failing
  on its own reading (`runs/eco.rst`); the cause was not traced, and the trial is not in the
  committed flow.
- Release 1.1 is not cut: the clean `make signoff` of the release commit, the `--release` runs of
  both levels and the final release notes wait for the item above.
- The slow view gives the latest clock-to-output arrival and the fast and typical views the
  earliest, because a Liberty view holds one arc a pin (a second arc was read at the first one's
  values): the top reads hold at SS and setup at FF and TT at the engine's outputs up to 12.2 ps
  optimistic. Flat timing reads both in full and meets them.
- Balancing still adds the latest register of the engine's slow view, not the port registers' mean
  (review K6); the ECO's column step corrects the column registers after routing.
- The top's own tree is nine to ten levels deep (about 260 ps from its root at SS); a shallower tree
  was not tried.
- The cell count is over the first estimate of 183,000 (270,263 placed before the clock tree at
  `739a858`); the specification now plans about 270,000 (`runs/engine-count.rst`). No throughput at
  six or seven engines was measured: seven engines cannot be built without an RTL change, and the
  six-engine bench copy stalled (recorded there).
- Two surviving mutants (engine 20, top 11) keep their listed reasons (`runs/mutants.rst`).
- The SRAM models' power is nearly constant and above the specification's figures for the row
  buffers, so the engine's drop barely moves between workloads (`runs/ir-workloads.rst`).
- The integration notes give the figures of the 739a858 layouts (power and IR from the runs of both
  workloads); they are renewed from the release run.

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
synthesised top. A dry run of `.ci/run` from a clean clone of commit `ee460d0`, with an empty `HOME` and 8 flow
threads, passed 12 of 12 steps in 30 minutes while the top's sign-off shared the machine
(`test: 12 passed, 0 failed in 1795 s`).

The full build and sign-off is `make signoff`: the engine to GDS, its ECO stage and views, the top
to GDS and its ECO stage, sign-off of each level (each compares its figures with the committed
`runs/signoff.csv`; renew the file with `signoff run --record` after a change that moves them), the
engine's and the top's power and IR under BIST, the scan hand-off
and shift simulation and the BIST simulation beside the top's sign-off, then the project's own
target checks, flat timing, the IR report and the hand-off views. It fails where any step fails,
and `make signoff FROM=step` resumes it at a step. Make `build/` a link to a folder outside the
checkout before a long run. Each flow stage, and the ECO stage, is rerun when the content of its
inputs changes (`scripts/stage_inputs.py`, `scripts/eco_stage.sh`), not their dates. On this
machine the engine takes about 35 minutes to GDS, 15 for its ECO and 20 to 25 for its sign-off,
and the top about 85 to 110 to GDS (T12: 111 minutes with other runs beside it) and 55 to 65 for
its sign-off. The top's ECO ran 68 minutes on T10 and 100 on T11 before each was stopped in
routing, 122 minutes in its second round on T11 before it stopped itself at 30 violations, and
118 minutes on T12 before it was stopped in its second retry; T12's third round routed in 48
minutes and its seventh in 44. Each router of the top needs 15 to
19 GB: run no more than two at once on this machine's 47 GB.

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.
