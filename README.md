# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Top T12 as routed by the flow (its final placement picture): eight engines in two rows, the spine's cells between them, the keep-out at two thirds of the width, and on the south edge the scan ports of chains 0 to 17 between engines 4 and 5, the clock and TAP in the centre channel, and the other scan ports in the east channel](runs/encoder_final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes for the SoC are in `doc/integration.rst`, the review of the plan is in
`doc/design_review.rst`, and the release notes are in `doc/release-1.0.rst`. Run records are in
`runs/`: the table of runs in `runs/runs.rst`, the sign-off runs in `runs/signoff.rst` and the
recorded figures in `runs/signoff.csv`.

## State of the design

The engine is signed off; the top is not. The figures below come from one `make signoff` run at
commit `9265736`, in a clean clone whose `build/` held E16's engine stages and the flow stages of
top run T12. `make encoder-gds` had built T12 from synthesis just before, from flow inputs equal by
content to that commit's, and the run kept every flow stage of both levels because its inputs were
unchanged. The steps (`runs/signoff.rst`):

    === engine-eco: passed in 1 s           (E16 kept; the stage had repeated E16 exactly at this commit)
    === engine-views: passed in 237 s
    === encoder-gds: passed in 249 s        (T12 kept)
    === encoder-eco: FAILED in 7070 s       (stopped by hand in its second routing retry, at 25 violations)
    === signoff-engine: passed in 1498 s    SIGNOFF PASS engine: 28 passed
    === signoff-encoder: passed in 4629 s   SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical
    === scan-sim: passed in 1053 s
    === bist-sim: passed in 1064 s
    === targets: FAILED in 757 s            (16 passed, 8 failed: the column-register offsets, every mode and corner)
    === flat-timing: stopped by hand at its start; ir-report and handoff not run

The top's ECO did not finish, so the top's sign-off judged T12 as the flow routed it. Flat timing,
the IR report and the hand-off views were not run in this pass: the run was stopped after the own
checks so that the pass could land. Their last figures are those of E16 with T11
(`runs/flat-timing.rst`, `runs/ir-report.txt`).

- Engine E16: `SIGNOFF PASS engine: 28 passed` (setup +13.6 ps, hold +4.0 ps at FF).
- Top T12: `SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical`, every open item in `signoff/pending`. DRC, LVS, IR, equivalence, rtl,
  gate-level simulation, crossings, levels, the goals and the scan and BIST simulations on the final
  netlists pass.
- The scan-port misses of the earlier tops are gone at their cause. Each chain's scan ports now
  stand in the south-edge channel beside the column that the chain passes, and the flow times the
  scan outputs as the shift mode does. Sign-off finds no scan-port miss in shift (T11:
  `scan_out[2]` -109.9 ps at 7 of 383 scan outputs, and hold -22.2 ps at `scan_in[1]`).
- The top's ECO, first round on T12 (`runs/eco.rst`): its new column step buffered the clock pins
  of engines 2, 3, 6 and 7, whose column registers stood 9.0 to 24.0 ps late. Its repairs met
  every item on its estimates (setup +15.5 ps, hold +3.0 ps, no slew pin). Its router came back to
  the same 25 violations after a reroute of the 301 nets named by and beside them: 19 shorts, each
  with a clock leaf net on one side, at column 0's input stage (x 4 to 48 um). Its second reroute
  was stopped by hand so that the top's sign-off could run in the session.

