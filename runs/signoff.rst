Sign-off runs
=============

Each level is judged by the machine's ``signoff`` command (version 1.6d) on its own configuration,
the engine first, since the top reads the engine's views and its run. The figures below are copied
from each run's report; the committed ``runs/signoff.csv`` holds the recorded figures.

Incremental run at ee460d0: E16 and T13 after its ECO round, the sign-off steps by hand
--------------------------------------------------------------------------------------------

This run is no ``make signoff``. It ran in a copy of the build folder of the run at ``739a858``
(below), from a checkout at ``0982a1e`` for the views and the top's flow, at ``bd073fa`` for the engine's
ECO stage and at ``ee460d0`` for the top's ECO stage and the sign-off steps, which were started by hand so that both levels could renew
``runs/signoff.csv`` with ``--record`` (``make signoff`` now compares with it). Every flow stage was
kept or rerun by the content of its inputs: the engine's flow stages were kept, its ECO stage ran
again (its script changed) and rebuilt E16 exactly (``6_final.odb`` ``2f7d618e...``), the engine's
views were written again with the engine's OCV, and the top's flow ran again from placement (T13)
and then its ECO stage. The checkout stood in a folder with no copy of the locked limits beside it,
so both runs read ``lock`` as not applicable; CI's run of the lock check at ``ee460d0`` passed.

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Main figures (sign-off's report)
   :header-rows: 1

   * - Figure
     - E16
     - T12 after round 9 (``739a858``)
     - T13 after its round
   * - Setup slack, SS
     - +13.6 ps
     - +10.59 ps
     - +11.29 ps
   * - Hold slack, FF
     - +4.0 ps
     - +1.63 ps
     - +3.14 ps
   * - Port skew
     - 51.1 ps
     - 41.0 ps
     - 40.9 ps
   * - Slowest clock pin at TT
     - 49.3 ps
     - 47.1 ps
     - 47.2 ps
   * - Power, sign-off workload
     - 43.66 mW (noise coding)
     - 362.02 mW (coding, engines at their image-coding power)
     - 379.39 mW (coding, engines at their noise-coding power)
   * - Static IR
     - 0.513%
     - 1.18%
     - 1.244%
   * - Placed cells
     - 34,514
     - 38,266
     - 38,337

The other steps of ``make signoff`` ran by hand on the same results: the scan hand-off and the scan
shift simulation through all 36 chains (passed), the BIST simulation from the TAP (passed), the
engine's power, IR and LVS under BIST (``--only power,ir,lvs``), the own checks (``check_targets:
24 passed, 0 failed in 452 s``; a first start beside the top's BIST power run reported every input
as missing and failed all 32 items, for a cause that was not traced; started again alone it passed)
and flat timing (``runs/flat-timing.rst``), which fails strictly on one input port in shift at SS.

One make signoff from an empty build folder at commit 739a858 (E16 and T12 after its ECO round 9)
-------------------------------------------------------------------------------------------------

``make signoff`` ran at commit ``739a858`` in a fresh clone whose ``build/`` was linked to an empty
folder outside it, so every stage of both levels ran. The engine's flow rebuilt E15 and its ECO
stage E16 exactly (``6_flow.odb`` ``59bf962d...`` and ``6_final.odb`` ``2f7d618e...`` by SHA-256,
the same as in the run at ``20a67d4``), and the top's flow rebuilt T12 exactly (``3_place.odb``
``83ea113e...``, ``6_flow.odb`` ``629578f4...``). The top's ECO stage ran round 9, round 7's steps
with the input-port hold step that this commit turns on (``runs/eco.rst``). The steps (the run's
log):

.. code-block:: text

   === engine-gds: passed in 1587 s
   === engine-eco: passed in 710 s         (E16 repeated exactly)
   === engine-views: passed in 144 s
   === encoder-gds: passed in 3978 s       (T12 repeated exactly)
   === encoder-eco: passed in 2697 s       (round 9: 92 cells, 180 nets, routed after the DRT-1231 retry)
   === signoff-engine: passed in 1027 s    SIGNOFF PASS engine: 28 passed
   === scan-handoff: passed in 2 s
   === signoff-encoder: passed in 3026 s   SIGNOFF PASS encoder: 29 passed
   === scan-sim: passed in 550 s
   === bist-sim: passed in 482 s
   === targets: passed in 469 s            (check_targets: 24 passed, 0 failed)
   === flat-timing: passed in 2296 s
   === ir-report: passed in 62 s
   === handoff: passed in 73 s
   signoff.sh: 0 failed (none) in 15042 s

