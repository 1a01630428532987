Own checks
==========

The project's own checks cover the targets of the specification that the sign-off command does not
measure. You run ``bash scripts/check_targets.sh`` after the sign-off command and after
``make scan-handoff``. It checks the final layout of both levels (``6_final.odb`` with
``6_final.spef``), the engine's chain list and the scan hand-off file, and exits non-zero if any
check fails or cannot read its input. Each check prints its targets as ``PASS`` or ``FAIL`` with the
figure, and a target that does not apply prints ``N/A`` with its reason. The logs go to
``build/checks/logs/``. ``ENGINE_RESULTS``, ``ENCODER_RESULTS``, ``SCAN_HANDOFF`` and ``CHECK_OUT``
point the script at other inputs and another output folder, and the ``CHECK_*`` variables that each
script reads tighten a bound when you test a check.

.. list-table::
   :header-rows: 1

   * - Script
     - Targets
     - Bound used
   * - ``check_floorplan.tcl``
     - engine utilization, macro orientations, pin sides, the ``clk`` pin in the centre channel,
       die ratio, channels, keep-out free of cells and of M1 to M7 wires, vias and straps, highest
       routing layer
     - 51% to 55% for the engine; 12 um channels; M6 for the engine, M7 for the top
   * - ``check_cells.tcl``
     - SLVT share of the cells, area of the hold buffers
     - SLVT at most 25% of the cells; hold buffers under 10% of the cell area
   * - ``check_chains.tcl``
     - chain count, balance, chains joined in the layout as listed
     - 9 engine chains within one flip-flop, each ending in a lockup latch; 36 chains at the top,
       the longest within 2% of the shortest
   * - ``check_bist.py``
     - cycles of each BIST run in the benches' logs
     - at most 20,000 cycles
   * - ``check_clocks.tcl``
     - insertion delay and skew of the registers on port paths; the top's column registers
       against each engine's registers; clock-path slew
     - 8 ps between the top's column registers and the engine's port registers; the constraints'
       ``set_max_transition -clock_path``, if set

Bounds
------

Engine utilization. The specification (Floorplan and clocking, area estimate) sizes the engine
core at 53% from 4,682 um2 of macros and 4,000 to 4,500 um2 of cells over a core of 16,763 um2.
That range of cell area gives 51.8% to 54.8%, so the check accepts 51% to 55%. Utilization counts
macros, cells and tap cells. Fill and decap cells (class CORE SPACER) are left out, so that the
routed layout reads the same as the placed one.

Hold buffers. The hold repair of OpenROAD 26Q2 names each buffer that it inserts ``hold<N>``
(the flow's log counts them in ``RSZ-0032``), as seen on the engine's placed and clock-tree
databases, where every such cell is an ``HB*`` delay cell except a few that repair later resized.
The share is their area over the area of every standard cell except taps, fill and decap. If no
cell is named ``hold<N>`` while ``HB*`` or ``DLY*`` cells are present, the check fails, because the
naming has then changed and a zero would be wrong.

Skew and insertion at port registers. The check loads one mode's constraints and one corner (slow,
then fast) at a time, with the SPEF and the clocks propagated, and reads the insertion delay of
each register as the arrival of the clock source's rising edge at its clock pin, midway between
early and late, with the derates removed. It prints the minimum, maximum, mean and skew of the
registers on paths from or to the level's ports, and of all registers. The engine's port budgets
count from the mean clock arrival of the engine's registers and assume that the top's column
registers are clocked at that same time. Both halves of a crossing carry a setup uncertainty of 3%
of the period and a hold uncertainty of 8 ps, and both use a minimum port delay of 0, while the
real path needs each uncertainty once. An offset between the top's column registers and the
engine's registers is therefore covered while it stays within 30 ps for setup and 8 ps for hold.
The check uses 8 ps in every mode, because the hold uncertainty is 8 ps in every mode. For each
engine instance at the top, the offset is the mean insertion of the top's registers on paths to or
from that engine's pins, less the sum of the arrival at the engine's ``clk`` pin and the mean
insertion of the engine's own port registers, which the engine's run of the check writes for the
same mode and corner. The engine's run holds back the constraints' driving cell on ``clk`` (the top
drives that pin from a tap of its own) and writes the mean from the pin at pin slews of 0, 25, 50 and
100 ps; the top's run interpolates it at the slew that it reads at each engine's ``clk`` pin. The spread of the port registers about their level's mean is printed without
a bound of its own, because each level's timing sees it, and the sign-off clocks check bounds it.