The figures below come from E16 and T12 (`runs/signoff.rst`) unless the row names another run; the
engine's flow stages are E15's.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 10% on the SRAMs, every mode and corner: engine | setup +13.6 ps, hold +4.0 ps at FF | E16, sign-off |
| The same for the top | setup -23.0 ps (1 endpoint, `m_axi_awready` to `u_axi_writer.burst_count[2]`); hold -6.8 ps at FF (8 endpoints, column 2's registers into column 3's); no miss at the scan ports in shift (T11: `scan_out[2]` -109.9 ps, `scan_in[1]` hold -22.2 ps) | T12 as routed, sign-off |
| Slew at most 320 ps | engine met; top 8 pins over at SS, worst 587 ps at `u_input_stage.acc_last/D` (T11: 9 pins, 389 ps) | E16, T12 |
| Clock-pin slew at TT at most 60 ps; port registers within sign-off's bound of their mean | engine met; top: one clock pin at 124.4 ps at TT (`g_column[2]...frame_num_east[6]/CLK`, met in T11), port registers up to 57.6 ps from their mean against 50 (8 of 564; T11 61.0 ps, 53) | E16, T12 |
| Engine insertion delay at most 300 ps at SS | 280 ps | E16 |
| Engine registers at most 650 ps from the top's clk port at SS | engine pins at 319.9 to 322.3 ps plus 280 ps, about 600 ps | T11 (not read for T12) |
| Static IR: engine's share 0.6%, top's 1.8% | engine 0.51% (3.59 mV); top 1.18% (8.3 mV), with the image-coding workload; sign-off's IR check passes on T12 | E16, T11 (IR report), T12 (sign-off) |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | bench `test=workload` |
| Engine utilization 53% (own check 51% to 55%) within an outline of at most 18,700 um2 | 53.9% in 18,646 um2 | E16 |
| Clock tree and hold buffers within 10% of the placed cell area | hold buffers 3.4% (engine) and 6.2% (top) of the cell area (own check) | E16, T12 |
| SLVT at most 25% of cells | 5.4% (engine), 6.9% (top), own check | E16, T12 |
| 36 chains within 2%, lockups at every crossing | 36 chains of 1,439 to 1,442 flip-flops, 41 lockup latches at the top and 77 lockup crossings, none missing (own check); the scan shift simulation flushes all 36 chains on T12's and E16's netlists (`make scan-sim`, 1,053 s) | T12, E16 |
| BIST under 20,000 cycles; full BIST from the TAP on the final netlists | 5,122 cycles in the engine bench; the full BIST from the TAP passes on T12's and E16's netlists (`make bist-sim`, 1,064 s) | E16, T12 |
| Coverage 90% of lines and branches | passed at both levels in this run; the figures read in the previous pass were engine 99.8% and 99.7%, encoder 99.4% and 98.7% (RTL and benches unchanged since) | sign-off `coverage` |
| Mutants: 26 of 30 and 14 of 20 | passed at both levels in this run with the same six survivors; the counts read in the previous pass were engine 28 of 30 and 20 of 20, top 28 of 30 and 18 of 20 | sign-off `mutants` |
| Die area at most 18,700 um2 (engine) and 228,500 um2 (top) | 18,646 and 227,961 um2 | sign-off `goals` |
| About 183,000 placed cells: engines of about 21,000, a top of 15,000 | final cells with the clock trees and hold buffers: engine 34,514, top 38,185 (own check), 314,297 in all; the count before the clock tree was not read for these runs (T10: engine 30,167, top 27,760) | E16, T12 |

## What is closed and what is open

Closed in this pass:

- The scan ports' misses, at their cause: the pin plan puts each chain's `scan_in` and `scan_out`
  in the channel beside the column that the chain passes, and the flow's constraints time the scan
  outputs as the shift mode does (an output delay of P/2 - 3% P - (S/2 - B - 3% S), -230 ps at
  1 ns), so placement, tree and routing repairs see those paths. T12's sign-off has no scan-port
  miss in shift; on the flow's own layout every scan output meets by 244.9 ps or more on the
  ECO's reading, where T11's `scan_out[2]` missed by 110.4 ps. Setup (-23.0 ps against
  -25.4 ps) and hold (-6.8 ps at 8 endpoints against -14.4 ps at 22) are also better in this
  rebuild.
