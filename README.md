# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Top T12 after its ECO round 9 in `make signoff` at `739a858` from an empty build folder, the layout that the committed ECO stage builds (the final placement picture that the flow's finishing stage drew): eight engines in two rows, the column stages in the channel between them, the keep-out at two thirds of the width, and on the south edge the scan ports of chains 0 to 17 between engines 4 and 5, the clock and TAP in the centre channel, and the other scan ports in the east channel](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst`. Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

Both levels are signed off, and every own target check passes, in one `make signoff` at commit
`739a858` from an empty `build/`, on E16 and on T12 after its ECO round 9, the layout that the
committed ECO stage builds: `SIGNOFF PASS engine: 28 passed`, `SIGNOFF PASS encoder: 29 passed`
and `check_targets: 24 passed, 0 failed` (`runs/signoff.rst`). Every stage ran; the flow rebuilt
E15, E16 and T12's flow layout exactly (the same databases by SHA-256 as the earlier runs of the
same inputs):

    === engine-gds: passed in 1587 s
    === engine-eco: passed in 710 s         (E16 repeated exactly)
    === engine-views: passed in 144 s
    === encoder-gds: passed in 3978 s       (T12 repeated exactly)
    === encoder-eco: passed in 2697 s       (round 9, routed in one pass)
    === signoff-engine: passed in 1027 s    SIGNOFF PASS engine: 28 passed
    === signoff-encoder: passed in 3026 s   SIGNOFF PASS encoder: 29 passed
    === scan-sim: passed in 550 s
    === bist-sim: passed in 482 s
    === targets: passed in 469 s            (24 passed, 0 failed)
    === flat-timing: passed in 2296 s
    === ir-report: passed in 62 s
    === handoff: passed in 73 s
    signoff.sh: 0 failed (none) in 15042 s

- Engine E16: `SIGNOFF PASS engine: 28 passed` (setup +13.6 ps, hold +4.0 ps at FF).
- Top T12 after round 9: `SIGNOFF PASS encoder: 29 passed`: setup +10.59 ps at SS, hold +1.6 ps
  at FF, port skew 41.0 ps against 50, the slowest clock pin 47.1 ps at TT against 60, no slew pin
  over 320 ps, DRC, LVS, IR (1.18%), equivalence, rtl, gate-level simulation, crossings, levels,
  coverage, mutants and the goals.
- Round 9 is round 7's steps (the column step sizes the tap and trunk buffers above each engine's
  clock pin by trial at both corners) with the input ports' hold repaired 25 ps early
  (`ECO_INPUT_HOLD_SHIFT`, on from `739a858`): 41 hold buffers more than round 7.
- Flat timing (own check, not a sign-off item) meets setup everywhere and hold at SS in every mode
  and at every input port. It still reads -5.6 ps hold at FF on two paths from engine 2 into
  column 2 (`runs/flat-timing.rst`).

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

- One `make signoff` from an empty `build/` at the final design commit `739a858`, with both levels
  passing and every own target check passing, and flat timing, the IR report and the hand-off views
  in the same run (`runs/signoff.rst`). The engine's and the top's flow stages repeat the earlier
  runs exactly, so the results rebuild from the committed files.
- Hold at the top's input ports in flat timing: the ECO stage now repairs their hold with the
  minimum input delay 25 ps earlier, because the flat session counts the port budgets from an
  engine register that sits 23.9 ps earlier than the top's own reference. Round 7 read -9.7 ps
  (`m_axi_wready`) and -8.5 ps (`scan_in`) at SS and -1.6 ps at FF; round 9 meets hold at every
  input port (+12.5 ps at worst, in shift at SS) with 41 hold buffers (`runs/eco.rst`,
  `runs/flat-timing.rst`).
- The cause of DRT-1231 in the top's ECO routing is traced (below).
- The placed cell counts before the clock tree are read for the final runs (targets table).
- The integration notes give the figures of the signed-off layouts (below for the exceptions).

Open, with the best figure and cause of each (`signoff/pending`, `runs/signoff.rst`,
`runs/flat-timing.rst`):

- Flat timing of E16 with T12 after ECO 9 (own check, `make signoff` at `739a858`): setup met in
  every session, hold met at SS in every mode. Hold -5.6 ps at FF in every mode on two paths from
  engine 2 into column 2 (`u_index_log.entries[4]` to `sts_entries_out[4]` -5.6 ps,
  `bist_fail[4]` to `bist_fail_out[4]` -2.0 ps). The engine views carry no OCV derate, so the top's
  timing reads these paths above the ECO's 3 ps hold margin and does not repair them. Best figure
  -2.1 ps, from a scratch eighth round whose hold repair read sign-off's parasitics. A hold margin
  of the engine's OCV at the column registers that the engines feed was not tried.
- DRT-1231 (a pin without access, `u_apb_regs.status_copy[83]/SE`) stops the router's first
  attempt in every top ECO round that starts from T12's flow layout, and the stage's retry routes
  on. The cause is now traced (`runs/eco.rst`, "Pin access of u_apb_regs.status_copy[83]/SE"): the
  net's kept M2 wire has a truncated end exactly on a boundary of the router's first-iteration
  workers, and the worker on the far side holds none of the pin's access points. Re-encoding that
  one end let a scratch first iteration run through with 0 violations. Taking out such nets' wires
  before the first attempt was not put into the stage.
- The top's own tree is nine to ten levels deep (about 260 ps from its root at SS); a shallower top
  tree was not tried.
- The cell count is over the first estimate of 183,000: 270,263 placed before the clock tree in
  `make signoff` at `739a858`, because each engine is about 45% larger than planned. The
  specification now plans about 270,000 (`runs/engine-count.rst`).
- Two surviving mutants (engine 20, top 11) stay listed with their reasons in `runs/mutants.rst`;
  the other four of `739a858` are caught by bench checks of rules that the specification now states.
- The integration notes (`doc/integration.rst`) give the floorplan, pins, grid, clock, scan, BIST,
  power and IR figures of E16 and T12 after ECO 7 (`make signoff` at `20a67d4`). Round 9 has the
  same floorplan, pins, grid and clock pins; its power (362.02 mW), IR drops and chains read the
  same in `make signoff` at `739a858`, but the notes were not renewed from that run, except power
  and IR, which come from runs of both workloads on its layouts (`runs/ir-workloads.rst`). The RTL
  runs of the BIST sequence and the comparison of the engine's views with flat timing (E14 and T9)
  still name earlier runs.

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
synthesised top. A dry run of `.ci/run` from a clean clone of commit `629a298` (the design and
scripts of `739a858`), with an empty `HOME` and 8 flow threads, passed 12 of 12 steps in 23 minutes
while the top's flow of `make signoff` shared the machine (`test: 12 passed, 0 failed in 1365 s`).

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
