# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Top T12 after its sixth ECO round, the layout that the committed ECO stage builds (the final placement picture that the flow's finishing stage drew): eight engines in two rows, the column stages in the channel between them, the keep-out at two thirds of the width, and on the south edge the scan ports of chains 0 to 17 between engines 4 and 5, the clock and TAP in the centre channel, and the other scan ports in the east channel](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst`. Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

Both levels are signed off in one `make signoff` at commit `f2a512a`, on E16 and on T12 after its
sixth ECO round, the layout that the committed ECO stage builds: `SIGNOFF PASS engine: 28 passed`
and `SIGNOFF PASS encoder: 29 passed` (`runs/signoff.rst`). The run was made in a scratch clone
whose `build/` held E16's and T12's flow stages and round 6, which that clone had built with the
stage of `f2a512a`; the engine's ECO stage ran again and repeated E16 exactly, and every other
flow and ECO stage was kept by content:

    === engine-eco: passed in 734 s         (E16 repeated exactly)
    === engine-views: passed in 145 s
    === encoder-gds: passed in 168 s        (T12's flow stages kept)
    === encoder-eco: passed in 50 s         (round 6 kept)
    === signoff-engine: passed in 1013 s    SIGNOFF PASS engine: 28 passed
    === signoff-encoder: passed in 3064 s   SIGNOFF PASS encoder: 29 passed
    === scan-sim: passed in 557 s
    === bist-sim: passed in 528 s
    === targets: FAILED in 468 s            (20 passed, 4 failed: the column-register offsets at FF)

Flat timing (2,289 s), the IR report (61 s) and the hand-off views (73 s) then passed in the same
run: `signoff.sh: 1 failed (targets) in 7855 s`. The run before it, `make signoff` at `7c45d5e` on T12 after its third ECO round, also
passed both levels and ran every step (7,200 s; flat timing, IR report and hand-off passed; targets
16 passed, 8 failed).

- Engine E16: `SIGNOFF PASS engine: 28 passed` (setup +13.6 ps, hold +4.0 ps at FF).
- Top T12 after its sixth ECO round: `SIGNOFF PASS encoder: 29 passed`: setup +10.65 ps at SS,
  hold +1.6 ps at FF, port skew 41.0 ps against 50, the slowest clock pin 47.1 ps at TT against
  60, no slew pin over 320 ps, DRC, LVS, IR (1.18%), equivalence, rtl, gate-level simulation,
  crossings, levels and the goals.
- The column step of round 6 reads both corners as the own clock check does and sized the clock-pin
  buffers of engines 3 and 7 by trial (BUFx6f): their columns moved from -13.1 and -13.7 ps at SS
  to +2.9 and +2.2 ps. The own column check now passes 48 of its 64 readings (32 on round 3);
  columns 0, 1, 4 and 5 still fail at FF.

The figures below come from E16 and from T12 after its sixth ECO round, both from `make signoff`
at `f2a512a` (`runs/signoff.rst`), unless the row names another run; the engine's flow stages are
E15's.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 10% on the SRAMs, every mode and corner: engine | setup +13.6 ps, hold +4.0 ps at FF | E16, sign-off |
| The same for the top | setup +10.65 ps at SS (func and bist; +150.2 ps in shift and capture at round 3), hold +1.6 ps at FF (+14.2 ps at SS at round 3); T12 as the flow routed it: setup -23.0 ps, hold -6.8 ps | T12 after ECO 6, sign-off |
| Slew at most 320 ps | met at both levels (T12 as routed: 8 pins over, worst 587 ps) | E16, T12 after ECO 6 |
| Clock-pin slew at TT at most 60 ps; port registers within sign-off's bound of their mean | engine met; top: slowest clock pin 47.1 ps at TT, port registers up to 41.0 ps from their mean against 50 (T12 as routed: 124.4 ps and 57.6 ps) | E16, T12 after ECO 6 |
| Engine insertion delay at most 300 ps at SS | 280 ps | E16 |
| Engine registers at most 650 ps from the top's clk port at SS | engine clock pins at 321.2 to 326.4 ps, and 341.6 and 342.6 ps for engines 3 and 7 behind the column step's buffers (own clock check), plus 280 ps: at most about 623 ps | E16, T12 after ECO 6 |
| Static IR: engine's share 0.6%, top's 1.8% | engine 0.51% (3.59 mV); top 1.18% (8.28 mV) in sign-off's IR check, with the image-coding workload | E16, T12 after ECO 6 (sign-off) |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | bench `test=workload` |
| Engine utilization 53% (own check 51% to 55%) within an outline of at most 18,700 um2 | 53.9% in 18,646 um2 | E16 |
| Clock tree and hold buffers within 10% of the placed cell area | hold buffers 3.4% (engine) and 6.16% (top, 4,068 cells) of the cell area (own check) | E16, T12 after ECO 6 |
| SLVT at most 25% of cells | 5.4% (engine), 6.9% (top), own check | E16, T12 after ECO 6 |
| 36 chains within 2%, lockups at every crossing | 36 chains of 1,439 to 1,442 flip-flops, 41 lockup latches at the top and 77 lockup crossings, none missing (own check); the scan shift simulation flushes all 36 chains on the final netlists (`make scan-sim`, 557 s) | T12 after ECO 6, E16 |
| BIST under 20,000 cycles; full BIST from the TAP on the final netlists | 5,122 cycles in the engine bench; the full BIST from the TAP passes on the final netlists (`make bist-sim`, 528 s) | E16, T12 after ECO 6 |
| Coverage 90% of lines and branches | engine 99.8% and 99.7%, encoder 99.4% and 98.7% | sign-off `coverage`, run at `00b09ff` |
| Mutants: 26 of 30 and 14 of 20 | engine 28 of 30 and 20 of 20, top 28 of 30 and 18 of 20 (93.3% and 100%, 93.3% and 90.0%), the same six survivors | sign-off `mutants`, run at `00b09ff` |
| Die area at most 18,700 um2 (engine) and 228,500 um2 (top) | 18,646 and 227,961 um2 | sign-off `goals` |
| About 183,000 placed cells: engines of about 21,000, a top of 15,000 | final cells with the clock trees and hold buffers: engine 34,514, top 38,246 (own check), 314,358 in all; the count before the clock tree was not read for these runs (T10: engine 30,167, top 27,760) | E16, T12 after ECO 6 |

## What is closed and what is open

Closed in this pass:

- One `make signoff` with both levels passing: commit `7c45d5e` (T12 after round 3, 7,200 s,
  every step run), then commit `f2a512a` (T12 after round 6, the layout that the committed stage
  builds) (`runs/signoff.rst`).
- The column step of the top's ECO stage reads the column registers and the engine's clock pin as
  the own clock check does (midpoint of early and late arrival, at SS and at FF, from the timer's
  paths at each pin) and sizes a late engine's clock-pin buffer by trial. On T12 its reading
  matched the own check to 0.1 ps; its sixth round routed and moved engines 3 and 7 from -13.1 and
  -13.7 ps at SS to +2.9 and +2.2 ps (FF: -2.7 and -3.7 ps) (`f2a512a`, `runs/eco.rst`).

Open, with the best figure and cause of each (`signoff/pending`, `runs/signoff.rst`, `runs/eco.rst`):

- Column registers against the engines' port registers (own check, at most 8 ps), T12 after ECO 6:
  every column passes at SS (-3.5 to +6.9 ps); at FF columns 2, 3, 6 and 7 pass (-2.2 to -3.7 ps)
  and columns 0, 1, 4 and 5 read -9.9 to -11.4 ps. Their offset moves 7 to 9 ps between the
  corners (the top's path to an engine pin is mostly wire, the engine's tree mostly cells). Three
  attempts are listed in `signoff/pending`: one buffer size at SS (round 3), leaf delays sized by
  trial at both corners (rounds 4 and 5: within 6.8 ps on the step's reading, but routing stopped
  at 10 and 15 violations in the column channel), and clock-pin buffers sized by trial (round 6,
  kept). The step's leaf delays stay in the script, off.
- Flat timing of E16 with T12 after ECO 6 (own check, `runs/flat-timing.rst`, `make signoff` at
  `f2a512a`): setup met in every session; hold -5.6 ps at FF on three paths from engine 2 into
  column 2, where the engine views carry no OCV, and -6.2 ps at SS on `m_axi_wready` to
  `u_axi_writer.m_axi_wlast`, read against the flat session's own port-budget reference (round 3:
  -0.3 ps; sign-off reads +14.2 ps). The scan ports meet in shift.
- The engine views carry no OCV derate, so flat timing stays the check of the boundary.
- DRT-1231 (a pin without access, `u_apb_regs.status_copy[83]/SE`) stops the router's first
  attempt in every top ECO round and in a fresh router session on T12's untouched layout; the
  stage's retry routes on. The cause is not known.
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
synthesised top. A dry run of `.ci/run` from a clean clone of commit `051dd1d`, with an empty
`HOME` and 8 flow threads, passed 12 of 12 steps in 21 minutes while the flat timing of `make
signoff` shared the machine (`test: 12 passed, 0 failed in 1289 s`).

The full build and sign-off is `make signoff`: the engine to GDS, its ECO stage and views, the top
to GDS and its ECO stage, sign-off of each level (each renews `runs/signoff.csv`), the scan hand-off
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
minutes. Each router of the top needs 15 to
19 GB: run no more than two at once on this machine's 47 GB.

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.