- A column step in the ECO stage (`ECO_COLUMN_OFFSET`, top only): it reads the engine's
  port-register insertion by clock-pin slew from the engine's own clock check (`make
  engine-figures`) and buffers the clock pins of engines whose column registers are late, or
  delays the earliest column registers of an early column. On T12 it read offsets of -1.7 to +24.0
  ps and buffered the clock pins of engines 2, 3, 6 and 7; the round did not route, so its effect
  is not measured.
- The engine's ECO stage was run again at this pass's commits (its script changed) and repeated E16
  exactly; the engine is signed off again in the run at `9265736`.
- CI: a dry run of `.ci/run` from a clean clone of commit `9c0c170`, with an empty `HOME`, passed
  12 of 12 steps in 32 minutes while the top's ECO shared the machine (`test: 12 passed, 0 failed
  in 1913 s`).

Open, with the best figure and cause of each (`signoff/pending`, `runs/signoff.rst`, `runs/eco.rst`):

- Top ECO routing: T12's first round stood at 25 violations after its first reroute; the second
  was stopped by hand to leave the session time for sign-off. 19 of the 25 are shorts with a
  clock leaf net on one side, at column 0's input stage, where T11's second round stuck too; the
  reroute of the nets within 2 um, inside the stage for the first time, did not clear them. The
  port-register balancing moves registers between leaves there; whether the shorted leaves are
  those it changed was not traced. Next: delay early registers behind a buffer of their own
  instead of moving them, or reroute whole leaf nets. This is the sixth top ECO round that did not
  route (T10 twice, T11 twice and once stopped by the machine, T12 once).
- T11's third round, in `make signoff` at `f08fd9d`, and the column-step trial were both killed by
  the kernel's out-of-memory killer: three routers ran at once on 47 GB. Since then no more than
  two run at a time.
- T12's misses as routed (sign-off): setup -23.0 ps (1 endpoint), hold -6.8 ps at FF (8 endpoints),
  8 slew pins (587 ps at `u_input_stage.acc_last/D`), one clock pin at 124.4 ps at TT, port skew
  57.6 ps against 50. The ECO's estimates met each of them.
- Column registers against the engines' port registers (own check, at most 8 ps): T12 at SS reads -4.2, -1.4, +6.1 and +20.1 ps for columns 0 to 3 (engines 0 to 3; 4 to 7 within 1.2 ps of them), at FF -11.4, -10.6, -2.7 and +6.6 ps, against T11's -11.8 to +24.3 ps at SS. The ECO's column step read T12 2.9 to 4.0 ps later than this check (+24.0 ps for column 3): the step takes the late arrival at SS with both corners loaded, the check the midpoint of early and late in a session of one corner. In every mode column 3 at SS (+18.7 to +20.1 ps) and columns 0 and 1 at FF (-9.9 to -12.1 ps) are over 8 ps; the other columns pass. The
  ECO's column step is this pass's attempt at it; its round did not route, so its effect is not
  measured.
- Flat timing, the IR report and the hand-off views were not rerun for T12 (the run was stopped
  after the own checks to land); their last figures are of E16 with T11: boundary hold -14.5 ps
  at FF from engine 7 into column 3's late registers, and in shift `scan_out[2]` -143.0 ps against
  the flat reference register (`runs/flat-timing.rst`).
- The engine views carry no OCV derate, so flat timing stays the check of the boundary.
- DRT-1231 (a pin without access) stopped the first router attempt again (T12:
  `u_apb_regs.status_copy[83]/SE`); the stage's retry routed on. The cause is not known.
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
synthesised top. A dry run of `.ci/run` from a clean clone of commit `9c0c170`, with an empty
`HOME` and 8 flow threads, passed 12 of 12 steps in 32 minutes while the top's ECO shared the
machine (`test: 12 passed, 0 failed in 1913 s`).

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
118 minutes on T12 before it was stopped in its second retry. Each router of the top needs 15 to
19 GB: run no more than two at once on this machine's 47 GB.

Other targets: `make engine-place`, `make engine-gds`, `make engine-eco`, `make engine-views`,
`make encoder-gds`, `make encoder-eco` (`ECO_FROM=final` for a further round on the final layout),
`make handoff`, `make scan-handoff`, `make scan-sim`, `make bist-sim`, `make flat-timing`,
`make ir-report`, `make bumps`, `make early`, `make bench-bound`, `make long-index-full`,
`make cases` (regenerate `tests/cases` from the model) and `make image`.