Both levels passed and every own check passed: ``SIGNOFF PASS engine: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS encoder: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``. The figures that the run recorded
(``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine E16
     - Top T12 after round 9
   * - Setup (ps, SS)
     - +13.6
     - +10.59 (func and bist; +150.2 in shift and capture)
   * - Hold (ps, FF)
     - +4.0
     - +1.6 (+16.9 at SS, +8.8 at TT)
   * - Port registers from their mean (ps)
     - met
     - 41.0 against 50
   * - Slowest clock pin at TT (ps)
     - met
     - 47.1 against 60
   * - Static IR, worst net
     - 0.51% (3.59 mV, VDD)
     - 1.18% (8.28 mV, VSS), 1.11% on VDD
   * - Power (mW)
     - 41.51
     - 362.02
   * - Placed cells, cell area
     - 34,514, 4,962.8 um2
     - 38,266, 6,665.2 um2
   * - Die area (um2)
     - 18,646
     - 227,962

Against round 7 the top's hold buffers rose from 4,068 to 4,088 and its cell area by 1.5 um2.
Flat timing met setup everywhere and hold at SS in every mode (+13.7 ps in func, +12.5 ps in
shift); the input-port misses of round 7 are gone. Hold at FF still reads -5.6 ps across the
boundary on two paths from engine 2 into column 2 (``runs/flat-timing.rst``). The scan shift
simulation flushed all 36 chains and the full BIST from the TAP passed on the final netlists. The
IR report read the drops of the sign-off runs above.

Sign-off of a scratch eighth ECO round of the top (not in make signoff)
-----------------------------------------------------------------------

Round 8 (``runs/eco.rst``) repaired the input ports' hold 25 ps early on round 7's final layout,
with the stage of ``bc42fa1`` run by hand (``ECO_FROM=final``, column step off,
``ECO_INPUT_HOLD_SHIFT=25``). Its promoted layout was judged in the same scratch clone, on E16's
sign-off run, by ``signoff run signoff/encoder.toml -j 8 --out build/so_eco8full`` (3,031 s):
``SIGNOFF PASS encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, setup
+10.83 ps, hold +3.09 ps, cell area 6,665.7 um2, the other figures as round 7's; the record check
found its figures within 2% of ``runs/signoff.csv``, which it did not renew. The own target checks
were not run on it, apart from the column check in func and shift, run by hand (all pass).

One make signoff at commit 20a67d4 (E16 and T12 after its seventh ECO round; own checks pass)
--------------------------------------------------------------------------------------------

``make signoff`` ran at commit ``20a67d4`` in the scratch clone of the run at ``f2a512a`` below
(``build/`` linked outside it, holding that run's stages). The engine's ECO stage ran again, because
the ECO scripts and the stage's digest had changed, and repeated E16 exactly (final database
``2f7d618e...`` by digest); the engine's views were the same by content, so the top's flow stages
were kept. The top's ECO stage ran from T12's flow layout with the new column step: round 7
(``runs/eco.rst``). The steps (the run's log):

.. code-block:: text

   === engine-gds: passed in 9 s
   === engine-eco: passed in 718 s         (E16 repeated exactly)
   === engine-views: passed in 151 s
   === encoder-gds: passed in 163 s        (T12's flow stages kept)
   === encoder-eco: passed in 2625 s       (round 7: 6 clock buffers sized, routed in one pass)
   === signoff-engine: passed in 1004 s    SIGNOFF PASS engine: 28 passed
   === scan-handoff: passed in 2 s
   === signoff-encoder: passed in 3083 s   SIGNOFF PASS encoder: 29 passed
   === scan-sim: passed in 577 s
   === bist-sim: passed in 549 s
   === targets: passed in 463 s            (check_targets: 24 passed, 0 failed)
   === flat-timing: passed in 2300 s
   === ir-report: passed in 65 s
   === handoff: passed in 73 s
   signoff.sh: 0 failed (none) in 9650 s

Both levels passed and every own check passed in one run: ``SIGNOFF PASS engine: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS encoder: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``. The top's figures
(``runs/signoff.csv``, recorded by this run) are those of round 6: setup +10.65 ps at SS, hold
+1.6 ps at FF, port-register skew 41.0 ps against 50 (func, SS), the slowest clock pin 47.1 ps at
TT against 60 (``g_column[0].u_column_stage.st_data_east[97]``), no slew pin over 320 ps (worst
266.6 ps at TT), static IR 1.18% on VSS and 1.11% on VDD (8.28 and 7.78 mV), 362.02 mW, cell area
6,663.8 um2, die 227,962 um2. The engine's: setup +13.6 ps, hold +4.0 ps, 41.51 mW. The column
offsets now pass in all 64 readings (``runs/own-checks.rst``). Flat timing met setup everywhere
and read hold -5.6 ps at FF across the boundary, as on round 6, and -9.7 ps at SS at the
``m_axi_wready`` input against its own port reference, 3.5 ps worse than on round 6
(``runs/flat-timing.rst``, where the cause is traced).

The run was not made from an empty ``build/``: the engine's flow stages are E15's and T12's flow
stages came from the clean clone of the runs below, kept by the content of their inputs. A run of
every stage from an empty folder takes about five hours on this machine and was not made at this
commit.

One make signoff at commit f2a512a (E16 and T12 after its sixth ECO round)
--------------------------------------------------------------------------

``make signoff`` ran at commit ``f2a512a`` in a scratch clone (``build/`` linked outside it), on
E16's engine stages and T12's flow stages copied from the clean clone of the runs below, and on
T12's sixth ECO round, which that clone had built and promoted with the stage of this commit
(``runs/eco.rst``). The engine's ECO stage ran again because the ECO scripts had changed, and
repeated E16 exactly (final database ``2f7d618e...`` by digest); the engine's views were then the
same by content, so the top's flow stages were kept, and its ECO stage read its inputs as
unchanged and kept round 6. The steps (the run's log):

.. code-block:: text

   === engine-gds: passed in 8 s
   === engine-eco: passed in 734 s         (E16 repeated exactly)
   === engine-views: passed in 145 s
   === encoder-gds: passed in 168 s        (T12's flow stages kept)
   === encoder-eco: passed in 50 s         (round 6 kept: "encoder inputs unchanged, the ECO's layout is kept")
   === signoff-engine: passed in 1013 s    SIGNOFF PASS engine: 28 passed
   === scan-handoff: passed in 2 s
   === signoff-encoder: passed in 3064 s   SIGNOFF PASS encoder: 29 passed
   === scan-sim: passed in 557 s
   === bist-sim: passed in 528 s
   === targets: FAILED in 468 s            (20 passed, 4 failed: the column-register offsets at FF)

Both levels passed: ``SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` and ``SIGNOFF PASS encoder: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The top's figures (``runs/signoff.csv``, recorded by this run): setup
+10.65 ps at SS (round 3: +10.74 ps), hold +1.6 ps at FF, port-register skew 41.0 ps against 50
(func, SS), the slowest clock pin 47.1 ps at TT against 60, static IR 1.18% (8.28 mV), 362.02 mW,
cell area 6,663.76 um2. The own checks failed only in the four fast-corner sessions of the column
offsets (engines 0, 1, 4 and 5, ``runs/own-checks.rst``); the readings are the same as those of
the check run by hand on this layout. Flat timing, the IR report and the hand-off run after the
own checks in the same run; they were still running when this record was written.

One make signoff at commit 7c45d5e (both levels signed off)
------------------------------------------------------------

``make signoff`` ran at commit ``7c45d5e`` in the same clean clone as the run at ``00b09ff`` below,
on the stages that run had built. Between the two commits the only change among the files that
sign-off and the stages read was the removal of the top's three stale pending rows (``00c3e9d``);
every flow stage and both ECO stages were kept by content, so sign-off judged E16 and T12 after
its third ECO round, the same layouts as below. The steps (``build/signoff-steps``, the run's log):

.. code-block:: text

   === engine-gds: passed in 8 s
   === engine-eco: passed in 1 s           (E16 kept)
   === engine-views: passed in 146 s
   === encoder-gds: passed in 159 s        (T12's flow stages kept)
   === encoder-eco: passed in 24 s         (T12 after its third ECO round kept)
   === signoff-engine: passed in 986 s     SIGNOFF PASS engine: 28 passed
   === scan-handoff: passed in 2 s
   === signoff-encoder: passed in 3101 s   SIGNOFF PASS encoder: 29 passed
   === scan-sim: passed in 525 s
   === bist-sim: passed in 433 s
   === targets: FAILED in 469 s            (16 passed, 8 failed: the column-register offsets)
   === flat-timing: passed in 2347 s
   === ir-report: passed in 66 s
   === handoff: passed in 76 s
   signoff.sh: 1 failed (targets) in 7200 s

Both levels passed in one run: ``SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` and ``SIGNOFF PASS encoder: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record``. Each run recorded the figures that ``runs/signoff.csv`` already
held (the file was unchanged after the run): engine setup +13.6 ps and hold +4.0 ps; top setup
+10.7 ps and hold +1.6 ps, 362.02 mW, die 227,962 um2. The only failed step is the own checks'
column-register offsets, eight checks (one a mode and corner) with the same readings as the run at
``00b09ff`` (``runs/own-checks.rst``); flat timing read the same figures as that run
(``runs/flat-timing.rst``), and the IR report the same drops.

One make signoff at commit 00b09ff (E16 and T12 after its third ECO round)
--------------------------------------------------------------------------

``make signoff`` ran at commit ``00b09ff`` in the clean clone of the previous pass (``build/``
linked to a folder outside it), which held E16's engine stages and T12's flow stages. Every flow
stage of both levels was kept by content. The engine's ECO stage ran again because its script had
changed, and repeated E16 exactly (final database ``2f7d618e...`` by digest, as before). The top's
ECO stage ran its third round on T12 and routed (``runs/eco.rst``); sign-off judged that layout.
The steps:

.. code-block:: text

   === engine-gds: passed in 13 s
   === engine-eco: passed in 990 s         (E16 repeated: 7 cells, 13 nets, router 0)
   === engine-views: passed in 190 s
   === encoder-gds: passed in 204 s        (T12's flow stages kept)
   === encoder-eco: passed in 2887 s       (third round on T12: 66 cells, 131 nets, router 0; promoted)
   === signoff-engine: passed in 1076 s    SIGNOFF PASS engine: 28 passed
   === scan-handoff: passed in 2 s
   === signoff-encoder: FAILED in 3303 s   SIGNOFF FAIL encoder (not signed off): 26 passed; failed: slack, clocks, electrical
   === scan-sim: passed in 694 s
   === bist-sim: passed in 701 s
   === targets: FAILED in 537 s            (16 passed, 8 failed: the column-register offsets)

The top's three failed groups failed only on their pending rows, written for T12 as the flow
routed it; nothing that the rows covered was left:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed, 602 s
           fail pending/*: nothing fails under the pending row encoder:electrical:*: remove the row
   FAIL  slack        72 of 73 items passed, 604 s
           fail pending/*: nothing fails under the pending row encoder:slack:*: remove the row
   FAIL  clocks       44 of 45 items passed, 1092 s
           fail pending/*: nothing fails under the pending row encoder:clocks:*: remove the row

The run's figures for the top (``runs/signoff.csv``, recorded by this run): setup +10.7 ps at SS
(func and bist; +150.2 ps in shift and capture), hold +1.6 ps at FF (+14.2 ps at SS, +8.9 ps at
TT), port-register skew 41.0 ps against 50 (T12 as routed: 57.6 ps), the slowest clock pin
47.1 ps at TT against 60 (124.4 ps), no slew pin over 320 ps (8), static IR 1.18% (8.28 mV),
362.0 mW on the coding workload, 38,246 placed cells, no DRC violation, LVS and equivalence
passed. The rows were removed at ``00c3e9d``. The scan shift simulation flushed all 36 chains and
the full BIST from the TAP passed on the final netlists. Flat timing, the IR report and the
hand-off ran after the own checks in the same run; their results are in their own records once
read.

Sign-off of the top at commit 00c3e9d (T12 after its third ECO round)
---------------------------------------------------------------------

Once the three stale rows were removed (``00c3e9d``), the top's sign-off ran again on the same
layout, views and netlists as the run above, in the same clone, as the step of ``make signoff``
runs it but with a folder of its own (``signoff run -j 8 --out build/signoff-rerun/encoder --record
signoff/encoder.toml``; 3,212 s, the DRC check last). It ran beside that run's flat-timing,
IR-report and hand-off steps, which read the first run's folder.

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       44 of 44 items passed
   PASS  drc          3 of 3 items passed, 3212 s
   SIGNOFF PASS encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It recorded the same figures as the run at ``00b09ff`` (``runs/signoff.csv`` unchanged by it). This
is a sign-off run of the top alone, outside ``make signoff``: both levels have not yet passed in
one ``make signoff``.

One make signoff at commit 9265736 (E16 and T12)
------------------------------------------------

``make signoff`` ran at commit ``9265736`` in a clean clone whose ``build/`` held E16's engine
stages (copied from the previous pass's clone) and the flow stages of top run T12, which ``make
encoder-gds`` had built from synthesis just before in the same clone, from flow inputs equal by
content to that commit's (the pin plan and the constraints; the commit added the ECO's column step,
which the flow does not read). The engine's ECO stage had been run again at the commit with ``make
engine-eco`` and repeated E16 exactly (the same final database by digest). Every flow stage of both
levels was kept. The steps:

.. code-block:: text

   === engine-gds: passed in 13 s
   === engine-eco: passed in 1 s           (eco_stage: engine inputs unchanged, the ECO's layout is kept)
   === engine-views: passed in 237 s
   === encoder-gds: passed in 249 s
   === encoder-eco: FAILED in 7070 s       (stopped by hand in its second routing retry at 25 violations; runs/eco.rst)
   === signoff-engine: passed in 1498 s    SIGNOFF PASS engine: 28 passed
   === signoff-encoder: passed in 4629 s   SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical
   === scan-sim: passed in 1053 s
   === bist-sim: passed in 1064 s
   === targets: FAILED in 757 s            (16 passed, 8 failed: the column-register offsets, every mode and corner)
   === flat-timing: stopped by hand at its start; ir-report and handoff not run

The run was then stopped before flat timing, the IR report and the hand-off, so that the pass could
land within its session; those three steps were not run for T12. An earlier start of ``make
signoff`` at ``f08fd9d`` on E16 and T11 is in ``runs/eco.rst`` (third round on T11): its top ECO
was killed by the machine's out-of-memory killer and the run was stopped by hand after the engine's
sign-off (``SIGNOFF PASS engine: 28 passed`` again).

Top, run T12 (as routed by the flow)
------------------------------------

T12 is the top rebuilt from synthesis on E16's views with each chain's scan ports in the channel
beside its column and the scan outputs timed in the flow's constraints. The flow took 6,643 s
(ORFS's stage times) with no router violation (14,808, 2,770, 1,913, 80, 16, 6, 6, 0) and no
global-routing overflow. Its ECO stopped in routing, so the sign-off judged the flow's layout. The
pending rows were T11's (their patterns cover T12's open groups; their text was renewed for T12
after the run):

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 1237 s
           fail slew/func/SS: 8 pins over; worst u_input_stage.acc_last$_DFF_P_/D 0.587 ns (at most 0.32), wire4671/A 0.3695 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst u_input_stage.acc_last$_DFF_P_/D 0.5828 ns (at most 0.32), wire4671/A 0.3677 ns (at most 0.32)
   OPEN  slack        66 of 72 items passed, 1239 s
           fail setup/func/SS: -0.022967 ns (at least 0), m_axi_awready to u_axi_writer.burst_count[2]$_SDFF_PN0_/D; 1 of 18645 endpoints miss, by 0.02297 ns in all
           fail hold/func/FF: -0.006831 ns (at least 0), g_column[2].u_column_stage.frame_num_east[15]$_DFF_P_/QN to g_column[3].u_column_stage.frame_num_east[15]$_DFF_P_/D; 8 of 18496 endpoints miss, by 0.02373 ns in all
   OPEN  clocks       38 of 44 items passed, 1872 s
           fail port_skew/func/SS/clk: 0.057644 ns (at most 0.05), u_input_stage.st_data[141]$_DFF_P_/CLK at 0.5395, mean 0.5971; 8 of 564 port registers over
           fail slew/func/TT: 124.38 ps (at most 60), g_column[2].u_column_stage.frame_num_east[6]$_DFF_P_/CLK; 1 of 8106 pins over

Against T11 as routed: no scan-port miss in shift (T11: ``scan_out[2]`` -109.9 ps at 7 of 383
scan outputs, ``scan_in[1]`` hold -22.2 ps); setup -23.0 ps against -25.4 ps (1 endpoint each, now
``m_axi_awready`` to the AXI writer's burst counter); hold -6.8 ps at 8 endpoints against -14.4 ps
at 22 (column 2's frame-number registers into column 3's, as before); slew 8 pins against 9, but
the worst at 587 ps (``u_input_stage.acc_last/D``) against 389 ps; port skew 57.6 ps at 8 of 564
registers against 61.0 ps at 53. One clock pin now reads 124.4 ps of slew at TT
(``g_column[2].u_column_stage.frame_num_east[6]/CLK``), which T11 met. The scan shift simulation
and the full BIST from the TAP passed on T12's and E16's netlists. The run renewed the top's figures
in ``runs/signoff.csv`` (setup -22.967 ps, hold -6.831 ps, 38,185 cells in 6,655 um2, 362.0 mW);
the engine's are unchanged.

One make signoff at commit a4791be (E16 and T11 again)
------------------------------------------------------

``make signoff`` ran once from start to end at commit ``a4791be``, in the clean clone whose
``build/`` held the previous pass's results (E16, T11). Every flow stage of both levels was kept
because its inputs were unchanged by content. The engine's ECO stage had been run again at that
commit with ``make engine-eco`` just before (its script had changed), and repeated E16 exactly: the
same final database, netlist, LEF and Liberty views by digest (only the SPEF's date line differs).
The top's final report and GDS were written again from its filled layout (``6_final.odb`` equal by
digest). The steps:

.. code-block:: text

   === engine-gds: passed in 12 s
   === engine-eco: passed in 1 s           (eco_stage: engine inputs unchanged, the ECO's layout is kept)
   === engine-views: passed in 201 s
   === encoder-gds: passed in 694 s
   === encoder-eco: FAILED in 7324 s       (ECO routing left 30 violations; runs/eco.rst, second round on T11)
   === signoff-engine: passed in 1283 s    SIGNOFF PASS engine: 28 passed
   === signoff-encoder: passed in 3888 s   SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical
   === scan-sim: passed in 799 s
   === bist-sim: passed in 765 s
   === targets: FAILED in 671 s            (column-register offsets, as below)
   === flat-timing: passed in 3174 s
   === ir-report: passed in 83 s
   === handoff: passed in 114 s
   signoff.sh: 2 failed (encoder-eco targets) in 16162 s

The top's ECO failed, so its sign-off judged T11 as the flow routed it once more. Both sign-off
runs recorded exactly the figures already in ``runs/signoff.csv`` (the file was unchanged after
them), and every open item and figure of the two sections below stands as written there. The flat
timing's table of worst slack by location equals, line for line, that of E16 with T11 in
``runs/flat-timing.rst``, and the regenerated ``runs/ir-report.txt`` equals the committed one. The
flat timing took 3,174 s against 2,431 s before, because trial ECO rounds shared the machine.

Top, run T11 (as routed by the flow)
------------------------------------

Run T11 is the top of a ``make signoff`` started at commit ``6d13e30`` in a fresh clone, whose
``build/`` held copies of E15's engine flow stages (their inputs were unchanged by content, and the
flow's own final extraction of that layout was rewritten and compared equal to the kept one apart
from its date line). The top was built from synthesis on E16's views in 5,040 s with no router
violation. Its ECO stage (script of ``62b8cca``, pulled before the step started) met every item on
its estimates, but its routing stood at 213 violations and was stopped (``runs/eco.rst``). The run
was then resumed at commit ``6dc5739`` with ``make signoff FROM=signoff-encoder``, so the top's
sign-off judged T11 as the flow routed it, with the pending rows renewed for T11 beforehand:

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 543 s
         fail slew/func/SS: 9 pins over; worst scan_head_10/A 0.3892 ns (at most 0.32)
   OPEN  slack        60 of 72 items passed, 543 s
         fail setup/func/SS: -0.025397 ns (at least 0), u_rst_sync.rst_out_n$_DFF_PN0_/QN to g_column[0].u_column_stage.ix_valid_east$_SDFF_PN0_/D; 1 of 18634 endpoints miss
         fail hold/func/FF: -0.014366 ns, g_column[2].u_column_stage.frame_num_east[6]$_DFF_P_/QN to g_column[3].u_column_stage.frame_num_east[6]$_DFF_P_/D; 22 of 18485 endpoints miss
         fail output_setup/shift/SS: -0.10987 ns, g_engine[4].u_engine/scan_out[2] to scan_out[2]; 7 of 383 endpoints miss
         fail hold/shift/SS: -0.022244 ns, scan_in[1] to g_column[1].u_column_stage.frame_num_east[3]$_DFF_P_/SI; 4 of 18675 endpoints miss
   OPEN  clocks       42 of 44 items passed, 1117 s
         fail port_skew/func/SS/clk: 0.060988 ns (at most 0.05), u_input_stage.st_data[103]$_DFF_P_/CLK at 0.5426, mean 0.6036; 53 of 564 port registers over
   PASS  drc          3 of 3 items passed, 3291 s
   SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, faults, record

The figures: 38,267 cells, 6,671 um2 of cells, power 362.0 mW, static IR 1.18% (8.3 mV), mean
clock arrival 603.6 ps at SS, coverage 99.4% of lines and 98.7% of branches, mutants 28 of 30 and
18 of 20. Against T10 as routed, setup improved from -56.5 to -25.4 ps (1 endpoint against 23), the
slew pins fell from 186 to 9, the clock-pin slew check passes, and the port skew rose from 54.9 to
61.0 ps. The scan outputs in shift are worse (-109.9 ps against -59.3 ps), because the engines are
clocked about 33 ps later and engine 4's chains still end across the die from the scan ports. The
scan shift and BIST simulations on the final netlists ran beside the sign-off and passed.

Engine, run E16 (clean build)
-----------------------------

Run E16 is the engine of the same ``make signoff``: E15's routed layout with the ECO stage of
``6d13e30`` (``ECO_FROM=flow``), which started from the flow's own final layout and parasitics:

.. code-block:: text

   eco before: setup 4.1 ps, hold 2.7 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco pass 1 repaired: setup 16.9 ps, hold 4.0 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 7 new or resized cells, 34507 locked
   eco: 0 routing violations
   eco pass 1 extracted: setup 13.6 ps, hold 4.0 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0

The stage took 879 s and its views 193 s. Sign-off ran with ``--record`` beside the top's flow
(1,221 s, 4 threads):

.. code-block:: text

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures: 34,514 cells, 4,963 um2 of cells, utilisation 53.9%, setup +13.6 ps at SS, hold
+4.0 ps at FF, clock arrival 280 ps at SS, IR 0.51% (3.59 mV), power 41.5 mW, mutants 28 of 30 and
20 of 20. Its repairs reroute the same thirteen nets, by name, as E15's two rounds together (E15b).

Top, run T10 (clean build, as routed)
-------------------------------------

Run T10 is the top of the same ``make signoff``, on E15's views. Its flow ran at commit ``7224a57``
from the floorplan (its synthesis was kept from the first start), to GDS with no router violation
in 4,721 s. Its ECO stage (pulled at commit ``b7823ba`` before the step started) repaired timing on
its estimates but stopped in routing at 214 violations (``runs/eco.rst``), so the top's final layout
is T10 as the flow routed it. The run was then stopped at its sign-off step and resumed at commit
``38199d9`` with ``make signoff FROM=signoff-encoder``, so that sign-off renewed the recorded
figures. The top's rows in ``signoff/pending`` had been taken out before the run (they were T9's),
so each miss failed rather than stood open; the rows for T10 were written after it.

.. code-block:: text

   FAIL  electrical   13 of 25 items passed, 604 s
         fail slew/func/SS: 186 pins over; worst _27680_/A 0.5615 ns (at most 0.32)
   FAIL  slack        60 of 72 items passed, 608 s
         fail setup/func/SS: -0.056523 ns (at least 0), u_merge_unit.ret_tile[0]$_DFF_P_/QN to _34611__clone1/ENA; 23 of 18629 endpoints miss
         fail hold/func/FF: -0.016978 ns (at least 0), g_column[2].u_column_stage.st_data_east[83]$_DFF_P_/QN to g_column[2].u_column_stage.st_data_east[158]$_DFF_P_/SI; 18 of 18480 endpoints miss
         fail output_setup/shift/SS: -0.059328 ns (at least 0), g_engine[4].u_engine/scan_out[7] to scan_out[7]; 3 of 383 endpoints miss
   PASS  lvs          7 of 7 items passed, 790 s
   FAIL  clocks       38 of 44 items passed, 1273 s
         fail port_skew/func/SS/clk: 0.054866 ns (at most 0.05), u_input_stage.st_data[121]$_DFF_P_/CLK at 0.5153, mean 0.5701; 26 of 564 port registers over
         fail slew/func/TT: 111.93 ps (at most 60), u_tap_ctrl.status_request$_SDFF_PN0_/CLK; 23 of 8106 pins over
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  drc          3 of 3 items passed, 3634 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL encoder (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels;
   not applicable: frozen, antenna, rebuilt, faults, record

DRC, LVS, equivalence, rtl, crossings, structure, gate-level simulation and the goals pass, and the
static IR is 1.18% (8.3 mV) against 1.8%. The figures: 35,793 cells, 6,423 um2, power 359.6 mW,
coverage 99.4% of lines and 98.7% of branches, mutants 28 of 30 and 18 of 20. The slew misses
include 9 engine pins, which the new views limit for the first time. Against T9 before its ECO
(setup -21.2 ps, hold -22.7 ps at 83 endpoints, 226 slew pins), T10's setup is worse at the same
clock-gate clones and its hold better; the ECO, had its routing closed, read +16.7 ps and +3.2 ps.

Engine, run E15 (clean build)
-----------------------------

Run E15 is the engine of the first ``make signoff`` from an empty build folder, with the outline of
140.076 x 133.11 um (18,646 um2). The checkout was a fresh clone, and ``build/`` a link to an empty
folder. The run was stopped and started again twice in the same folder, and each restart kept only
stages whose inputs were unchanged by content:

- At commit ``5ba8459`` the engine went from synthesis to GDS (2,107 s) and through its ECO stage
  (895 s), and the top stopped in its floorplan (the grid's check of the engine pin centres).
- At commit ``3440e4a``, which fixed that check and made the ECO stage rerunnable, the engine's
  final stage was rerun from its routed database (119 s) and its ECO stage ran again (861 s, the same
  ``eco.tcl``).
- At commit ``7224a57``, which added the engine views by input slew, the engine's stages were kept
  (9 s and 1 s), its views were written (177 s) and the top started.

The engine's sign-off in the run itself ran without ``--record`` and failed the record check
against E14's figures. It was run again on the same layout with ``--record`` (``signoff run -j 4
--record signoff/engine.toml``), beside the top's routing:

.. code-block:: text

   OPEN  slack        68 of 72 items passed, 644 s
         fail hold/func/FF: -0.003607 ns (at least 0), u_coding_path.u_packer.tile_bits[15]$_DFFE_PP_/QN
         to u_memories.u_tb0.u_macro/wd_in[47]; 1 of 12144 endpoints miss, by 0.003607 ns in all
   PASS  drc          3 of 3 items passed, 1169 s
   SIGNOFF OPEN engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures: utilisation 53.9% (4,963 um2 of cells and 4,682 um2 of macros in a 18,074 um2 core),
34,513 cells, setup +13.6 ps at SS, hold -3.6 ps at FF (the same pin in every mode), clock arrival
280 ps at SS, IR 0.51%, power 41.5 mW. The hold miss is on ``macro_wdata[47]``, one of the 11 nets
that the first ECO round rerouted; that round read +2.7 ps of hold before its repairs and did not
time its own routing.

Engine, run E15b (second ECO round, not taken)
----------------------------------------------

On a copy of E15's folder, ``ECO_FROM=final make engine-eco`` ran the ECO stage of commit
``b7823ba`` on E15's final layout with the parasitics of E15's sign-off run. It found no far
register and no port register to move, added one hold buffer, routed 2 nets without a violation,
and its own extraction read setup +13.6 ps and hold +4.0 ps. Sign-off on the result (in a worktree,
where the lock check has no locked copy to compare and is not applicable):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 609 s
   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its views differ from E15's: every setup and hold arc by up to 0.15 ps, and the area. The top T10
had been placed against E15's views, and the stage rule reruns the top from placement when the
engine's views change, so E15b was not taken into this build. The next full run takes the
integrated ECO stage from the start.

Top, run T9 after its ECO
-------------------------

``signoff run signoff/encoder.toml --record`` on T9's layout after its ECO stage, with the
``signoff/pending`` rows of this layout: ``SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrical``. The figures went to
``runs/signoff.csv``. A run before it on the same layout, beside a second sign-off, was killed by the
kernel for want of memory during DRC (13.6 GB resident), after its timing, IR and LVS had agreed with
the figures below.

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 634 s
   OPEN  slack        61 of 72 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 672 s
   OPEN  clocks       38 of 44 items passed, 955 s
   PASS  lvs          7 of 7 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 2235 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN encoder (not signed off): 26 passed; open: slack, clocks, electrica

.. list-table:: The top before and after its ECO
   :header-rows: 1

   * - Figure
     - T9
     - T9 after its ECO
   * - Setup (worst, endpoints)
     - -21.2 ps, 7
     - -5.0 ps, 1 (a clock-gate enable, func and bist at SS)
   * - Hold (worst at FF, endpoints)
     - -22.7 ps, 83
     - -10.7 ps, 1 (``m_axi_wready`` to ``m_axi_wvalid``)
   * - Shift output setup
     - met
     - ``scan_out[3]`` -16.3 ps at SS
   * - Slew over 320 ps (SS)
     - 226 pins, worst 489 ps
     - 11 pins, worst 393 ps
   * - Clock-pin slew at TT, port-register skew at SS
     - 188 ps at 3 pins, 56.4 ps
     - 188 ps at 3 pins, 57.3 ps (57 of 564)
   * - DRC
     - 18 M4.W.3 markers on the trunk
     - none (the deck passes)
   * - IR drop (VDD, VSS)
     - 1.00%, 1.16%
     - 1.00%, 1.16% (8.1 mV)

Engine, run E14 with its ECO
----------------------------

Run E14 (commit ``ee081cd`` for its flow, built from synthesis in an empty build folder) carries
the tree of cloned clock gates (``engine-clock-tree.rst``). Its first sign-off, on the layout as
routed, failed only in two checks: hold -4.1 ps at FF on two input-port paths
(``st_data[119]`` to ``st_data_q[119]``) and slew 321.3 ps against 320 at one pin (``output736/A``);
setup passed at +4.0 ps. The ECO stage (``make engine-eco``, ``runs/eco.rst``) read that run's SS
parasitics, added 6 buffers for slew and 2 for hold, resized 2 cells, legalised the 11 changed cells
alone, rerouted 19 nets (router: 171, 31, 18 and then 0 violations) and wrote the final report and
GDS. Its layout became the engine's final one (``make engine-eco`` copies it over the base
variant's ``6_final`` files), and its views were written from it, one corner a session.

``signoff run signoff/engine.toml`` on that layout: ``SIGNOFF PASS engine: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``.

The same layout with the release bars (``signoff run signoff/engine.toml --release``, in its own
output folder) also gave ``SIGNOFF PASS engine: 29 passed``.

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       14 of 14 items passed

.. list-table:: Main figures of E14 after its ECO
   :header-rows: 1

   * - Figure
     - E13
     - E14 with ECO
   * - Setup, hold (worst of all modes and corners)
     - -4.3 ps, +4.3 ps
     - +24.3 ps (func and bist, SS), +3.7 ps (FF)
   * - Placed cells (without fill and taps), cell area
     - 38,209, 5,301 um2
     - 34,494, 4,960 um2
   * - Utilisation (cells, taps and macros over the core)
     - 60.1%
     - 58.0%
   * - Clock latency at SS, skew, port-register skew, clock-pin slew at TT
     - 568 ps, 102 ps, 78 ps, 58.6 ps
     - 281 ps, 89 ps, 59 ps, 52.5 ps
   * - Power (``test=images``), IR drop
     - 43.4 mW, 0.49%
     - 41.4 mW, 0.49% (3.45 mV)
   * - Wire length, router and DRC violations
     - 242,204 um, 0, 0
     - 237,140 um, 0, 0
   * - Coverage, mutants
     - 99.8% and 99.7%; 28 of 30 and 20 of 20
     - unchanged

Top, run T9
-----------

Run T9 (flow of commit ``979a3cd``, placed with the same stage inputs by the stopped run T8; see
``encoder-clock-tree.rst``)
is the top placed, built and routed with the clk pin in the centre channel, the trunk before the
tree, cloned gates, the new supply grid, the scan fixes and the repair during global routing (no
overflow; the router ended with 0 violations after 64 passes, 78.5 minutes on 8 threads). Its tree,
balancing and repairs read the views of E14 as routed; the views written after E14's ECO differ only
at the ports that the ECO touched (two hold buffers and the slew repair), and sign-off read those.

``signoff run signoff/encoder.toml``: ``SIGNOFF FAIL encoder (not signed off): 23 passed; failed:
ir, drc, clocks, levels, record; open: slack, electrical``. The ir and levels checks failed only
because their pending rows (T6's) were no longer needed: the drop now passes and the engine's run
passes.

.. list-table::
   :header-rows: 1

   * - Check
     - T6
     - T9
   * - slack, setup
     - -165 ps at clock-gate enables (169 endpoints)
     - -21.2 ps (7 endpoints, -59 ps in all), ``u_axi_writer.last_engine[2]`` to
       ``grant_engine[0]``, func and bist at SS
   * - slack, hold
     - -33 ps (SS), -65 ps (FF), shift -938 ps
     - -15.7 ps (SS, 2 endpoints), -9.6 ps (TT, 8), -22.7 ps (FF, 83, -667 ps in all); shift as func
   * - electrical
     - 702 pins over 320 ps, worst 925 ps
     - 226 pins at SS, worst 489 ps (``_33199_/B``); 41 at TT, 30 at FF
   * - clocks
     - port registers 76 ps from their mean
     - clock-pin slew 188 ps at TT at 3 pins (one leaf, ``clknet_leaf_115_clk_spine``, also feeds
       ``g_column[3].u_column_stage.eng_al_gnt[0]`` 150 um away); input-stage port registers
       56.4 ps from their mean at SS (23 of 564)
   * - drc
     - pass
     - 18 markers of M4.W.3 (vertical M4 of an even multiple of the minimum width) on the trunk's
       double-width nets at x = 511 um
   * - ir
     - 5.47% (VDD) and 5.25% (VSS)
     - 1.16% (8.1 mV) against the top's 1.8%
   * - equiv, rtl, structure, crossings, levels
     - fail
     - pass (levels fails only on its stale pending row)

.. list-table:: Main figures of T9
   :header-rows: 1

   * - Figure
     - T6
     - T9
   * - Placed cells of the top, cell area, utilisation
     - 40,183, 6,627 um2
     - 34,473, 6,104 um2, 68.7% (engines counted as macros)
   * - Cells of both levels (synthesis of the top plus each engine's logic)
     - 345,855 (placed)
     - 244,429 (sign-off's all_levels_cells)
   * - Clock latency at SS, skew, port-register skew, clock-pin slew at TT
     - about 1.2 ns, not read, 76 ps, 100.7 ps
     - 576 ps (mean at the top's registers), 166 ps, 56.4 ps, 188.3 ps
   * - Power (coding workload)
     - 371.7 mW
     - 356.8 mW
   * - Wire length, router violations
     - not read, 0
     - 871,547 um, 0
   * - Bench throughput, coverage, mutants
     - 10.74 pixels a cycle; 99.4% and 98.7%; 28 of 30 and 18 of 20
     - unchanged

The ECO stage (``make encoder-eco``) was then run on T9's routed database with sign-off's SS
parasitics: 228 buffers and 68 resized cells for slew, 4 cells resized for setup, 169 hold buffers,
and the 22 trunk nets moved to a rule of double spacing alone (``runs/eco.rst``). The trunk script
now gives the trunk that rule from the start. That edit to ``clock_trunk.tcl`` made the stage-restart
script remove T9's results from the clock tree on, as it should for a changed input; the ECO
therefore started from sign-off's copy of T9's final database (``layout/final.odb``, the same file)
with the flow's constraints written again from ``constraints/encoder.sdc`` with the tree built.

Engine, run E13 (earlier)
-------------------------

``signoff run signoff/engine.toml -j 6 --record`` on the database of run E13 (commit ``d8d0c4a``
holds its flow; the run began on the working tree of that commit's parent with the same flow files).
Verdict: FAIL, with two checks open and listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, structure, design, grid, lvs, crossings, equiv, power, routing, bench,
       macros, coverage, ir, gatesim, parasitics, corners, drc, mutants, rtl, clocks, constrained,
       exceptions, sdc
     - pass (25 checks)
   * - slack
     - setup -4.3 ps at one endpoint (``u_transform.u_level2.offset3[2]`` into row buffer 1's
       ``wdata_in[13]``) in func and bist at SS; every other mode and corner passes; hold +4.3 ps
       worst (func, FF)
   * - electrical
     - slew: 44 pins at SS (28 at TT, 32 at FF) up to 358 ps against the library's 320 ps, all on the
       buffered ``scan_mode`` net (``hold7668`` and ``input245``, 96 loads after routing)
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable (the kit has no antenna rules; no frozen, rebuilt, fault or goal entries; the
       engine holds no hardened block)

.. list-table:: Main figures of E13
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (without fill and taps)
     - 38,209 (30,522 after synthesis)
   * - Cell area, utilisation (cells, taps and macros over the core)
     - 5,301 um2, 60.1%
   * - Wire length, router violations, DRC violations
     - 242,204 um, 0, 0
   * - Clock latency, skew, port-register skew, clock-pin slew (typical)
     - 568 ps (SS), 102 ps, 78 ps, 58.6 ps
   * - Power (workload ``test=images``), IR drop
     - 43.4 mW (25.2 mW in the SRAMs), 0.49% (3.45 mV) against the engine's 0.6%
   * - Coverage, mutants
     - 99.8% of lines and 99.7% of branches; 28 of 30 and 20 of 20

The ECO that should close both open checks was tried once on E13's routed database: the repairs
found 4 slew violations, 1 setup and 7 hold endpoints and touched 29 nets, but the detailed router
then treated the reloaded database as unrouted (486,218 violations at 30% of its first pass, 15 GB)
and the run was stopped. The ECO stage is not in the flow.

Earlier engine runs
-------------------

E10 and E12 are recorded in ``engine-clock-tree.rst`` with the causes found in their sign-off runs.

Top, run T6
-----------

``signoff run signoff/encoder.toml -j 10 --record`` on the routed top of run T6 (synthesis to
clock tree with engine views of E12, global and detailed routing with E13's; routed without the
global-route repair). The engine enters as its E13 views and GDS. The checks below were read from
the run's log as it went; the run's own verdict line is quoted at the end where it finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, design, grid, macros, coverage, parasitics, corners, lvs, power
       (5 of 5), bench (17 of 17), exceptions, constrained, sdc, gatesim (24 of 24)
     - pass
   * - structure
     - 9 constant AXI outputs (``m_axi_awaddr[4:0]``, ``m_axi_awlen[7:4]``) not listed. Listed
       afterwards with the reason; a run of ``--only structure,crossings`` on the same layout
       (``build/signoff/encoder_cdc``) then passed both.
   * - crossings
     - 288 crossings without an entry (the top had never been run through this check). Entries
       for the request and acknowledge synchronisers, the three resets, TRST and the held words
       were added afterwards and pass (12 of 12 items; TRST as ``other``, not verified).
   * - slack
     - setup -165 ps at clock-gate enables (169 endpoints) in func and bist at SS; hold -33 ps (SS),
       -46 ps (TT), -65 ps (FF, 1,086 endpoints); shift hold -938 ps into the APB synchronisers;
       ``scan_out`` setup -89 ps in shift
   * - electrical
     - slew over 320 ps at up to 702 pins, worst 925 ps on stitched scan nets; one capacitance miss
   * - clocks
     - port-register skew 76 ps against 50 ps at the AXI port registers; the rest passes
   * - equiv
     - 36 engine ``scan_in`` pins differ from the RTL (the top's scan segments)
   * - ir
     - 5.47% (VDD) and 5.25% (VSS) against 1.8%, worst at the engines' supply pins
   * - routing, mutants, drc (437 of 2,183 windows), goals (10.74 pixels a cycle against 8.9)
     - pass
   * - levels
     - the engine's run E13 says FAIL
   * - rtl
     - the same 36 ``scan_in`` pins; 5 of 8,104 registers undecided beside that difference
       (frame control's close reason and state, ``cmd_ready``)

The run's verdict: ``SIGNOFF FAIL encoder (not signed off): 20 passed; failed: equiv, rtl, structure,
crossings, ir, slack, clocks, electrical, levels``. Power on the coding workload was 371.7 mW, with
the engines counted at their own run's power. ``runs/ir-report.txt`` restates the drops of both
levels for integration.

Causes, as far as they were read:

- The top's registers sit at about 1.2 ns of clock latency at SS, to meet the engines' registers
  (clock pin about 670 ps plus 573 ps inside). The clock-gate enables lose the depth below the gate,
  and the 5% derates act on a long uncommon path. ``apb_clk`` has a shallow tree, so in shift, where
  ``apb_clk`` and ``clk`` are timed as one tester clock, the ``clk`` registers capture about 0.9 ns
  after the ``apb_clk`` registers launch. A shift constraint that lets the two clocks differ, or a
  matching ``apb_clk`` insertion, would remove that; neither was done.
- The global-route repair was skipped (its hold pass stalled at the engine boundary), so the nets
  made by the scan stitching after placement were never buffered, and hold met at the clock tree's
  placement parasitics but not at the routed ones.
- The project's own clock check puts the top's column registers 85 to 129 ps before the engines'
  port registers at the slow corner: the balancing used the E12 views (541 ps), and E13's
  port registers sit at 573 ps.
- The drop at the engines' supply pins is not analysed yet: the engine alone drops 0.49% from its
  own pins, so about 5% comes from the M7 to M9 grid and the vias into the engines' M6 pins.