Clock-path slew. No mode's constraints set ``set_max_transition -clock_path``, so the check prints
``N/A`` with the worst slew it read on the clock network, and uses no limit of its own in place of
one. The clock-pin slew at the typical corner and the Liberty slew limits belong to sign-off's
clocks and electrical checks, which this check does not repeat. If you add a clock-path limit to a
mode's constraints, the check reads it back from the constraints as loaded and holds every pin of
that clock's network (buffers, gates, macro and register clock pins) to it at the slow and fast
corner.

BIST cycles. The engine bench prints ``BIST busy for N cycles`` for each run and the encoder bench
prints ``BIST idle N cycles after the start request``; neither prints a ``FIGURE`` line for it. The
check reads every ``run.test=bist*`` log that sign-off's bench check left under
``build/signoff/engine/bench`` and ``build/signoff/encoder/bench``, and fails on a log without the
figure, a level without any figure, or a run over 20,000 cycles. The specification's 5,122 cycles
are held by the engine bench itself.

Chains. The engine's chain list (``scan_chains.txt`` of the engine) must give 9 chains within one
flip-flop. The check follows each of them through the engine's layout, from ``scan_in`` through
buffers and the input gate to the first flip-flop, from each flip-flop's ``SI`` back to the one
before it, and from ``scan_out`` back through its gate to a latch fed by the last flip-flop. At the
top it reads the scan hand-off file (``build/handoff/encoder_scan_chains.txt``, which
``scripts/scan_handoff.py`` writes): 36 chains, and the longest, engine chains included, within 2%
of the shortest, counted from the listed flip-flops. The hand-off generator already refuses a list
without a lockup latch at each change of clock or clock tree. This check adds what it cannot see,
that the top's layout joins every listed top stage to the one before it, enters each engine at the
listed ``scan_in`` pin, and drives ``scan_out`` from the last engine, and that every listed lockup
latch of the top is a latch. The stages inside an engine are those of the engine's own check.

Seen failing
------------

