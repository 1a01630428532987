Power and static IR under both workloads
========================================

The specification limits the static drop to 3% of each rail at 1.25 times the heavier of two
workloads, full-rate coding of noise frames and BIST on every SRAM. Until this record the engine
signed off on image coding, its BIST power came from E13, and the top's BIST workload had never been
run. Here both levels were run under both workloads on the final layouts of ``make signoff`` at
``739a858`` (E16, and T12 after its ECO round 9), with sign-off's own power and ir checks (signoff
1.6d, ``-j 4``, one run at a time, each with its own ``--out``).

Workloads
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - Bench run
     - Window for power
   * - engine
     - noise coding
     - ``test=noise,seed=13`` (new): 12 uniform-noise tiles back to back, every drain credit given at
       once, and a beat for another engine on the stream in every cycle that carries none of this
       engine's, so that the ingress sees the stream at its full rate
     - end of the first tile's drain to the end of the eleventh's, 25,749 ns (2,574.9 cycles a tile)
   * - engine
     - BIST
     - ``test=bist,seed=3``: March C- on all seven SRAMs
     - ``bist_start`` to the fall of ``bist_busy`` in the first run, 5,125.5 ns
   * - top
     - noise coding
     - ``test=workload,seed=1``: three frames of 48 noise tiles at full input rate (10.74 pixels a
       cycle)
     - first offer to the last AXI response, 54,944 ns
   * - top
     - BIST
     - ``test=bist,seed=7``: BIST from the TAP in all eight engines, 56 SRAMs, read back with every
       done bit set and no fail bit
     - MBIST_CTRL start to the first command accepted after BIST, 5,138.7 ns

Each of these runs prints ``FIGURE power_start_ns`` and ``power_end_ns``, and both configurations
take the window from them, so the switch to the other workload is ``-D workload=...`` alone. At the
top each engine counts with the power of its own run. For the BIST workload the top therefore reads
the engine's BIST run through ``-D engine_run=...``, which sets the engine macro's ``report``. Note
that sign-off finds a block's run by the digest of the block's GDS among the run's inputs. A run of
``--only power,ir`` lists only the netlist and the database, so the engine's runs were made with
``--only power,ir,lvs``. The first top run, pointed at an engine run without lvs, was stopped before
its power check ended.

The noise run also checks its own pace. At 2,574.9 cycles a tile, eight engines carry 12.7 pixels a
cycle against the 8.9 needed, and the run fails above 3,681.8 cycles a tile. That check was seen to
fail once, in a scratch copy of the bench with the bound set to 2,000 cycles::

   BENCH FAIL at 28668.500 ns: 2574.9 cycles a noise tile, above the 2000.0 that eight engines may take

Results
-------

.. list-table:: Power and worst static drop at each workload's own power (estimates), E16 and T12
   after ECO 9
   :header-rows: 1

   * - Level
     - Workload
     - Power
     - VDD
     - VSS
   * - engine
     - noise coding, the heavier
     - 43.66 mW
     - 0.513% (3.59 mV)
     - 0.474% (3.32 mV)
   * - engine
     - BIST
     - 34.18 mW
     - 0.511% (3.58 mV)
     - 0.472% (3.31 mV)
   * - top
     - noise coding, the heavier
     - 379.35 mW
     - 1.169% (8.19 mV)
     - 1.244% (8.71 mV)
   * - top
     - BIST
     - 291.92 mW
     - 0.913% (6.39 mV)
     - 0.973% (6.81 mV)

.. list-table:: At 1.25 times the heavier workload (estimates)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share of the limit
   * - engine, noise coding
     - 0.641% (4.49 mV)
     - 0.593% (4.15 mV)
     - 0.75%
   * - top, noise coding
     - 1.462% (10.23 mV)
     - 1.556% (10.89 mV)
     - 2.25%
   * - sum
     - 2.103% (14.72 mV)
     - 2.148% (15.04 mV)
     - 3%

Each of the four workload runs ended with ``BENCH PASS`` on the final netlist in its power check.
Noise coding is the heavier workload at both levels, so it stays the top's sign-off workload and
becomes the engine's. Sign-off's ir check passes at its own power on both levels (0.51271% against
0.6 on the engine, 1.2444% against 1.8 on the top). The top's power splits into 349.3 mW of engines
and 30.0 mW of its own cells in coding, and 273.4 mW and 18.5 mW in BIST. The worst points did not
move: the row buffer ``u_rb1`` in the engine, and the supply pins of engines 4 (VDD) and 3 (VSS) at
the top.

.. list-table:: Before and after, at each workload's own power
   :header-rows: 1

   * - Figure
     - Before (``make signoff`` at ``739a858``)
     - Now
   * - Engine sign-off workload
     - image coding, 41.51 mW
     - noise coding, 43.66 mW
   * - Engine BIST
     - 33.99 mW on E13, not run on E16
     - 34.18 mW on E16
   * - Top, noise coding
     - 362.02 mW, VSS 1.183%
     - 379.35 mW, VSS 1.244%
   * - Top, BIST
     - not run
     - 291.92 mW, VSS 0.973%
   * - Sum of the levels at 1.25 times, VSS
     - 2.07% (engine on images)
     - 2.148%

