ECO on the routed database
==========================

The last misses of a routed level are closed by an ECO stage on its routed database. ``make
engine-eco`` (``make encoder-eco`` at the top) runs ``scripts/eco_stage.sh``, which runs
``flow/common/eco.tcl`` as the flow variant ``eco`` on a final database of the base variant and then
the flow's own final report and GDS stages (``do-finish do-gds``), and copies the result over the
base variant's ``6_final`` files, which sign-off, the views and the top read.

The stage reads the routed parasitics for both corners (the flow's own, or sign-off's
``parasitics/SS.spef`` of the same layout for a further round, see the second round below),
takes out the fillers, and starts the global router's incremental mode. It then runs ``repair_design``, ``repair_timing -setup`` and
``repair_timing -hold``, locks every cell that kept its master and place, legalises the rest, and
ends the incremental global route, which removes the detailed wires of every net whose pins moved
or changed. The detailed router (pinned to ``ECO_ROUTE_THREADS``) routes those nets, and the stage
places the fillers again, connects the supplies and writes ``5_route.odb``.

Why the earlier attempt rerouted the whole block
------------------------------------------------

The earlier attempt extracted parasitics (``extract_parasitics``) in the same session before
``detailed_route``. OpenRCX re-encodes every wire of the block when it builds its RC segments, and
the router's patch shapes are lost on the way. On E13's routed database, read alone and read after
extraction in a scratch session:

.. list-table::
   :header-rows: 1

   * - Wire decoder items
     - As routed
     - After ``extract_parasitics``
   * - All items (38,470 routed nets)
     - 2,285,410
     - 1,024,126
   * - Patch rectangles (``RECT``)
     - 59,455
     - 0
   * - Vias
     - 390,502
     - 390,502

The router then reads a block full of min-area and spacing faults on nets that were never touched,
and its first pass repairs everywhere (486,218 violations at 40% of that pass, 15 GB, when the run
was stopped). Without the extraction the router keeps every net that still has wires: its first
three passes route only nets without wires and leave the others as obstacles, and the later passes
work only around the remaining markers. The stage therefore reads SPEF before routing, and extracts
only after ``5_route.odb`` has been written.

Note that the first three passes still sweep the whole die, so they cost about the same whatever
the size of the change (8 to 9 minutes each on the engine).

Result on E13
-------------

Lines of the stage, with sign-off's SS parasitics read for both flow corners (the flow's own
constraints, in which ``scan_mode`` and ``scan_en`` are free):

::

    eco before: setup -0.5 ps, hold 7.3 ps, setup TNS -0.5 ps, slew violations 45, capacitance violations 0
    u_memories.u_rb1.u_macro/wdata_in[13] (fakeregfile_64x64) 1427.00 1427.49   -0.49 (VIOLATED)
    _42873_/A                             320.00  358.47  -38.47 (VIOLATED)
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 143 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 151 hold buffers.
    eco: 311 nets to route: ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 routing violations

The repairs added 159 buffers and resized 4 cells. Legalisation moved only those 163 cells (at most
9.9 um). The router's passes left 1,080, 417, 397, 6 and 0 violations. Each of the 143 hold
endpoints met hold already (7.3 ps at worst), and the 151 buffers only lift them to the flow's hold
margin of 15 ps.

``signoff run signoff/engine.toml -D layout=eco --only timing --out build/so_eco`` on the result,
against the sign-off run of E13:

.. list-table::
   :header-rows: 1

   * - Figure
     - E13
     - E13 with the ECO
   * - Worst setup, func and bist at SS
     - -4.3 ps (``wdata_in[13]`` of row buffer 1)
     - +11.8 ps
   * - Worst hold
     - +4.3 ps (func, FF)
     - +11.4 ps (FF)
   * - Pins over the 320 ps slew limit (SS, TT, FF)
     - 44, 28, 32 (worst 358 ps)
     - 0, 0, 0
   * - Router violations
     - 0
     - 0
   * - Checks of the timing group
     - slack and electrical fail
     - slack and electrical fail only on their pending rows, under which nothing fails now;
       parasitics, corners, exceptions, clocks, constrained and sdc pass

The run's last lines:

::

    figures: period_ns=1 setup_slack_ns=0.011752 hold_slack_ns=0.011393 timed_endpoints=48192 exceptions=6 excepted_endpoints=0
    SIGNOFF FAIL engine (not signed off): 6 passed; failed: slack, electrical; not run: lock, design, ...

Run time on 8 router threads, with the machine shared: 29 minutes for the stage (28 of them in
``detailed_route``: 2 for pin access, then 8.4, 9.0, 4.8, 3.4 and 0.1 for its passes; 15.2 GB
peak), 2 minutes for the final report and GDS, and 13 minutes for sign-off's timing group.

What was not run
----------------

- Only the timing group of sign-off was run on the ECO'd layout. DRC, LVS, equivalence, power,
  IR drop and the rest were not, and the pending rows for the engine's slack and slew were left in
  place, since a plain sign-off still judges ``base``.
- The stage's closing look at its own extraction did not complete on this run: the script file was
  edited while the run was going, and OpenROAD reads a script in blocks as it runs it, so the last
  lines came in garbled (``read_spef -cornner``). ``5_route.odb`` and ``5_route.sdc`` had been
  written before that point, and the final report and GDS stages were then run by hand with the
  target's own command. ``make engine-eco`` has therefore not yet run through in one go. A repeat
  (variant ``eco2``) made the same 163 cell changes and listed the same 311 nets, and was stopped in
  the router's first pass when the time for this work ran out.
- ``make encoder-eco`` was not run, and the engine's timing views were not written from the ECO'd
  layout, so the top still reads the views and GDS of ``base``.