Each check that the project writes was run once on an input that it must reject. Scratch inputs
for the checks below are made under ``build/checks/bad/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_flow.tcl`` (CI, engine placement)
     - The placed engine read with a constraint file that names a port that does not exist and sets no
       port delays
     - ``FAIL  ... every name matches (1 unmatched)`` (``port 'no_such_port' not found.``) and
       ``FAIL  check_setup finds no unconstrained endpoint``; the loose supply pins of cells added
       by repair failed it on the first real placement (``every supply pin is connected (2010
       loose)``), which led to the ``global_connect`` hook after detailed placement
   * - ``scripts/check_floorplan.tcl`` (CI, engine; top by hand)
     - Engine placed in the plan's 130 x 120 um outline (run E2); top placed with per-engine rounding
       (run T1)
     - ``FAIL  engine utilization 58.0% within 50 to 56%``; ``FAIL  channel 12.02 um, at most 12``
   * - ``scripts/check_floorplan.tcl``, keep-out and pins
     - A copy of the top's placed database with a VDD strap on M4 across the keep-out and the
       ``cmd_valid`` pin moved to the north edge; a second copy with an M3 wire of ``scan_en``
       through the keep-out
     - ``FAIL  no M1 to M7 supply strap or via in the keep-out (1 found)``, ``FAIL  pin cmd_valid is
       on the top edge, expected left``; ``FAIL  no M1 to M7 signal wire or via in the keep-out (1
       found)``. The first try crashed on the routed wire, because the wire walk called a method
       that ``dbWire`` does not have; the walk now uses ``dbWirePathItr``
   * - ``scripts/check_floorplan.tcl``, layers and ``clk`` pin
     - A copy of the engine's clock-tree database with an M7 wire; the top's placed database of
       run T4
     - ``FAIL  highest signal layer M7, at most M6``; ``FAIL  clk pin at x 58.38 in the centre
       channel, 286.01 to 297.98``, a real miss of that placement
   * - ``scripts/check_cells.tcl``, SLVT
     - Run E5's engine with every RVT cell swapped to its SLVT twin in a scratch database; the
       engine's clock-tree database with ``CHECK_SLVT_MAX=5``
     - ``FAIL  SLVT 73.0% of the cells, at most 25%``, exit 1; ``FAIL  SLVT 5.3% of the cells, at
       most 5%``
   * - ``scripts/check_cells.tcl``, hold buffers
     - The engine's clock-tree database (``4_cts.odb``) with ``CHECK_HOLD_MAX=5``; a copy of it with
       every ``hold<N>`` cell renamed
     - ``FAIL  hold buffers 9.19% of the cell area, under 5%``; ``FAIL  hold buffers: none named
       hold<N>, but 4539 delay cells, so the naming is not known``
   * - ``scripts/check_chains.tcl``
     - The hand-off file of a stitching trial with the lockup latch before the engines of chain 0
       taken out, on that trial's clock-tree database; the same file without its last chain; with a
       stray line; the full file with ``CHECK_BALANCE_MAX=0.1``; the engine's chain list with the
       last two flip-flops of chain 0 swapped, on the engine's clock-tree database;
       ``CHECK_ENGINE_CHAINS=10``
     - ``chain 0: g_engine[0].u_engine is fed by scan_lockup_0, the list has ...`` and ``FAIL  8055
       joins of the top's stages and engine pins, 1 not as the hand-off lists them``; ``FAIL  35
       chains in ...``; ``FAIL  ...: line not understood:   stray line``; ``FAIL  chains of 1439 to
       1442 flip-flops, longest 0.21% over the shortest, at most 0.1%``; ``FAIL  5504 joins in the
       layout, 2 not as the chain list gives them`` and ``FAIL  chain 0: lockup latch scan_lockup_0
       is not fed by the last flip-flop ...``; ``FAIL  9 engine chains, expected 10``
   * - ``scripts/check_bist.py``
     - A bench log that reports 25,124 cycles; an empty log folder; a log without the figure
     - ``FAIL  engine: longest BIST run 25124 cycles of 1 runs, at most 20000``; ``FAIL  engine: no
       BIST cycle count found``; ``FAIL  engine: no BIST cycle count in ...``
   * - ``scripts/check_clocks.tcl``, slew
     - The engine's func constraints with ``set_max_transition -clock_path 40`` added, on the
       engine's routed layout at the slow corner
     - ``FAIL  clock-path slew on clk at most 275.6 (clkbuf_leaf_67_clk_regs/A), limit 40.0000`` and
       ``FAIL  580 clock-network pins over their clock-path slew limit``
   * - ``scripts/check_clocks.tcl``, offset
     - A top-level clock-tree snapshot of a stitching trial, whose clock reaches the engines'
       ``clk`` pins unbalanced; an engine figure file with an unreadable mean
     - ``FAIL  g_engine\[0\].u_engine: 567 column registers, ... offset +4466.8, at most 8.0`` and
       the same on every engine, in every mode and at both corners; ``FAIL  unreadable line in
       ...``, ``FAIL  0 engines checked``
   * - ``model/gen_cases.py --check`` (CI)
     - A copy of the cases with one hex digit of record 3 changed
     - ``FAIL records.hex differ``
   * - ``model/rwe_decoder.py --selftest`` (CI)
     - 29 damaged records, made by the self-test itself, and a corrupted record file
     - every damaged record rejected; ``FAIL record 3: CRC ...`` on the corrupted file
   * - Reference model self-test (``model/rwe_model.py selftest``)
     - Copies of the model with one fault each (rounding in the two-phase form, a 15-bit row
       buffer, HH1 coded at 13 bits, a moved tail event, a parser without its CRC check, inverse
       rounding, halving at N = 63, a short escape prefix, the switch margin off by one)
     - every copy failed a check, with a non-zero exit

The benches' own checks were seen failing on copies of the RTL with planted faults, and the
sign-off tool's mutant check draws 50 more at each level (see the README).

What was run and what was not
-----------------------------

The checks were developed and seen failing on the engine's clock-tree database (``4_cts.odb``) and
its tree snapshot, on the top's placed database of run T4, and on the top's clock-tree snapshot of a
scan-stitching trial, each with parasitics estimated from placement instead of an extracted SPEF.

