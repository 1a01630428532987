# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Top T12 after its seventh ECO round, the layout that the committed ECO stage builds (the final placement picture that the flow's finishing stage drew): eight engines in two rows, the column stages in the channel between them, the keep-out at two thirds of the width, and on the south edge the scan ports of chains 0 to 17 between engines 4 and 5, the clock and TAP in the centre channel, and the other scan ports in the east channel](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst`. Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

Both levels are signed off, and every own target check passes, in one `make signoff` at commit
`20a67d4`, on E16 and on T12 after its seventh ECO round, the layout that the committed ECO stage
builds: `SIGNOFF PASS engine: 28 passed`, `SIGNOFF PASS encoder: 29 passed` and `check_targets:
24 passed, 0 failed` (`runs/signoff.rst`). The run was made in a scratch clone whose `build/` held
the engine's (E15's) and T12's flow stages from earlier runs, kept by the content of their inputs; it was not
made from an empty `build/` (that takes about five hours here). The engine's ECO stage ran again
and repeated E16 exactly; the top's ECO stage ran from T12's flow layout:

    === engine-eco: passed in 718 s         (E16 repeated exactly)
    === engine-views: passed in 151 s
    === encoder-gds: passed in 163 s        (T12's flow stages kept)
    === encoder-eco: passed in 2625 s       (round 7, routed in one pass)
    === signoff-engine: passed in 1004 s    SIGNOFF PASS engine: 28 passed
    === signoff-encoder: passed in 3083 s   SIGNOFF PASS encoder: 29 passed
    === scan-sim: passed in 577 s
    === bist-sim: passed in 549 s
    === targets: passed in 463 s            (24 passed, 0 failed)
    === flat-timing: passed in 2300 s
    === ir-report: passed in 65 s
    === handoff: passed in 73 s
    signoff.sh: 0 failed (none) in 9650 s

- Engine E16: `SIGNOFF PASS engine: 28 passed` (setup +13.6 ps, hold +4.0 ps at FF).
- Top T12 after its seventh ECO round: `SIGNOFF PASS encoder: 29 passed`: setup +10.65 ps at SS,
  hold +1.6 ps at FF, port skew 41.0 ps against 50, the slowest clock pin 47.1 ps at TT against
  60, no slew pin over 320 ps, DRC, LVS, IR (1.18%), equivalence, rtl, gate-level simulation,
  crossings, levels and the goals.
- The column step of round 7 also sized the tap buffers at the clock pins of engines 0, 1, 4 and
  5 and the trunk buffers above two pairs of them by trial at both corners: the own column check
  passes all 64 of its readings (48 on round 6, 32 on round 3), within +7.1 ps at SS and -6.0 ps
  at FF against 8 ps.
- Flat timing (own check, not a sign-off item) still reads hold misses on that layout: -5.6 ps at
  FF across the boundary from engine 2, and up to -9.7 ps at SS at top input ports against the
  flat session's own port reference (`runs/flat-timing.rst`). A scratch eighth ECO round on round
  7's final layout, with the stage's new input-port hold step (`bc42fa1`, off by default), brought
  flat timing to +13.5 ps at SS and -2.1 ps at FF, and passed a whole sign-off run of its own
  (`SIGNOFF PASS encoder: 30 passed`, setup +10.83 ps, hold +3.09 ps); it is not in `make
  signoff` (`runs/eco.rst`).
  With that step off, the stage at `bc42fa1` runs the same commands as at `20a67d4`.

The figures below come from E16 and from T12 after its seventh ECO round, both from `make signoff`
at `20a67d4` (`runs/signoff.rst`), unless the row names another run; the engine's flow stages are
E15's.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 10% on the SRAMs, every mode and corner: engine | setup +13.6 ps, hold +4.0 ps at FF | E16, sign-off |
| The same for the top | setup +10.65 ps at SS (func and bist; +150.2 ps in shift and capture at round 3), hold +1.6 ps at FF (+14.2 ps at SS at round 3); T12 as the flow routed it: setup -23.0 ps, hold -6.8 ps | T12 after ECO 7, sign-off |
| Slew at most 320 ps | met at both levels (T12 as routed: 8 pins over, worst 587 ps) | E16, T12 after ECO 7 |
| Clock-pin slew at TT at most 60 ps; port registers within sign-off's bound of their mean | engine met; top: slowest clock pin 47.1 ps at TT, port registers up to 41.0 ps from their mean against 50 (T12 as routed: 124.4 ps and 57.6 ps) | E16, T12 after ECO 7 |
| Engine insertion delay at most 300 ps at SS | 280 ps | E16 |
| Engine registers at most 650 ps from the top's clk port at SS | engine clock pins at 313.0 to 326.4 ps, and 341.6 and 342.6 ps for engines 3 and 7 behind the column step's buffers (own clock check), plus 280 ps: at most about 623 ps | E16, T12 after ECO 7 |
| Column registers within 8 ps of the engines' port registers, every mode at SS and FF (own clock check) | all 64 readings pass: +2.0 to +7.1 ps at SS, -2.0 to -6.0 ps at FF | T12 after ECO 7 |
| Static IR: engine's share 0.6%, top's 1.8% | engine 0.51% (3.59 mV); top 1.18% (8.28 mV) in sign-off's IR check, with the image-coding workload | E16, T12 after ECO 7 (sign-off) |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | bench `test=workload` |
| Engine utilization 53% (own check 51% to 55%) within an outline of at most 18,700 um2 | 53.9% in 18,646 um2 | E16 |
| Clock tree and hold buffers within 10% of the placed cell area | hold buffers 3.4% (engine) and 6.16% (top, 4,068 cells) of the cell area (own check) | E16, T12 after ECO 7 |
| SLVT at most 25% of cells | 5.4% (engine), 6.9% (top), own check | E16, T12 after ECO 7 |
| 36 chains within 2%, lockups at every crossing | 36 chains of 1,439 to 1,442 flip-flops, 41 lockup latches at the top and 77 lockup crossings, none missing (own check); the scan shift simulation flushes all 36 chains on the final netlists (`make scan-sim`, 577 s) | T12 after ECO 7, E16 |
| BIST under 20,000 cycles; full BIST from the TAP on the final netlists | 5,122 cycles in the engine bench; the full BIST from the TAP passes on the final netlists (`make bist-sim`, 549 s) | E16, T12 after ECO 7 |
| Coverage 90% of lines and branches | engine 99.8% and 99.7%, encoder 99.4% and 98.7% | sign-off `coverage`, run at `00b09ff` |
| Mutants: 26 of 30 and 14 of 20 | engine 28 of 30 and 20 of 20, top 28 of 30 and 18 of 20 (93.3% and 100%, 93.3% and 90.0%), the same six survivors | sign-off `mutants`, run at `00b09ff` |
| Die area at most 18,700 um2 (engine) and 228,500 um2 (top) | 18,646 and 227,962 um2 | sign-off `goals` |
| About 183,000 placed cells: engines of about 21,000, a top of 15,000 | final cells with the clock trees and hold buffers: engine 34,514, top 38,246 (own check), 314,358 in all; the count before the clock tree was not read for these runs (T10: engine 30,167, top 27,760) | E16, T12 after ECO 7 |

## What is closed and what is open

Closed in this pass:

- One `make signoff` with both levels passing and every own target check passing: commit
  `20a67d4` (T12 after round 7), with flat timing, the IR report and the hand-off views in the
  same run (`runs/signoff.rst`). Its build folder held earlier stages, kept by content; a run from
  an empty `build/` was not made at this commit.
- Column registers against the engines' port registers (own check, at most 8 ps): the column step
  of the top's ECO stage now also sizes the tap buffer that drives each engine's clock pin and the
  trunk buffer above each pair of engines by trial at both corners (`20a67d4`). A faster tap brings
  the pin earlier at SS by about twice as much as at FF, which moves an early column up at both
  corners with no new cell or net. Round 7 sized four taps and two trunk buffers and routed in one
  pass; all 64 readings pass (+2.0 to +7.1 ps at SS, -2.0 to -6.0 ps at FF), where round 6 left
  columns 0, 1, 4 and 5 at -9.9 to -11.4 ps at FF (`runs/eco.rst`, `runs/own-checks.rst`). The
  margin is small (+7.1 ps against 8).
- The top's ECO digest no longer counts the checkout's path, so another clone keeps its result.
- The change of the flat session's `m_axi_wready` hold (round 3 -0.3 ps, round 6 -6.2 ps) was
  traced to the reference register that the flat session picks for the port budgets
  (`runs/flat-timing.rst`).

Open, with the best figure and cause of each (`signoff/pending`, `runs/signoff.rst`,
`runs/flat-timing.rst`):

- Flat timing of E16 with T12 after ECO 7 (own check, `make signoff` at `20a67d4`): setup met in
  every session. Hold -5.6 ps at FF on two paths from engine 2 into column 2, where the engine
  views carry no OCV derate (so flat timing stays the check of the boundary). Hold at top input
  ports against the flat session's own port reference, a register picked near the mean of all
  registers, the engines' included (533.2 ps at SS; the top's sign-off picks a top register at
  557.1 ps and reads +14.2 ps): `m_axi_wready` to `u_axi_writer.m_axi_wlast` -9.7 ps at SS and
  -1.6 ps at FF, and four `scan_in` ports into column registers -6.2 to -8.5 ps in shift at SS.
  Round 7's earlier engine pins moved that reference 3.5 ps earlier (round 6: -6.2 ps). The top's
  registers stand later than the engines' registers; balancing the top's port registers against
  the whole block's mean was not tried. Repairing the input ports' hold 25 ps early (the stage's
  `ECO_INPUT_HOLD_SHIFT`, scratch round 8 on round 7's final layout and sign-off parasitics) took
  every input-port miss away and the boundary to -2.1 ps at FF (two paths from engine 2); that
  round passed a whole sign-off run of its own but is not the layout that `make signoff` builds.
- No `make signoff` from an empty `build/` at the final commit (about five hours on this machine).
- DRT-1231 (a pin without access, `u_apb_regs.status_copy[83]/SE`) stops the router's first
  attempt in every top ECO round that starts from T12's flow layout, and the stage's retry routes
  on. The cause is now traced (`runs/eco.rst`, "Pin access of u_apb_regs.status_copy[83]/SE"): the
  net's kept M2 wire has a truncated end exactly on a boundary of the router's first-iteration
  workers, and the worker on the far side holds none of the pin's access points. Re-encoding that
  one end let a scratch first iteration run through with 0 violations. Taking out such nets' wires
  before the first attempt was not put into the stage.
- The top's own tree is nine to ten levels deep (about 260 ps from its root at SS); a shallower top
  tree was not tried.
- The cell count is over the planned 183,000 (`runs/engine-count.rst`).
- Six surviving mutants (two engine, four top) stay listed with their reasons in `runs/mutants.rst`;
  no test that the specification supports kills them.
- The integration notes (`doc/integration.rst`) give the floorplan, pins, grid, clock, scan, BIST,
  power and IR figures of E16 and T12 after ECO 7 (`make signoff` at `20a67d4`). The engine's BIST
  power (E13), the RTL runs of the BIST sequence and the comparison of the engine's views with flat
  timing (E14 and T9) still name earlier runs.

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
synthesised top. A dry run of `.ci/run` from a clean clone of commit `20a67d4`, with an empty
`HOME` and 8 flow threads, passed 12 of 12 steps in 22 minutes while the flat timing of `make
signoff` shared the machine (`test: 12 passed, 0 failed in 1293 s`).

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
minutes and its seventh in 44. Each router of the top needs 15 to
19 GB: run no more than two at once on this machine's 47 GB.

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.
