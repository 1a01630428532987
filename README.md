# Raw wavelet tile encoder

The raw wavelet tile encoder is the block of a high-speed camera's recorder SoC that compresses 4K
raw Bayer video at 1,000 frames a second. It cuts each frame into 128 x 32 tiles, codes every tile
with a three-level reversible 5/3 wavelet and adaptive Golomb-Rice codes, and writes the coded tiles,
a tile table and a frame header to memory over a 256-bit AXI4 master. Eight engine partitions
(module `engine`, seven SRAMs each) sit in two rows around a top level (module `encoder`) that
dispatches tiles, allocates offsets, merges the engines' indexes and carries APB control, memory
BIST and an IEEE 1149.1 TAP. The target is ASAP7 at 1.0 GHz.

![Encoder floorplan](runs/encoder_place.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review of the plan is in `doc/design_review.rst`. Run records are in `runs/`.

## State of the design

This is the trial netlist: every unit is written at full size, both levels are placed, and the
benches pass. Nothing is routed yet, and nothing is signed off: sign-off has judged the sources,
the benches, the mutants and the early checks of constraints and taps, and no more. The figures
come from the runs in `runs/runs.rst`: E6 on commit `c6167f7` and T4 on the W-channel slice commit
that follows it. The later rewrite of the coding path for Icarus is proved equivalent by Yosys and
was not placed again.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 1.0 GHz at SS, placed, WNS no worse than -50 ps: engine | +85.3 ps (ideal clocks, scan flip-flops, clock gates, 5% OCV, 10% on SRAMs, 30 ps uncertainty); +66.4 ps in CI's rebuild of commit `47e819c` | E6, E7 |
| The same for the top | +0.3 ps after the setup repair (-206.1 ps before it) | T4 |
| Throughput at least 8.9 pixels a cycle | 10.74 (bench workload: three back-to-back frames of 48 noise tiles) | bench `test=workload` |
| Engine utilization 53% | 54.6% after placement | E6 |
| SLVT at most 25% of cells | 7.6% (engine), 8.6% (top) | E6, T4 |
| Die 1.6:1, channels at most 12 um, 40 x 40 um keep-out free of cells and M1 to M7 | 584.0 x 365.0 um (1.600), 11.98 um channels, keep-out at 2/3 of the width; `scripts/check_floorplan.tcl` passes | T4 |
| 36 placement-ordered chains with lockup latches | 9 chains an engine of 610 or 611 flip-flops, each ending in a lockup latch; the top's 36 segments are not stitched yet | E6 |
| BIST under 20,000 cycles | 5,122 cycles in an engine; the first command is accepted 5,135 cycles after the TAP's start | engine and encoder benches |
| Mutants: 26 of 30 and 14 of 20 | engine 28 of 30 and 20 of 20; top 28 of 30 and 18 of 20 | sign-off `mutants`, CI run of `make test` |
| About 183,000 placed cells | 269,238 (8 engines of 30,225 and a top of 27,438) | E6, T4 |
| Top of 15,000 cells (plan) | 27,438 placed | T4 |

## What is closed and what is open

Closed in this pass: the specification, interface and review table; the reference model with an
exact decoder and generated test cases; the full RTL of both levels at eight engines; the benches of
both levels (sign-off's `bench` and `mutants` pass); constraints for the four modes at both levels;
the ORFS flow with the project's own synthesis script, scan insertion, floorplans, power grids and
checks, through placement at both levels; the four-state reset simulation (`make xcheck`, Icarus),
which passes in its three phases, including `trst_n` held low with `tck` stopped.

Open:

- Clock trees, routing, GDS and the full sign-off run at both levels; the top's scan segments and
  the chain hand-off; flat timing; IR drop.
- Coverage is not yet measured by sign-off (a Verilator coverage build of the encoder bench, outside
  sign-off and not kept in the repository, read 97.6% of lines and 96.5% of branches).
- The placed cell count is about 46% above the specification's 183,000, because each engine came to
  about 30,000 cells against the plan's 21,000 and the top to 27,000 against 15,000; six engines
  would be nearer in count but fall below the throughput target (`runs/engine-count.rst`).
- The top meets placed timing only through the setup repair, which stops at zero slack: before it
  the column stages' drain and index valid bits miss by up to 206 ps (`runs/encoder-placement.rst`).
- The scan shift simulation is not written yet.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's
sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 (standard library only; `$PYTHON_EXE` with the klayout module
draws the layout pictures).

## Test

The test command, which CI runs through `.ci/run`, is:

    make test

It checks the reference model and the generated cases, runs the four-state reset simulation, runs
sign-off's `lock`, `design`, `bench` and
`mutants` checks at both levels, takes the engine through placement with the project's flow and
floorplan checks, writes the engine's timing views, and runs sign-off's early checks on the placed
engine and the synthesised top. It took 16 minutes on 15 cores from an empty build folder (11 passed,
0 failed).

Other targets: `make engine-place`, `make engine-views`, `make encoder-place`, `make early`,
`make cases` (regenerate `tests/cases` from the model) and `make image`. Make `build/` a link to a
folder outside the checkout before a long run.