``scripts/check_targets.sh`` was then run on the engine's first routed layout (``6_final.odb`` with
its ``6_final.spef``). The top was not routed yet, and no scan hand-off file had been written from
final netlists, so every top-level check failed on its missing input, as it must. The engine bench's
BIST logs were not in ``build/signoff/engine/bench`` either, so the BIST check failed on the engine
too. Run on the logs of ``signoff run NAME.toml --only bench`` for both levels (each written to a folder
of its own with ``--out``), it read 5,122 cycles in each of the engine's 8 BIST runs, and at most
6,740 cycles from the start request to idle in the encoder's 4, three of them with an SRAM fault. What
the engine's checks read:

.. list-table::
   :header-rows: 1

   * - Target
     - Engine, routed
     - Result
   * - Utilization, 51% to 55%
     - 58.8% (9,857 of 16,763 um2)
     - ``FAIL``
   * - SLVT share, at most 25%
     - 5.2%
     - ``PASS``
   * - Hold buffers, under 10% of cell area
     - 9.84% (5,060 buffers, 500.5 um2)
     - ``PASS``
   * - Chains
     - 9 chains of 610 and 611 flip-flops, 5,504 joins as listed, 9 lockup latches
     - ``PASS``
   * - Port registers, slow corner (func, capture, bist; shift has 692 with the same spread)
     - 690, insertion 502.3 to 609.9 ps, mean 546.9 ps, skew 107.6 ps; all registers mean 491.5 ps
     - figures for the top's check
   * - Port registers, fast corner
     - 690, insertion 290.1 to 369.4 ps, mean 325.9 ps, skew 79.3 ps; all registers mean 281.3 ps
     - figures for the top's check
   * - Clock-path slew
     - no limit in the constraints; worst 275.6 ps (slow), 225.6 ps (fast)
     - ``N/A``

Utilization was 55.8% with the clock tree alone, 58.6% after the hold repair that follows it, and
58.8% after routing, so the engine misses the specification's 53% by more than the tolerance.
The hold buffers stand 0.16 points under their limit.

The offset of each engine against the top's column registers has not been measured on a routed top.
On the top's clock tree as first built (``4_1_cts_tree.odb``, before hold repair, with placement
parasitics) and the routed engine's figures and timing views, the func mode gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Column registers, mean
     - Engine ``clk`` pins
     - Offset
     - Within 8 ps
   * - slow
     - 1,320.9 to 1,336.0 ps
     - 771.5 to 857.2 ps, plus 546.9 ps in the engine
     - -79.5 to +5.0 ps
     - ``g_engine[6]`` only
   * - fast
     - 861.8 to 881.9 ps
     - 534.5 to 627.8 ps, plus 325.9 ps in the engine
     - -87.7 to +2.7 ps
     - ``g_engine[6]`` only

The engines' port registers are clocked up to 88 ps after the column registers that meet them, so
the top's tree misses the bound on seven of the eight engines.

On the top's database after the clock tree and its hold repair (``4_cts.odb``), the cell check read
8,535 hold buffers of 870.8 um2, 13.12% of the top's cell area (``FAIL``, over 10%), and the
floorplan check found the ``clk`` pin at x = 58.38 um on the south edge, outside the centre channel
from 286.01 to 297.98 um (``FAIL``). Every other floorplan target of the top passed there.

Known limits of the checks:

- The chain check follows the scan path back through buffers, delay cells and two-input AND gates
  only (on input ``A``, where stitching puts the chain). A chain that repair routes through another
  cell fails the check rather than passing it.
- Whether a lockup latch is clocked by the right clock is taken from the chain lists; the check
  looks at the latch's cell and its place in the chain, not at its clock net.
- Hold buffers are found by name. A hold buffer that a later repair renamed, or a delay added by
  another step, is not counted.