- The stage saw -0.5 ps where sign-off saw -4.3 ps on the same parasitics. The difference was not
  traced (sign-off reads its own copies of the sequential Liberty, one corner a session, with the
  mode's case analysis). The setup margin of 10 ps covered it here, not in general.

Result on E14
-------------

E14's first sign-off left hold -4.1 ps at FF on two input-port paths and one pin at 321.3 ps of
slew. Its first ECO run used a hold margin of 15 ps, the flow's old margin. The repair then added
1,770 hold buffers (E14 was built with a margin of 8 ps, so every path under 15 ps got one), and the
detailed router stopped in its second pass on a pin that legalisation had crowded:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.g_entry\[0\].entry\[142\]$_DFF_P_/D does not have access point

The margin is now 3 ps (sign-off's own hold uncertainty of 8 ps is in the constraints), and a
DRT-1231 stop takes out the wires of the named pin's net as well and runs the router again (at
most three times); no run has needed that retry yet, so it is untried. The second run, from E14's routed database with sign-off's SS parasitics:

.. code-block:: text

   eco before: setup 4.0 ps, hold -4.2 ps, setup TNS 0.0 ps, slew violations 1, capacitance violations 0
   [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 11 new or resized cells, 34483 locked
   eco: 19 nets to route
   [INFO DRT-0199]   Number of violations = 171.   (then 31, 18, 0)
   eco after: setup 24.3 ps, hold 3.1 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0

``make engine-eco`` now copies the ECO's ``6_final`` files over the base variant's, so the views,
the top and sign-off read the repaired layout. Sign-off of that layout passed (``signoff.rst``).

Result on T9
------------

The top's ECO started at 08:28 and its routed database was written at 09:04 (36 minutes, most of
them in the router's first pass over the whole die on 8 threads); the final report and GDS took
7 minutes more. From T9's final database with sign-off's SS parasitics:

.. code-block:: text

   eco before: setup -21.2 ps, hold -22.7 ps, setup TNS -59.3 ps, slew violations 226, capacitance violations 0
   [INFO RSZ-0038] Inserted 228 buffers in 231 nets.
   [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 169 hold buffers.
   eco: 22 trunk nets from double width to double spacing
   eco: 471 new or resized cells, 34399 locked
   [INFO DRT-0199]   Number of violations = 6683.   (then 307, 214, 3, 0)
   eco after: setup -5.0 ps, hold 2.3 ps, setup TNS -5.0 ps, slew violations 11, capacitance violations 0

Four earlier starts of this ECO were stopped and are not part of the result. The first, without
the trunk step, was stopped to add it once sign-off had found the M4 width markers. The second found
T9's routed files removed by the stage-restart script after the trunk script changed
(``signoff.rst``), and the rest start from sign-off's copy of T9's final database. The third stopped
on a script error in the trunk step. The fourth moved the trunk nets to the new rule before the
repairs: with their wires gone the clock reached the engines without wire delay, hold repair saw
448 endpoints and added 1,281 buffers, so the trunk step now comes after the repairs.

Second round on T9
------------------

T9 after its first ECO was SIGNOFF OPEN on six items. Each was traced on a copy of T9's final
database with sign-off's SS parasitics, in an OpenSTA session read like sign-off's (the same
Liberty copies and the func SDC). That session reproduced sign-off's figures exactly (setup
-5.0 ps, the same 11 slew pins).

Causes
~~~~~~

- **Setup at the clock-gate clone enable and the slew pins.** Every repair of the first round logged
  ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` A net that the resizer
  touches loses its SPEF network, and with no estimate behind it the tool fell back to wire load
  models, which left the wire out.
  ``repair_timing`` ended at +9.2 ps by its own count, and the stage's own extraction afterwards
  read -5.0 ps at ``_34612__clone2/ENA``. The first round saw the miss only after routing and had
  no pass left to repair it.
- **scan_out[3] in shift.** The path runs through ``wire7986`` (a BUFx2 of the first round, 33.8 fF,
  170 ps) into ``wire1230``, whose input is the worst slew pin (393 ps). It is the same net as the
  slew item.
- **The other slew pins.** Eight INVx3 drivers (``_20412_``, ``_20550_`` ...) feed two engines each
  across a channel, 56 fF of routed wire and 331 ps at the driver. ``repair_design`` judges such a
  net by its own placement estimate and left all eight as they were, also in a stopped start of
  this round (below).
- **Hold at m_axi_wvalid.** The stage read the SDC that the flow wrote at the tree stage. Each port
  budget there names the register that was nearest the mean clock arrival then
  (``g_column[3].u_column_stage.bist_fail_out[8]``), while sign-off picks it again on the final
  layout (``g_column[2].u_column_stage.dr_data_east[63]``). The first round therefore read
  +2.3 ps where sign-off read -10.7 ps. The capture register itself is also 40 ps later than
  the mean of the port registers.
- **Clock-pin slew on clknet_leaf_115_clk_spine.** The tree builder's sink clustering put
  ``g_column[3].u_column_stage.eng_al_gnt[0]`` (x = 492.6 um) into one cluster with three
  ``frame_num_east`` registers of column 2 (x = 340 um) and placed the leaf buffer between them
  (x = 368.6 um). The register stands where global placement put it, 126 um from its driver. The
  first round does not touch clock nets.
- **Port-register skew.** The 564 port registers of ``clk`` spread from 542 to 639 ps (late arrivals
  at SS). The input stage's registers at the die's left edge (x = 12 um) sit on leaves about 48 ps
  before the group's mean, and some AXI writer registers about 48 ps after it.

Fix
~~~

The stage (``flow/common/eco.tcl`` with ``eco_clock.tcl``, ``eco_spef.tcl`` and
``eco_extract.tcl``) now works as follows.

1. It starts from a final database, the kind that sign-off judges. ``scripts/eco_stage.sh``
   keeps the flow's own ``6_final.odb`` and ``6_final.spef`` as ``6_flow.odb`` and ``6_flow.spef``
   before the first promotion, and ``make signoff`` starts the ECO from them (``ECO_FROM=flow``),
   so that a rerun repeats the same round. A further round starts from the promoted final layout
   (``ECO_FROM=final``) with sign-off's ``SS.spef``, which is taken only if sign-off's
   ``layout/final.odb`` is the same file as that layout (``cmp``). The stage is kept while the
   digest of its scripts, settings, database and parasitics is unchanged.
2. It checks that the SPEF describes this database: the design name, and every routed signal
   net against every ``*D_NET``, else it stops.
3. It estimates every net by placement, reads the SPEF over the estimate, and reads the project's
   SDC on the built tree, so that the nets the repairs touch keep a wire estimate and the port
   budgets follow this layout.
4. A register more than ``ECO_CLOCK_REACH`` (60 um) from its leaf driver joins the nearest leaf of
   the same source within reach (the first pin up the buffer chain that is not a buffer, so that
   no register changes its clock gate), or gets a buffer beside it.
5. Port registers (those that a data input reaches or that reach an output, scan and reset ports
   left out) further than ``ECO_PORT_SKEW`` (35 ps of late arrival) from their mean join a leaf of
   their source near the mean within reach. Early ones with no such leaf get a ``BUFx4`` in front,
   one a leaf, and the group is measured again (three rounds at most).
6. Drivers of pins over the slew limit on the routed parasitics step up one drive strength at a
   time until the pin keeps the slew margin (four steps at most). Then ``repair_design``,
   ``repair_timing -setup`` and ``-hold`` run as before.
7. After routing, a session of its own extracts the result (extraction in the stage's session
   would drop the router's patch shapes) and the stage reads it back. While setup, hold, slew,
   capacitance or a far register still misses, the whole pass runs again on that extraction, at
   most ``ECO_PASSES`` (2) times.

The router is pinned to ``ECO_ROUTE_THREADS``: 4 in this round on T9, 8 in ``make signoff``.

Both parasitics checks were seen to fail on a wrong input. T9's ``5_route.odb`` from before its
first ECO against the ECO'd ``6_final.spef`` stopped with ``38260 nets, the layout 37863 routed
nets; 0 without parasitics, 397 unknown`` (``net7981`` ...), and the ``cmp`` step stopped when
sign-off's layout was that older database.

Result on T9
~~~~~~~~~~~~

``make encoder-eco FLOW_CORES=4`` on a copy of T9 after its first ECO, with the flow's own final
SPEF (the same size as sign-off's ``SS.spef`` of that layout). The stage's lines:

.. code-block:: text

   eco: .../base/6_final.spef has 38260 nets, the layout 38260 routed nets; 0 without parasitics, 0 unknown
   eco before: setup -5.0 ps, hold -11.4 ps, setup TNS -5.0 ps, slew violations 11, capacitance violations 0
   eco: 3 far registers moved to a nearer leaf, 0 buffered
   eco: 564 port registers of clk, mean 591.3 ps; round 1 moved 14, delayed 154 behind 39 buffers, 0 late left
   eco: 564 port registers of clk, mean 598.9 ps; round 2 moved 41, delayed 0 behind 0 buffers, 0 late left
   eco: 564 port registers of clk, mean 601.8 ps; round 3 moved 2, delayed 1 behind 1 buffers, 0 late left
   eco pass 1 clock: setup -5.0 ps, hold -28.1 ps, setup TNS -5.0 ps, slew violations 11, capacitance violations 0
   eco: slew step 1, 11 drivers one size up          (then 2, 2 and 2)
   eco pass 1 sized: setup -5.0 ps, hold -28.1 ps, setup TNS -5.0 ps, slew violations 0, capacitance violations 0
   [INFO RSZ-0038] Inserted 12 buffers in 58 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco pass 1 repaired: setup 22.0 ps, hold 3.1 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 224 new or resized cells, 34858 locked
   eco: 462 nets to route: ...
   [INFO DRT-0199]   Number of violations = 1046.   (then 96, 93, 4, 4, 0)
   eco: 0 routing violations
   eco: ./results/asap7/encoder/eco/5_4_eco_1.spef has 38472 nets, the layout 38472 routed nets; 0 without parasitics, 0 unknown
   eco pass 1 extracted: setup 23.2 ps, hold 2.8 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: pass 1 leaves 0 kinds of miss or violating pins, 0 far registers

The first pass left nothing in the stage's view, so no second pass ran. ``signoff run
signoff/encoder.toml --only timing,electrical,clocks -j 4`` before (``build/so_eco2_before``, on the
copy of T9) and after (``build/so_eco2``, on the promoted layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 after its first ECO
     - After this round
   * - Worst setup, func and bist at SS
     - -5.0 ps (``_34612__clone2/ENA``)
     - +23.2 ps (``u_axi_writer.grant_engine[0]``)
   * - Worst scan output in shift at SS
     - -16.3 ps (``scan_out[3]``)
     - -3.0 ps (``scan_out[1]``)
   * - Worst hold
     - -10.7 ps (FF), -5.3 ps (TT), ``m_axi_wready`` to ``m_axi_wvalid``
     - +2.8 ps (FF), +6.6 ps (TT)
   * - Pins over the 320 ps slew limit (SS, TT, FF)
     - 11, 2, 1 (worst 393 ps at ``wire1230/A``)
     - 0, 0, 0 (worst 318.5 ps at ``_20556_/Y``)
   * - Clock-pin slew at TT (limit 60 ps)
     - 188.3 ps, 3 pins over
     - 42.6 ps, none over
   * - Port registers of ``clk`` from their mean at SS (limit 50 ps)
     - 57.3 ps, 57 of 564 over
     - 32.9 ps, none over
   * - Router violations
     - 0
     - 0

The run's last lines:

.. code-block:: text

   OPEN  slack        71 of 72 items passed, 252 s
           fail output_setup/shift/SS: -0.002957 ns (at least 0), g_engine[4].u_engine/scan_out[1] to scan_out[1]; 1 of 383 endpoints miss
   FAIL  electrical   25 of 26 items passed, 251 s
           fail pending/*: nothing fails under the pending row encoder:electrical:*: remove the row
   FAIL  clocks       44 of 45 items passed, 603 s
           fail pending/*: nothing fails under the pending row encoder:clocks:*: remove the row
   figures: period_ns=1 setup_slack_ns=-0.002957 hold_slack_ns=0.002797 timed_endpoints=76016 ...

Electrical and clocks fail only because their pending rows now have nothing under them.

Run time with the machine shared: 77 minutes for ``make encoder-eco``, of which 63 were
``detailed_route`` on 4 threads (4 for pin access, 26 and 25 for its first two passes, 8 for the
rest; 25.8 GB peak against 18.9 GB on 8 threads in the first round), 7 for the rest of the stage
(loading, the clock and slew steps, the repairs and the extraction) and 7 for the final report and
GDS. Sign-off's three groups took 10 minutes.

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scan_out[1]`` misses by 3.0 ps in shift. The router moved the trunk net ``clktrunk_4_net``
  from M4 to M2 (12.9 fF before, 16.5 fF after), which makes engine 4's clock 35 ps later, so
  its scan output leaves later. The trunk net was not one of the stage's edits; whether the global
  router or the detailed router took its wires out was not traced. The stage times the flow's
  SDC, which leaves scan-output setup to the shift mode, so it cannot see this path.
- The second pass did not run, so the repeat on the stage's own extraction is untried. The
  DRT-1231 retry is still untried too.
- Two starts of this round were stopped and are not part of the result. The first stopped with
  ``[ERROR EST-0104] inconsistent parasitics state`` in ``repair_design`` after the clock step,
  because re-estimating single nets leaves the resizer's list of edited nets pending. The stage now
  estimates every net and reads the SPEF back. The second was stopped in the router once its log
  showed that ``repair_design`` had left 8 pins over the limit (``eco pass 1 repaired: ... slew
  violations 8``, ``_20412_/Y`` at 331.3 ps and the other INVx3 drivers), and the slew step was added.
- Only the timing, electrical and clocks groups of sign-off were run. DRC, LVS, equivalence,
  power, IR drop and the rest were not run on the result, and ``signoff/pending`` was not changed.
- The stage was run on T9 only, not on the engine or on a top with the new outline.
- The port-register group of the stage is found by ``get_fanout`` and ``get_fanin`` on the flow's
  SDC without the scan and reset ports. It has sign-off's count (564) on T9, but the two lists
  were not compared name by name. Its tolerance is on late arrivals, where sign-off takes the
  midpoint of early and late.
- The worst slew at SS is 318.5 ps, inside the limit but not the 10% margin. The slew step only
  takes pins that are over the limit.

First round on T10 (stopped in routing)
---------------------------------------

Top run T10 (the new outline, the engine views by input slew) ran the integrated stage in
``make signoff`` (``ECO_FROM=flow``, 8 router threads). The stage read the flow's parasitics of T10
(39,171 nets, all matched) and found more to repair than on T9, mostly because the views now carry
the 320 ps slew limit at every engine pin:

.. code-block:: text

   eco before: setup -56.5 ps, hold -19.4 ps, setup TNS -543.6 ps, slew violations 186, capacitance violations 0
   eco: 3 far registers moved to a nearer leaf, 0 buffered
   eco: 564 port registers of clk, mean 598.8 ps; round 1 moved 0, delayed 40 behind 9 buffers, 0 late left
   eco: 564 port registers of clk, mean 601.1 ps; round 2 moved 12, delayed 2 behind 1 buffers, 0 late left
   eco: 564 port registers of clk, mean 602.4 ps; round 3 moved 6, delayed 0 behind 0 buffers, 0 late left
   eco: slew step 1, 90 drivers one size up
   eco pass 1 repaired: setup 16.7 ps, hold 3.2 ps, setup TNS 0.0 ps, slew violations 11, capacitance violations 0
   eco: 371 new or resized cells, 35703 locked
   eco: attempt 1 stopped on pins without access; wires of 1 more nets taken out
   eco: 214 routing violations
   Error: eco.tcl, 379 ECO routing left 214 violations

The repairs met timing on the stage's estimates, but routing did not close. The first router
attempt stopped in its third iteration on a pin without an access point
(``u_axi_writer.g_slot[10].g_lane[0].data[33]$_DFF_P_/D``). The second attempt started from the
first one's partial wires and stayed at 214 violations from its fourth to its 64th iteration
(77 metal spacing, 55 end-of-line keep-out, 54 shorts, 18 cut spacing, 10 end-of-line spacing).
68 of them touch the supply nets, and most lie in a strip under the keep-out's south edge (x 380 to
460 um, y 160 to 180 um), where the rerouted nets pass between the keep-out and the south engines.
The stage stopped without a layout, after 68 minutes, and ``make signoff`` went on with T10 as
routed by the flow.

The stage now takes out the wires of the signal nets that the router's report names and routes
them again, twice at most, and writes the database before it stops on violations that remain. A
first start of T10's ECO with it (a copy of the build folder, commit ``3f59ab3``) repeated the first
start exactly and was stopped before the retry step.

Reroute of the named nets on T10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second start on the same copy (commit ``3de1bf1``, 8 router threads) ran to the retry step. It
repeated the first start line for line: the same 371 cells and 755 nets, the stop on the pin without
access in the router's third iteration, and 214 violations from the fourth iteration to the 64th.
The retry then took out the wires of every signal net that the report names, and the router came
back to exactly 214:

.. code-block:: text

   eco: retry 1, 214 violations, wires of 175 of 175 named nets taken out
   [INFO DRT-0199]   Number of violations = 1877.   (then 313, 274, 2406, 1866, 88, ... 214)
   eco: retry 2, 214 violations, wires of 175 of 175 named nets taken out

The second retry was stopped in its first iteration, because the count had come back to the same
figure after every net was routed afresh. The violations therefore do not sit in the rerouted
wires alone. Of the 214 (77 metal spacing, 55 end-of-line keep-out, 54 shorts, 18 cut spacing and
10 end-of-line spacing), 68 name a supply net and 14 the keep-out's obstruction. The shorts
include signal wires on M3 against ``VSS`` at the landing pads of the grid's M2 to M5 via stacks
(``u_axi_writer.g_slot[5].g_lane[3].u_gate.enable`` at x = 568.4 um) and wires at the keep-out's
corner (x = 382.5 um, y = 167.8 um on M6). The likely cause is pins of cells that the stage's
legalisation placed next to a via stack or the keep-out, where no clean access exists; this was not
confirmed pin by pin. Each router run now stops after 24 iterations (``ECO_ROUTE_ITERATIONS``), so
that a stuck count reaches the retry sooner.

First round on T11 (stopped in routing)
---------------------------------------

Top run T11 (E16's views, the trunk north of the keep-out, the repair slew margin of 20%) ran the
stage in ``make signoff`` with the script of commit ``62b8cca``. It started from far fewer misses
than T10 and met every item on its own estimates:

.. code-block:: text

   eco before: setup -25.4 ps, hold -21.7 ps, setup TNS -25.4 ps, slew violations 9, capacitance violations 0
   eco: 564 port registers of clk, mean 631.8 ps; round 1 moved 9, delayed 76 behind 18 buffers, 0 late left
   eco: slew step 1, 8 drivers one size up          (then 5, 5 and 3)
   eco pass 1 repaired: setup 22.7 ps, hold 3.0 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 387 new or resized cells, 38257 locked
   [ERROR DRT-1231] Pin u_axi_writer.g_slot\[4\].g_lane\[0\].data\[4\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_frame_ctrl.quiet_cycles\[6\]$_SDFF_PP0_/D does not have access point
   [INFO DRT-0199]   Number of violations = 1735.   (then 320, 319, 215, 213, ... 213)
   eco: retry 1, 213 violations, wires of 99 of 99 named nets taken out

The router lost pin access twice before its third attempt ran through, and that attempt stood at
213 violations from its fifth iteration to its 24th. Of the 213, 151 are metal spacing and 49
shorts, 179 of them on M2. They name the supply nets 136 times and clock nets often: the root nets
of the top's tree (``clknet_0_clk_spine``, ``clknet_2_*_clk_spine``), the trunk's
``clktrunk_3_net`` and ``clknet_0_apb_clk``. These nets carry a double-spacing rule, the clock
step's moves and delays made the stage reroute them, and on M2 they run beside the rails. The
violations lie all along the spine (x = 80 to 560 um), not only beside the keep-out. The first
reroute of the 99 named signal nets was stopped in its first iteration, at 20:27, so that the top's
sign-off could run on the flow's layout before the session's hand-off; T10's reroute had come back
to the same count. ``make signoff`` was then resumed at the top's sign-off (``FROM=signoff-encoder``)
with T11 as the flow routed it.

The next steps proposed then were a layer range above M2 for the clock nets that the stage
reroutes, and one site of padding for its new cells. The second round below found that the stage
had not rerouted those clock nets at all.

Second round on T11 (stopped in routing at 30)
----------------------------------------------

Three causes found on the first round were taken into the stage at commit ``00b1532``, for the
top only (``ENCODER_ECO_ARGS`` in the ``Makefile``). The engine's round is unchanged: ``make
engine-eco`` at that commit repeated E16 exactly (same database, netlist, LEF and Liberty views,
checked by digest).

Rule nets beside the rails. A detailed-router run in a scratch session on T11's own routed layout
(``5_2_route.odb`` of the flow, untouched, 8 threads) found 73 violations in its first iteration
(10 metal spacing on M1, 63 on M2), where the flow's own router had ended at 0. The same run with
the non-default rules taken off the 43 nets that carry one (the root levels of the clock trees, the
trunk and its taps) found none in its first iteration. A router run on a routed layout therefore
reads the kept wires of those nets as breaking their double spacing where they come down to their
pins beside the rails, and cannot mend wires that it keeps. The first round's violations named
these nets and the rails, and in the second round all 43 still had their wires when the router
started, so the first round's reading that the clock step had made the stage reroute them was
wrong. The stage now drops the rule from every net whose wires it keeps (``ECO_KEPT_NDR=drop``).
Those wires keep the spacing that the flow gave them; a rule net that the stage routes again keeps
its rule (none did here).

Pin access. One site of padding on each side of every new or resized cell while it is legalised
(``ECO_CELL_PADDING=1``). The router nevertheless lost the access of the same pin as in the first
round (``u_axi_writer.g_slot[4].g_lane[0].data[4]$_DFF_P_/SI``) in its third iteration, and the
stage's DRT-1231 retry routed on. The padding did not remove that cause, which is not known.

Scan outputs. The flow's constraints leave the setup of ``scan_out`` to the shift mode (a false
path at 1 ns), so no repair had seen the seven misses of engine 4's chains. Every scan output is
launched by a lockup latch that opens on the falling edge, so at the flow's period P an output
delay of P/2 - 3% P - (S/2 - B - 3% S), for the shift period S = 10 ns and the scan-port budget
B = 4 ns, that is -230 ps, gives each path the slack that shift gives it, with the same reference
register (``ECO_SCAN_OUT_SHIFT``). On T11's sign-off layout and SPEF at SS, a scratch session read
``scan_out[2]`` -109.9 ps, ``scan_out[0]`` -14.8 ps, ``scan_out[11]`` +180.4 ps and
``scan_out[20]`` +280.7 ps this way, the figures of T11's sign-off in shift. The stage read the same
seven misses on the flow's parasitics (``scan_out[2]`` -110.4 ps) before it repaired them.

The round ran in ``make signoff`` at commit ``a4791be`` (8 router threads):

.. code-block:: text

   eco: 36 scan outputs timed as in shift (period 10000, budget 4000): output delay -230.0 at 1000.000000
   eco before: setup -110.4 ps, hold -21.7 ps, setup TNS -415.5 ps, slew violations 9, capacitance violations 0
   eco pass 1 clock: setup -110.4 ps, hold -86.8 ps, setup TNS -415.5 ps, slew violations 9, capacitance violations 0
   [INFO RSZ-0038] Inserted 13 buffers in 15 nets.
   [INFO RSZ-0051] Resized 24 instances: 2 up, 0 up match, 0 down, 22 VT
   [INFO RSZ-0032] Inserted 178 hold buffers.
   eco pass 1 repaired: setup 14.9 ps, hold 3.0 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 409 new or resized cells, 38235 locked
   eco: rule dropped on 43 routed nets, kept on 0 nets to route
   [INFO DRT-0199]   Number of violations = 1364.   (then 40)
   [ERROR DRT-1231] Pin u_axi_writer.g_slot\[4\].g_lane\[0\].data\[4\]$_DFF_P_/SI does not have access point
   [INFO DRT-0199]   Number of violations = 1394.   (then 71, 59, 33, 33, 30, ... 30)
   eco: retry 1, 30 violations, wires of 51 of 51 named nets taken out
   [INFO DRT-0199]   Number of violations = 335.    (then 32, 30, ... 30)
   eco: retry 2, 30 violations, wires of 51 of 51 named nets taken out
   [INFO DRT-0199]   Number of violations = 335.    (then 32, 30, ... 30)
   Error: eco.tcl, 481 ECO routing left 30 violations (database in 5_4_eco_failed.odb)

The hold repair's message counts 178 hold buffers, but the round's database holds 346 new cells
named as hold buffers (``hold10516`` to ``hold10863``) that T11's layout does not have; the message's
count was not traced further. The stuck count fell from 213 to 30, and no violation names a supply
net or a clock net's rule any more. The 30 are 25 shorts on M2, 2 on M3, 2 cut spacing on V3 and 1 cut short on V2. 21 of them
name one of the stage's new nets, mostly the outputs of its hold buffers (``BUFx2_ASAP7_75t_R``),
which legalisation placed in the row above or below a kept cell whose pin net crosses there
(``hold10638`` at x = 562.6 um under ``u_axi_writer.head_data[1]``'s driver, ``hold10594`` beside
``g_column[0].u_column_stage.st_data_east[67]``). The row padding does not separate rows. Each
reroute of the 51 named nets, kept and new, came back to the same 30 in its third iteration: the
wires around them, which the router keeps, leave those nets no other way. The stage stopped after
122 minutes without a layout, and ``make signoff`` went on to sign off T11 as the flow routed it.

.. image:: encoder_eco2_violations.png
   :alt: The top with its engines in grey, the round's new hold buffers in blue and the router's 30
         violations as red rings: most lie at the west edge beside column 0's input stage and in the
         AXI writer near the east edge, where the new hold buffers gather

The picture was drawn by ``scripts/eco_marker_image.py`` from the round's failed database and
T11's routed one (boxes written by ``scripts/eco_cells.tcl``) and the router's report. The new hold
buffers gather at the west edge (column 0's input stage and column registers) and in the AXI
writer near the east edge, and so do the violations. Why the hold repair put them there was not traced.

Reroute of the nets beside the violations (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch session read the stage's failed database (``5_4_eco_failed.odb``, no fillers) and its
router report, took out the wires of the 51 named nets and of every signal net with a pin on a cell
within 2 um of one of the 30 violations (1,743 more, 1,794 with wires), and ran the router again
(6 threads, at most 24 iterations). It routed to 0 violations in its fifth iteration, in 36 minutes:

.. code-block:: text

   rip: 1743 nets beside the markers, wires of 1794 nets taken out
   [INFO DRT-0199]   Number of violations = 3578.   (then 233, 131, 5, 0)

A second scratch session then did what the stage does next on that database (fillers, supply
connection, extraction in a session of its own, the project's constraints with the scan outputs
timed as in shift) and timed it at both flow corners:

.. code-block:: text

   trial extracted: setup -52.3 ps, hold -4.6 ps, setup TNS -101.1 ps, slew violations 1, capacitance violations 0
   scan_out[2] -52.3 ps, scan_out[0] -39.1 ps, g_column[0].u_column_stage.ix_valid_east -5.9 ps, scan_out[1] -3.8 ps
   hold: u_input_stage.st_data[105]/SI -4.6 ps (4 endpoints under 0)
   max slew: output799/A 350.6 ps against 320

Against T11 as routed by the flow (setup -110.4 ps on the same constraints, hold -21.7 ps, 9 slew
pins) the first pass has taken most of the misses, but its estimates were optimistic on the long
scan-output route (+14.9 ps estimated, -52.3 ps extracted). The stage's second pass repairs on its
own extraction; it has not been run on this layout. The trial layout is not a product of the flow
and was not signed off.

The stage's retry now takes out the nets beside each violation as the trial did
(``ECO_RIP_RADIUS=2``, top only). It has not yet run inside the stage.


A further round on the trial layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was started once more, in a scratch work folder, on the trial's layout and extraction
(one pass, the top's settings). Its clock step stopped at its second balancing round with ``invalid
command name "NULL"``: it named its first new clock buffer ``clkeco_0``, which the trial layout
already held from the round before, so the buffer was not created. The step now takes the first
free name (commit ``dfb9faf``; on the trial layout that is ``clkeco_18``). Any round on a layout
from an earlier round of the current stage (``ECO_FROM=final``) would have stopped the same way.

With that fault mended, the same further round ran through (stage script of ``dfb9faf``, one pass,
8 router threads, 40 minutes in all):

.. code-block:: text

   eco before: setup -52.3 ps, hold -4.6 ps, setup TNS -101.1 ps, slew violations 1, capacitance violations 0
   eco: 564 port registers of clk, mean 648.2 ps; round 1 moved 15, delayed 0 behind 0 buffers, 0 late left
   eco: 564 port registers of clk, mean 650.2 ps; round 2 moved 0, delayed 2 behind 2 buffers, 0 late left
   eco pass 1 clock: setup -52.3 ps, hold -49.0 ps, setup TNS -101.1 ps, slew violations 1, capacitance violations 0
   eco pass 1 repaired: setup 10.6 ps, hold 3.0 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 74 new or resized cells, 38633 locked
   [INFO DRT-0199]   Number of violations = 280.   (then 6, 4, 0)
   eco pass 1 extracted: setup -24.2 ps, hold -2.8 ps, setup TNS -24.2 ps, slew violations 0, capacitance violations 0

On its own extraction the only setup miss left is ``scan_out[2]`` (-24.2 ps; every other scan output
meets, the next at +3.8 ps), and hold misses by up to 2.8 ps at three scan inputs of column 0's
input stage (``u_input_stage.st_data[29]/SI``). Over the two rounds the scan output's estimate was
optimistic each time (+14.9 ps and +10.6 ps estimated, -52.3 ps and -24.2 ps extracted): the
repairs buffer a route of about 600 um from engine 4 to the east channel on placement estimates.
The clock step's port-register balancing moved registers again in this round and made hold worse
before the hold repair (-49.0 ps), so each round adds hold buffers. These are scratch results on a
trial layout and were not signed off; they show that the stage converges on this layout over
rounds, and that the scan-output route is the one that the estimates do not close.


Third round on T11 (stopped: out of memory)
-------------------------------------------

``make signoff`` was started at commit ``f08fd9d`` in the clean clone that held E16 and T11 (log
lines below). The engine's ECO stage ran again, since its scripts had changed, and repeated E16
exactly (the same ``6_final.odb`` and identical views); the engine's sign-off gave ``SIGNOFF PASS
engine: 28 passed`` again. The top's round repeated the second round's repairs to the cell (409
cells added or resized, 686 nets to route), and then the kernel's out-of-memory killer stopped its
router in the first pass (``Error 137`` after 1,202 s of the stage). Two other runs of this pass
were routing on the machine at the same time (the top flow T12, 14.5 GB, and the column-step trial
below, 17 GB), beside this one's 16.6 GB, on 47 GB. The run was then stopped by hand: the top's
sign-off would have judged T11 as the flow routed it once more, with the recorded figures. The
reroute retry with ``ECO_RIP_RADIUS=2`` has therefore still not run inside the stage on T11. Since
this, no more than two routers run on the machine at once.

.. code-block:: text

   === engine-eco: passed in 879 s      (E16 repeated: 6_final.odb 2f7d618e...)
   === encoder-gds: passed in 282 s     (T11 kept)
   eco pass 1 repaired: setup 14.9 ps, hold 3.0 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 409 new or resized cells, 38235 locked
   make[3]: *** [/opt/orfs/flow/Makefile:839: run] Error 137
   === encoder-eco: FAILED in 1202 s
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


Column step (trial, stopped: out of memory)
-------------------------------------------

The own clock check compares each engine's column registers with the engine's port registers, at
most 8 ps apart on their means; T11 read -11.8 to +24.3 ps at SS. The leaf balancing of the flow
brings every leaf up to the latest one on placement estimates and in steps of one buffer, so it
cannot set a column's mean to its engine's on the routed tree. The ECO stage now has a column step
(``ECO_COLUMN_OFFSET``, top only, 4 ps): it reads the engine's port-register insertion behind its
clock pin by pin slew from the engine's own clock check (``make engine-figures``, func mode at SS),
measures each column's mean at the slow corner without derates, as the own check does, and then
puts a buffer in front of the clock pin of an engine whose column registers are late, and a buffer
a leaf in front of the earliest column registers of an engine whose column is early, as many as
the mean needs at a guessed 15 ps a buffer. The next pass measures the result on its own
extraction.

A scratch run of the stage with the step as first written (one pass, 4 router threads; the
counting fault named below was mended before the step was committed in ``9265736``) on the T11 ECO
3 trial layout read these offsets and placed these buffers:

.. code-block:: text

   eco: g_engine\[0\].u_engine column of 567 registers, mean 578.3 ps, block meets 587.4 ps, offset -9.1 ps
   eco: g_engine\[1\].u_engine column of 567 registers, mean 587.2 ps, block meets 588.3 ps, offset -1.1 ps
   eco: g_engine\[2\].u_engine column of 567 registers, mean 605.6 ps, block meets 589.1 ps, offset +16.5 ps
   eco: g_engine\[3\].u_engine column of 567 registers, mean 616.8 ps, block meets 588.4 ps, offset +28.4 ps
   eco: column step: 4 clock pins buffered, 277 column registers delayed behind 64 buffers
   eco pass 1 repaired: setup 10.2 ps, hold 3.1 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 113 new or resized cells, 38702 locked
   [INFO DRT-0199]   Number of violations = 466.

Engines 4 to 7 read within 0.6 ps of engines 0 to 3. The out-of-memory killer stopped its router
in the second pass (the third round above was routing beside it), so what the buffers did was not
measured there. In that version an early column counted the registers that other columns had
already delayed against its own need; each column now counts only its own.


First round on T12 (stopped in routing at 25)
---------------------------------------------

T12 is the top rebuilt from synthesis with each chain's scan ports in the channel beside its column
and the scan outputs timed in the flow (commit ``9265736``; ``runs/runs.rst``). Its round ran in
``make signoff`` at that commit (8 router threads). Against T11, the flow's own layout starts far
closer: on the same constraints the stage read setup -22.8 ps against -110.4 ps, hold -6.8 ps
against -21.7 ps, and every scan output met by 244.9 ps or more, where T11's ``scan_out[2]`` missed
by 110.4 ps.

.. code-block:: text

   eco before: setup -22.8 ps, hold -6.8 ps, setup TNS -22.8 ps, slew violations 8, capacitance violations 0
   eco: 564 port registers of clk, mean 627.6 ps; round 1 moved 27, delayed 0 behind 0 buffers, 0 late left
   eco: 564 port registers of clk, mean 630.3 ps; round 2 moved 4, delayed 0 behind 0 buffers, 0 late left
   eco: 564 port registers of clk, mean 630.7 ps; round 3 moved 5, delayed 0 behind 0 buffers, 0 late left
   eco: g_engine\[0\].u_engine column of 567 registers, mean 581.4 ps, block meets 582.7 ps, offset -1.3 ps
   eco: g_engine\[1\].u_engine column of 567 registers, mean 585.6 ps, block meets 584.0 ps, offset +1.6 ps
   eco: g_engine\[2\].u_engine column of 567 registers, mean 596.5 ps, block meets 587.2 ps, offset +9.3 ps
   eco: g_engine\[3\].u_engine column of 567 registers, mean 609.5 ps, block meets 585.5 ps, offset +24.0 ps
   (engines 4 to 7: -1.7, +1.3, +9.0, +22.9 ps)
   eco: column step: 4 clock pins buffered, 0 column registers delayed behind 0 buffers
   eco pass 1 clock: setup -22.3 ps, hold -67.7 ps, setup TNS -22.3 ps, slew violations 8, capacitance violations 0
   eco pass 1 repaired: setup 15.5 ps, hold 3.0 ps, setup TNS 0.0 ps, slew violations 0, capacitance violations 0
   eco: 145 new or resized cells, 38180 locked
   eco: 245 nets to route
   eco: attempt 1 stopped on pins without access; wires of 1 more nets taken out
   [INFO DRT-0199]   Number of violations = 1068.   (then 59, 42, 29, 29, and 25 for 14 passes)
   eco: retry 1, 25 violations, wires of 301 nets taken out (21 named, 280 more beside the violations)
   [INFO DRT-0199]   Number of violations = 251.    (then 25 for 15 passes)
   eco: retry 2, 25 violations, wires of 301 nets taken out (21 named, 280 more beside the violations)
   [INFO DRT-0199]   Number of violations = 251.    (the second pass stood at 68 at 80% of the die after 13 minutes, when the stage was stopped by hand)

The column step buffered the clock pins of engines 2, 3, 6 and 7, whose column registers stood 9.0
to 24.0 ps late; columns 0 and 1 were within 4 ps. The own clock check reads the same layout 2.9 to
4.0 ps earlier for every column (-4.2 to +20.1 ps at SS): the step takes the late arrival at SS in
a session with both corners loaded, the check the midpoint of early and late in a session of one
corner. The step should read as the check does; not changed in this pass. The round's estimates met everything. Its
router, with the reroute of the nets beside each violation running inside the stage for the first
time, came back to the same 25 violations after its first retry. Its second retry took out the same
301 nets; it was stopped by hand in its second router pass (68 violations at 80% of the die) so
that the top's sign-off could run within the session. In the router's report after the
first retry, 19 of the 25 are shorts on M2 and M3, and every short has a clock leaf net on one side
(``clknet_leaf_2_clk_spine``, ``clkbal_297_net`` and others), all between x = 4 and 48 um, where
column 0's input-stage registers stand; the rest are spacing and end-of-line faults between two
signal nets there and one spacing fault between a leaf and VSS at x = 179.5 um. Taking out the nets
within 2 um (280 of them) did not clear them. The port-register balancing moved 36 registers
between leaves in this round, and the early port registers that it balances are the input-stage
registers (T11's skew miss); whether the shorted leaves are among those it changed was not traced.
In T11's second round the violations also clustered at column 0's input stage. A balancing that
delays early registers behind a buffer of their own instead of moving them onto other leaves, or a
reroute of whole leaf nets with the cells beside them, are the next steps; neither was tried in
this pass.