The engine's drop hardly changes with the workload, because its worst point is at the pins of a row
buffer and the SRAMs' power is 25.2 mW in both runs. The kit's typical-only SRAM Liberty gives each
macro nearly the same power whatever it does: 2.82 mW for a ``fakeram_256x64`` or
``fakeram_256x128`` and 5.54 mW for a ``fakeregfile_64x64``. The specification's estimates for IR are
2.5, 4 and 1.5 mW. Against them, Liberty puts 3.7 times the estimate on each row buffer, where the
worst point lies, and 0.7 times on the index SRAM. This was not changed, because
``power.macro_mw`` adds to Liberty's power rather than replacing it. Every figure here is therefore
an estimate.

The configuration and make signoff
----------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - What ``make signoff`` now runs
   * - ``signoff/engine.toml``
     - The engine's power and ir checks run ``test=noise,seed=13`` in the window that it prints.
   * - ``signoff/encoder.toml``
     - The top keeps ``test=workload,seed=1`` in the window that it prints. The engine macro's
       ``report`` is ``$engine_run/report.json``, ``build/signoff/engine`` by default.
   * - ``designs/engine.json``, ``tb/engine_tb.sv``
     - The engine bench has an eighth run, ``test=noise``, in bench, gatesim, coverage and mutants.
   * - ``tb/encoder_tb.sv``
     - ``test=workload`` and ``test=bist`` print their power windows.
   * - ``scripts/signoff.sh``
     - Beside the top's sign-off, ``signoff run --only power,ir,lvs`` of the engine under
       ``test=bist,seed=3`` to ``build/signoff/engine-bist``. After it, ``--only power,ir`` of the top
       under ``test=bist,seed=7`` with the engines at that run's power, to
       ``build/signoff/encoder-bist``.
   * - ``scripts/ir_report.py``, ``Makefile``
     - ``make ir-report`` reads all four runs. It fails on a missing run, file, net or figure, on a
       value that is not a finite number, on a level whose two runs used different databases, on a
       top run that does not count the engine at its own run's power of the same workload, and on a
       sum over 3%.

``runs/signoff.csv`` was renewed with ``--record`` from these runs (power 43.66 and 379.35 mW, and
the bench figures of the new windows and the noise run).

``runs/ir-report.txt`` was written by ``scripts/ir_report.py`` from these four runs. It was seen to
fail on four bad inputs::

   ir_report: FAIL: $R/bad/engine-bist/ir/VSS.voltage.csv, line 1000: 'nan?' is not a number
   ir_report: FAIL: $R/encoder-coding: the bist run of encoder counts each engine with 43.66 mW, but engine's bist run gave 34.18 mW
   ir_report: FAIL: no bist run of encoder: every level needs both workloads
   ir_report: FAIL: missing file $R/encoder-missing/report.json

How it was run
--------------

The worktree's ``build/`` held a link to the flow results of ``make signoff`` at ``739a858``, and
every run wrote under ``R=/var/cache/rwe-ir12``::

   signoff run signoff/engine.toml --only power,ir,lvs --record -j 4 --out $R/engine-noise
   signoff run signoff/engine.toml --only power,ir,lvs -j 4 -D workload=test=bist,seed=3 --out $R/engine-bist
   signoff run signoff/encoder.toml --only power,ir --record -j 4 -D engine_run=$R/engine-noise --out $R/encoder-coding
   signoff run signoff/encoder.toml --only power,ir -j 4 -D workload=test=bist,seed=7 -D engine_run=$R/engine-bist --out $R/encoder-bist
   signoff run signoff/NAME.toml --only bench --record -j 4 --out $R/NAME-record
   python3 scripts/ir_report.py --segments --built-at 739a858 --run engine:coding=$R/engine-noise \
     --run engine:bist=$R/engine-bist --run encoder:coding=$R/encoder-coding \
     --run encoder:bist=$R/encoder-bist --out $R/ir/ir_report.txt

Each engine run took about 3 minutes and each top run about 18. ``signoff run --only
lock,design,bench`` passed on both levels with the new bench runs (engine 11 of 11 bench items,
encoder 17 of 17). ``signoff run signoff/engine.toml --only coverage,mutants -j 4`` passed with the
noise run among the engine's runs: lines 99.78%, branches 99.74%, mutants 28 of 30 and 20 of 20,
with the same two survivors as ``runs/mutants.rst`` lists (8 and 20). ``--only gatesim`` passed 16 of
16, the noise run among them on the synthesised and the final netlist from all four starts.

Not run
-------

- No whole sign-off ran with the new configuration. The top's coverage, mutants and gatesim were
  not run again after its bench printed the power windows. The next ``make signoff`` runs them.
- The new steps of ``scripts/signoff.sh`` and ``make ir-report`` with its default folders were not
  run. The same commands ran by hand with other output folders.
- The report's failure on a sum over 3% was not exercised.
- The engine's tile time in the noise run (2,574.9 cycles) is above the plan's estimate of about
  2,400 (13.6 pixels a cycle for eight engines at full rows), and the cause was not traced.
- The top's IR still feeds each engine's current into the middle of its M6 supply pins, as in
  ``runs/ir-top.rst``.