- In the shift mode, the clock gates' Liberty model enables only the falling arc from ``CLK`` to
  ``GCLK`` when ``SE`` is held at 1, so OpenSTA sees no rising clock edge at the registers behind a
  gate (4,162 of the engine's 5,504). The check leaves them out of the all-register figures with a
  ``NOTE``. No port register is among them.

Run on E14 and T9 after their ECOs
----------------------------------

``bash scripts/check_targets.sh`` on the final layouts of E14 and T9, both after their ECO stages,
and the chain definitions traced from their netlists: ``check_targets: 15 passed, 9 failed in
791 s``.

.. list-table::
   :header-rows: 1

   * - Check
     - E13 and T6
     - E14 and T9
   * - Engine utilization (51% to 55%)
     - 60.1%, fail
     - 58.0%, fail
   * - Top ``clk`` pin in the centre channel
     - x = 58 um, fail
     - x = 287.05 um in 286.01 to 297.98, pass
   * - Hold buffers under 10% of the cell area
     - engine pass, top 13.3%, fail
     - engine 3.20%, top 5.86%, pass
   * - SLVT at most 25% of the cells
     - pass
     - engine 5.5%, top 7.7%, pass
   * - Chains, lockups at every change of clock or tree, the check failing on a bypassed latch
     - pass
     - pass
   * - BIST cycle count
     - pass
     - pass
   * - Column registers at most 8 ps from the engines' port registers (every mode, SS and FF)
     - 85 to 129 ps early, fail
     - 31 to 59 ps early at SS and 22 to 47 ps at FF, fail in all eight mode and corner runs

Run on E15 and T10
------------------

``CHECK_OUT=build/checks-after bash scripts/check_targets.sh`` on E15 after its ECO and T10 as
routed, after T10's sign-off run: ``check_targets: 16 passed, 8 failed in 491 s``. The same script
inside the resumed ``make signoff`` ran beside the top's sign-off and failed its BIST check as well,
because sign-off had not written the encoder bench's logs yet (``encoder: no BIST cycle count
found``); ``make signoff`` now runs the own checks after the top's sign-off. The clock check counts
the engine's port registers from its ``clk`` pin (see Bounds).

.. list-table::
   :header-rows: 1

   * - Check
     - E14 and T9
     - E15 and T10
   * - Engine utilization (51% to 55%)
     - 58.0%, fail
     - 53.9%, pass
   * - Top ``clk`` pin in the centre channel
     - pass
     - x = 297.04 um in 296.03 to 308.02, pass
   * - Channels at most 12 um, keep-out free of cells, wires and straps
     - pass
     - 11.99 um, pass
   * - Hold buffers under 10% of the cell area
     - engine 3.20%, top 5.86%, pass
     - engine 3.42%, top 5.73%, pass
   * - SLVT at most 25% of the cells
     - engine 5.5%, top 7.7%, pass
     - engine 5.4%, top 7.3%, pass
   * - Chains, lockups at every change of clock or tree, the check failing on a bypassed latch
     - pass
     - 36 chains of 1,439 to 1,442 flip-flops, 77 lockup crossings, pass
   * - BIST cycle count
     - pass
     - engine 5,122, encoder 6,740 cycles, pass
   * - Column registers against the engines' port registers (at most 8 ps), eight mode and corner
       runs
     - fail (31 to 59 ps early at SS with the old reference)
     - fail: at SS (func) -10.5, -7.9, -27.7 and +4.7 ps for columns 0 to 3; at FF -15.5, -14.6,
       -32.2 and -6.7 ps

Column 2 (engines 2 and 6) is the one the trunk's detour around the keep-out delays; columns 0 and 4
sit 10 to 16 ps early as well in T10, where they passed within 3 ps in T9 with the corrected
reference.

E16 and T11
-----------

``make signoff`` ran the own checks after T11's sign-off (``bash scripts/check_targets.sh``, commit
``6dc5739``, 503 s): 16 passed and 8 failed, the eight runs of the top's clock check.

.. list-table::
   :header-rows: 1

   * - Check
     - E16 and T11
   * - Engine utilization (51% to 55%)
     - 53.9%, pass
   * - Top ``clk`` pin in the centre channel
     - x = 297.04 um in 296.03 to 308.02, pass
   * - Channels at most 12 um, keep-out free of cells, wires and straps
     - 11.99 um, pass
   * - Hold buffers under 10% of the cell area
     - engine 3.42%, top 6.21%, pass
   * - SLVT at most 25% of the cells
     - engine 5.4%, top 6.9%, pass
   * - Chains, lockups at every change of clock or tree, the check failing on a bypassed latch
     - 36 chains of 1,439 to 1,442 flip-flops, 77 lockup crossings, pass
   * - BIST cycle count
     - engine 5,122, encoder 6,740 cycles, pass
   * - Column registers against the engines' port registers (at most 8 ps)
     - fail: at SS (func) -11.8, -4.5, +13.2 and +24.3 ps for columns 0 to 3; at FF -17.3, -12.7,
       +1.1 and +9.2 ps

The engines' clock pins are now within 2.4 ps of each other (325.9 to 328.3 ps in this check, which
keeps the derates' midpoint), so the offsets come from the top's column registers: their mean
insertion rises from 569 ps at column 0 to 606 ps at column 3 at SS. The leaf balancing brings
every leaf up to the latest one within its tolerance and step, and does not aim each column's
registers at its engines.


E16 and T12
-----------

``make signoff`` at commit ``9265736`` ran the own checks after T12's sign-off (``bash
scripts/check_targets.sh``, 757 s): 16 passed and 8 failed, the eight runs of the top's clock check.
Every other figure is as for T11 above (engine utilization 53.9%, ``clk`` at x = 297.04 um,
channels 11.99 um, hold buffers 3.42% and 6.15%, SLVT 5.4% and 6.9%, 36 chains of 1,439 to 1,442
flip-flops with 77 lockup crossings, BIST 5,122 cycles at the engine).

.. list-table:: Column registers against the engines' port registers (at most 8 ps), T12
   :header-rows: 1

   * - Mode, corner
     - Columns 0 to 3 (engines 0 to 3; engines 4 to 7 within 1.2 ps of them)
   * - func, SS
     - -4.2, -1.4, +6.1 and +20.1 ps
   * - func, FF
     - -11.4, -10.6, -2.7 and +6.6 ps
   * - shift, SS
     - -4.5, -0.5, +6.2 and +19.8 ps
   * - shift, FF
     - -11.6, -9.9, -2.6 and +6.6 ps
   * - capture and bist
     - as func

Against T11 (-11.8 to +24.3 ps at SS) the spread across the columns at SS fell from 36 to 24 ps,
and columns 0 to 2 now pass at SS. This layout is the flow's own: the ECO's column step, which
buffered the clock pins of engines 2, 3, 6 and 7 on its reading of this layout, did not route
(``runs/eco.rst``).


E16 and T12 after its third ECO round
-------------------------------------

``make signoff`` at commit ``00b09ff`` ran the own checks after the top's sign-off (``bash
scripts/check_targets.sh``, 537 s) on T12 after its third ECO round: 16 passed and 8 failed, the
eight runs of the top's clock check. The other figures: engine utilization 53.9%, ``clk`` at
x = 297.04 um in the centre channel, channels 11.99 um, hold buffers 3.42% (engine) and 6.16%
(top, 4,068 cells), SLVT 5.4% and 6.9%, 36 chains with their lockups, BIST as before.

.. list-table:: Column registers against the engines' port registers (at most 8 ps), T12 after ECO 3
   :header-rows: 1

   * - Mode, corner
     - Engines 0 to 7
   * - func, SS
     - -3.1, -1.4, +6.9, -13.1, -3.5, -1.8, +6.6 and -13.7 ps
   * - func, FF
     - -10.8, -10.6, -2.2, -11.1, -11.3, -10.9, -3.1 and -12.1 ps
   * - shift, SS
     - -3.3, -0.5, +7.0, -13.3, -3.7, -0.8, +6.7 and -13.9 ps
   * - shift, FF
     - -10.9, -9.9, -2.0, -11.1, -11.4, -10.2, -3.0 and -12.0 ps
   * - capture and bist
     - as func

The ECO's column step buffered the clock pins of engines 3 and 7, whose columns stood at +20.1 ps and
within 1.2 ps of that in this check on T12 as routed. The buffers moved those pins from about 322 to 355 ps
at SS (the pins' slew from 25 to 39 ps), where about 20 ps were wanted, so both columns overshot to
-13 ps. At FF every column but 2 and 6 reads 10 to 12 ps early; the step reads the slow corner
alone. Columns 0, 1, 2, 4, 5 and 6 pass at SS.

.. list-table:: Column registers against the engines' port registers (at most 8 ps), T12 after ECO 6 (stage of ``f2a512a``), read by the check on its scratch clone
   :header-rows: 1

   * - Mode, corner
     - Engines 0 to 7
   * - func, SS
     - -3.1, -1.4, +6.9, +2.9, -3.5, -1.8, +6.6 and +2.2 ps
   * - func, FF
     - -10.8, -10.6, -2.2, -2.7, -11.3, -10.9, -3.1 and -3.7 ps
   * - shift, SS
     - -3.3, -0.5, +7.0, +2.6, -3.7, -0.8, +6.7 and +2.0 ps
   * - shift, FF
     - -10.9, -9.9, -2.0, -2.7, -11.4, -10.2, -3.0 and -3.7 ps
   * - capture and bist
     - as func

The stage's column step now reads both corners as this check does and sizes the clock-pin buffer
of a late column by trial (``runs/eco.rst``). It took BUFx6f for engines 3 and 7, whose pins
moved from about 322 to 342 ps at SS with their slew at 26 ps, and both columns now pass at both
corners; the step's own reading of them (+1.8/-3.4 and +1.1/-4.4 ps at SS/FF) was within 1.1 ps
of this check's. 48 of the 64 checks pass (8 engines in 4 modes at 2 corners), against 32 on ECO
3. Columns 0, 1, 4 and 5 still read -9.9 to -11.4 ps at FF, while they pass at SS: their offset
moves by 7 to 9 ps between the corners, since the top's path to an engine's pin is mostly wire
and the engine's tree mostly cells. Delaying their column leaves brought them within 6.8 ps at
both corners on the step's reading, but the two ECO rounds that did it stopped in routing in the
column channel. These figures were read on the scratch clone's layout with this check's script
run by hand for each mode and corner (the engine's figures of ``make signoff`` at ``00b09ff``, the
same E16); ``make signoff`` at ``f2a512a`` runs the same checks in its targets step.

.. list-table:: Column registers against the engines' port registers (at most 8 ps), T12 after ECO 7 (stage of ``20a67d4``), in the targets step of ``make signoff`` at ``20a67d4``
   :header-rows: 1

   * - Mode, corner
     - Engines 0 to 7
   * - func, SS
     - +7.1, +4.4, +6.9, +2.9, +6.9, +4.2, +6.6 and +2.2 ps
   * - func, FF
     - -5.6, -5.8, -2.2, -2.7, -5.9, -6.0, -3.1 and -3.7 ps
   * - shift, SS
     - +6.9, +5.3, +7.0, +2.6, +6.8, +5.2, +6.7 and +2.0 ps
   * - shift, FF
     - -5.7, -5.1, -2.0, -2.7, -6.0, -5.2, -3.0 and -3.7 ps
   * - capture and bist
     - as func

The stage's column step now also sizes the tap buffer at each engine's clock pin and the trunk
buffer above each pair of engines by trial at both corners (``runs/eco.rst``). Round 7 sized the
taps of engines 0, 1, 4 and 5 (BUFx12f, BUFx6f, BUFx12f and BUFx6f) and the trunk buffers above
engines 0 and 4 and engines 1 and 5 (BUFx12f), and kept round 6's pin buffers of engines 3 and 7.
All 64 readings pass (48 on ECO 6, 32 on ECO 3), and all 24 own checks pass (``check_targets: 24
passed, 0 failed in 463 s``). The margin is small: the worst readings are +7.1 ps (engine 0, func,
SS) and +7.0 ps (engine 2, shift, SS) against 8 ps. The corner gap is still there, wider where a
tap was sized (engine 0: 12.7 ps between SS and FF, 7.6 ps on ECO 6); the sizing splits it about
the midpoint. The same check, run by hand on the promoted layout before sign-off had finished, read
the same func and shift figures.

In ``make signoff`` at ``739a858``, from an empty ``build/``, the targets step judged T12 after
its ECO round 9 (round 7's steps and the input-port hold step). Its column readings are the same
as in the table above in all 64 checks, to the 0.1 ps that the check prints, and all 24 own checks
pass (``check_targets: 24 passed, 0 failed in 469 s``). The cell check read 38,266 cells with
4,088 hold buffers (6.18% of the cell area) and 6.9% SLVT at the top, and 34,514 cells with 1,684
hold buffers (3.42%) in the engine.
