Flat timing
===========

Sign-off times each level on its own. The engine is timed with its ports budgeted to half a cycle,
and the top is timed with the engine as a Liberty view, so neither run sees a path inside an engine
together with the top's clock tree, nor the real wires and drivers on the engine's pins. The flat
run closes that gap. It links the final netlists of both levels into one design, reads the
extracted parasitics of every level, and times all four modes at the slow and fast corners.

Running it
----------

You run it after the sign-off runs of both levels have finished::

    make flat-timing

The script ``scripts/flat_timing.sh`` starts one OpenSTA (``sta``) session for each mode and corner,
one at a time, because with several corners loaded in one session the delays of the corners mix.
With the routed engines (320,000 cells in all) a session takes about 6 minutes and 5 GB, so the
eight sessions take about 50 minutes. Each session reads the following inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Where it comes from
   * - Liberty of the corner
     - The kit's NLDM files that the flow lists for the corner at either level (``WC_NLDM_LIB_FILES``
       for slow, ``BC_NLDM_LIB_FILES`` for fast) and the SRAM views of the engine (``ADDITIONAL_LIBS``).
       The engine's own timing views are never read.
   * - Netlists
     - ``layout/final.v`` of the engine's and the top's sign-off runs, linked as ``encoder``
   * - Parasitics
     - ``parasitics/SS.spef`` or ``FF.spef`` of the top's run, then the engine's file once for each
       engine instance with ``read_spef -path`` (``g_engine[0].u_engine`` to ``g_engine[7].u_engine``,
       found in the linked netlist)
   * - Constraints
     - ``constraints/encoder_MODE.sdc`` with propagated clocks, on-chip variation, and recovery,
       removal and clock-gating checks on

Each session writes ``build/flat_timing/MODE_CORNER.txt``. It holds the worst setup and hold slack,
the number of violating endpoints, and the five worst paths of each check with their location
(inside one engine, inside the top, or across the boundary). It also gives the worst slack of each
location among the 1,000 worst endpoints of each path group, the worst setup and hold slack between
cells of each engine, and the worst setup and hold path of each path group in full. ``build/flat_timing/summary.txt``
gathers the sessions in one table and sets them beside the ``setup_slack`` and ``hold_slack``
figures of each level's own sign-off run. Note that a level alone also counts its port paths
against their budgets, which the flat engine figure leaves to the boundary column.

These variables change what is read:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLAT_ENGINE_OUT``, ``FLAT_TOP_OUT``
     - ``build/signoff/engine``, ``build/signoff/encoder``
     - Sign-off folders of the two levels
   * - ``FLAT_ENGINE_NETLIST``, ``FLAT_TOP_NETLIST``
     - ``layout/final.v`` in those folders
     - Other netlists
   * - ``FLAT_TOP_SPEF``, ``FLAT_ENGINE_SPEF``
     - ``parasitics/CORNER.spef`` in those folders
     - One SPEF file for both corners, for tests
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift capture bist``, ``slow fast``
     - Fewer sessions
   * - ``FLAT_OUT``
     - ``build/flat_timing``
     - Report folder
   * - ``FLAT_MAX_UNANNOTATED``
     - 0
     - Drivers with a load but without parasitics, and SPEF names that match nothing, allowed in each
       session
   * - ``FLAT_STRICT``
     - 0
     - With 1, negative slack fails the run
   * - ``FLAT_NO_SPEF``
     - 0
     - With 1, no parasitics are read. This is for testing the script on placed databases only,
       and the run then exits with 2.

When the run fails
------------------

Negative slack is a figure to record, and it fails the run only with ``FLAT_STRICT=1``. The run
exits with 1 in these cases:

- a tool, netlist, Liberty, SPEF or constraint file is missing, or the flow lists no Liberty;
- a netlist cell has no Liberty, so the reader made it a black box;
- a SPEF name matches no net or pin of the linked design (OpenSTA only warns and skips it);
- a driver that has a load is left without parasitics, or with only part of its net annotated
  (``report_parasitic_annotation``). Drivers without any load have no wire to extract and are
  listed but not counted. These are the tie cells whose nets lost their loads to scan stitching
  and the clock tree's dummy loads, whose outputs are open (9 and 527 in each routed engine);
- the session stops on an error, finds no timed path, or writes no readable result line.

Notes on the setup
------------------

A scratch session with the same settings on the engine alone gave the engine's sign-off figure
exactly (setup -164.8 ps in func at SS). You should know these points of the setup:

- The kit's sequential Liberty gives the ICG clock gate a falling-only arc whose condition disables
  the default arc when ``ENA`` or ``SE`` is held at 1 (scan shift). The script times with a copy of
  those files in ``build/flat_timing/liberty`` in which that condition is removed, so that the
  registers behind held-open gates stay timed.
- The SDC sets its port budgets at the mean clock arrival of the registers. In the flat design that
  mean includes the engines' registers, whereas the top alone counts only its own.
- Parasitics are read before the constraints, so that the clock arrivals that the SDC asks for
  include wires. All files are read again after the constraints, so that no net keeps a reduced
  model from before the loads and drivers were set. Reading the top's file alone the second time
  is not enough, because the nets that cross into an engine then keep only their top part (5,124
  partly annotated drivers in a trial).
- Coupling capacitance is read as capacitance to ground, and no crosstalk delay is computed.

Checking the script
-------------------

Before the routed databases existed, the script was run on the placed databases of both levels
(``3_6_place_repair_timing``, netlists written by OpenROAD without physical cells). These runs test
the mechanics only. The placed databases have no clock tree, so the propagated clocks have no
buffers and the slack is meaningless.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - No parasitics (``FLAT_NO_SPEF=1``), func at slow
     - The session finished in 94 s with every one of 273,643 drivers unannotated. Exit 2, with the
       warning that no parasitics were read.
   * - Placement-estimated SPEF of each level (``estimate_parasitics -placement``), all eight
       sessions
     - Exit 0 in 30 minutes. Every net annotated across the boundary, none partly; 72 drivers
       without a load listed and set aside.
   * - A top netlist that does not exist
     - ``flat_timing: FAIL: missing netlist build/flat/does_not_exist.v``, exit 1
   * - The two SPEF files swapped, so that the engine's is read at the top and the top's under each
       engine path
     - ``273535 drivers lack parasitics, above the limit of 0``, with 2.8 million SPEF names that
       match nothing; exit 1
   * - The routed engine's sign-off netlist and SPEF, the placed top with estimated SPEF, and only
       the top's file read again after the constraints
     - ``5124 partially unannotated drivers``, exit 1

Trial run before the top was routed
-----------------------------------

The top's final files were not ready, so the script was run on the engine's first routed
sign-off run (its ``layout/final.v`` and SPEF) and on the top's clock-tree database (``4_cts``) of
a top run that was later restarted from placement, with parasitics estimated from placement. The
top's figures are therefore only a trial: its wires are estimates from placement, and it has not
been routed. The engine figures are extracted. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS, violating endpoints
     - Worst setup path
     - Hold WNS, violating endpoints
     - Worst hold path
     - Inside an engine, setup and hold
     - Engine alone, setup and hold
   * - func, slow
     - -494.3, 1,466
     - crossing top to g_engine[4].u_engine
     - -227.3, 1,168
     - inside the top
     - -79.8, 12.8
     - -164.8, 9.5
   * - func, fast
     - -133.2, 50
     - crossing top to g_engine[4].u_engine
     - -288.8, 3,127
     - crossing g_engine[7].u_engine to top
     - 258.3, -15.4
     - 237.1, -17.1
   * - shift, slow
     - 28.6, 0
     - inside the top
     - -1215.6, 1,275
     - inside the top
     - 4361.2, 7.4
     - 354.6, -142.7
   * - shift, fast
     - 209.2, 0
     - inside the top
     - -958.6, 3,506
     - inside the top
     - 4562.7, -21.8
     - 507.7, -108.8
   * - capture, slow
     - 28.6, 0
     - inside the top
     - -227.3, 1,168
     - inside the top
     - 4361.2, 7.4
     - 4285.9, 7.4
   * - capture, fast
     - 209.2, 0
     - inside the top
     - -288.8, 3,399
     - crossing g_engine[7].u_engine to top
     - 4562.7, -21.8
     - 4524.8, -21.8
   * - bist, slow
     - -494.3, 1,466
     - crossing top to g_engine[4].u_engine
     - -227.3, 1,168
     - inside the top
     - -79.8, 12.8
     - -164.8, 9.5
   * - bist, fast
     - -133.2, 50
     - crossing top to g_engine[4].u_engine
     - -288.8, 3,127
     - crossing g_engine[7].u_engine to top
     - 258.3, -15.4
     - 237.1, -17.1

The worst setup paths at 1 GHz run from the column stages' east registers into the engines'
input registers (``frame_start_q``, ``st_head_tag_q``, ``flush_q``), across the boundary. The
worst hold paths are the top's input ports, the drain data from the engines into the column stages
at the fast corner, and in shift the ``apb_clk`` to ``clk`` paths of the APB registers, which the
shift mode times as synchronous. All of them involve the top's unrouted wires, so the trial says only
where to look in the real run.

Inside the engines, hold reads within 4 ps of the engine alone in func and bist, and equal to it in
capture. Shift alone is worse because the engine alone also times its scan ports against their
budgets. Setup inside the engines reads 85 ps better flat than alone in func at SS. The report of
that path in both sessions shows why: the engine's worst path runs from an SRAM's read data
through ``_41164_`` (a NOR2 whose other input is the ``scan_mode`` port) and takes 899 ps of data
delay alone but 818 ps flat. The slew at the NOR2's output is 1,120 ps alone and 784 ps flat, with
the same load and the same slew on the data input, so the difference comes from ``scan_mode``,
which the engine alone gets through its port budget and the flat design from the top's own net.
The clock arrivals at the two ends differ by 90 ps more flat, because the top's clock trunk is
derated, and clock reconvergence pessimism removal credits 95 ps of it back.

Results
-------

Run on the final layouts (engine E14, top T9, both after their ECOs)
--------------------------------------------------------------------

``make flat-timing`` on sign-off's final netlists and SPEFs of both levels, one session a mode and
corner (about 6.5 minutes each). Worst slack in ps; "engine" and "top" are paths inside a level,
"top+x" adds the paths across the boundary, and "alone" is the level's own sign-off figure:

.. code-block:: text

   session           setup eng    eng alone  setup top+x    top alone     hold eng    eng alone   hold top+x    top alone
   func_slow              24.3         24.2        -50.0         -5.0         19.3         19.3        -15.7          0.4
   func_fast             374.7        284.5        173.9        173.4          4.2          3.7        -14.7        -10.7
   shift_slow           4518.5        536.5        -40.5        -16.3         19.3         19.3        -15.7          0.4
   shift_fast           4604.7        619.1        237.3        238.9          4.2          3.7        -14.7        -10.7
   capture_slow         4518.5       4490.1        167.2        167.2         19.3         19.3        -15.7          0.4
   capture_fast         4604.7       4593.7        284.5        284.5          4.2          3.7        -14.7        -10.7
   bist_slow              24.3         24.2        -50.0         -5.0         19.3         19.3        -15.7          0.4
   bist_fast             374.7        284.5        173.9        173.4          4.2          3.7        -14.7        -10.7

Inside the engines, flat timing is within 0.5 ps of the engine's own run. Across the boundary,
setup misses at SS at 6 endpoints, worst -50.0 ps from ``u_axi_writer.m_axi_bready`` into
engine 0's ``rst_q_n`` and -29.8 ps from column 0's ``frame_num_east[6]`` into engine 0's
``frame_num_q[6]``; the top's own run, which times the engines by their Liberty views, reads these
paths as met. The engine pins are reached at 277 to 327 ps at SS after routing (own checks), so the
engines of columns 0 and 1 are clocked earliest, and those are where the misses lie. Hold across the
boundary has no miss; the top's -15.7 ps (SS flat, m_axi_wready) is the top's own input-port path.
These boundary misses are open. The record Flat timing against the top's views traces them to the
engine's views, which time every engine input at a zero slew and carry no slew limit.

Earlier run on the final layouts of E13 and T6
----------------------------------------------

``make flat-timing`` in two halves (``FLAT_MODES="func shift"`` and ``"capture bist"``, run side by
side), on sign-off's final netlists and SPEFs of both levels, every net annotated. Worst slack in ps
over the whole encoder, and where the worst path lies:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Setup misses
     - Worst setup
     - Hold
     - Hold misses
     - Worst hold
   * - func, SS
     - -177.4
     - 379
     - inside the top
     - -33.3
     - 111
     - inside the top
   * - func, FF
     - +135.4
     - 0
     - inside the top
     - -64.7
     - 1,127
     - inside the top
   * - shift, SS
     - -44.5
     - 2
     - engine 6 to the top
     - -937.9
     - 188
     - inside the top
   * - shift, FF
     - +220.5
     - 0
     - engine 6 to the top
     - -703.5
     - 1,211
     - inside the top
   * - capture, SS
     - +62.0 (top), +4,510 (engine)
     - 0
     -
     - -33.3
     - not read
     - inside the top
   * - capture, FF
     - +227.7
     - 0
     -
     - -64.7
     - not read
     - inside the top
   * - bist, SS
     - -177.4
     - not read
     - inside the top
     - -33.3
     - not read
     - inside the top
   * - bist, FF
     - +135.4
     - 0
     -
     - -64.7
     - not read
     - inside the top

Inside the engines, flat timing reads setup -1.0 ps (SS) against -4.3 ps alone, and hold +24.4 ps
(SS) and +6.0 ps (FF) against +21.1 and +4.3 ps alone. Paths across the boundary miss only in shift
(-44.5 ps, a scan chain leaving engine 6). Every other miss lies inside the top and matches the top's
own sign-off run. The full tables are in ``build/flat_timing_a/summary.txt`` and
``build/flat_timing_b/summary.txt`` of that run; they are not committed.

E15 and T10, every mode
-----------------------

``make flat-timing`` in the resumed ``make signoff`` of the clean build, on E15 after its ECO and T10
as routed, with the engine views by input slew in T10's flow. Every mode ran at SS and FF (2,469 s in
all).

.. list-table:: Flat timing, func (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup: inside an engine, inside the top, across the boundary
     - +13.6, -56.5, +24.9
     - +362.1, +178.4, +376.4
   * - Hold: inside an engine, inside the top, across the boundary
     - +16.2, +2.3, +14.3
     - -3.6, -17.0, -3.0

Inside the engines and the top, flat timing gives the same worst paths and slacks as each level's
own sign-off (the engine's hold miss at ``wd_in[47]`` and the top's clock-gate clones and scan-in
pins). Setup across the boundary is met at SS, where T9 with the old views read -50.0 ps: T10's
repair met the 320 ps limit at the engine pins that the views now carry. Hold across the boundary
is -3.0 ps at FF; the summary does not name the path, and it was not read.

In shift at SS, flat timing reads the scan outputs of engine 4's chains worse than the top's
sign-off does: ``scan_out[7]`` at -73.4 ps (sign-off -59.3 ps), ``scan_out[2]`` -23.8 ps,
``scan_out[1]`` -18.1 ps and ``scan_out[6]`` -5.0 ps, all from the engine's last lockup latch
(``g_engine[4].u_engine/scan_lockup_7/Q``) to the port. Shift hold at SS is -30.7 ps from
``scan_in[15]`` and -20.8 ps from ``scan_in[16]`` into column registers' scan inputs (sign-off
-16.2 ps). At FF in shift, setup is met and hold is the func figure (-17.0 ps, inside the top).

In capture, setup is met at both corners (worst +168.2 ps at SS, ``tdo``), and hold is met at SS
(+2.3 ps) and misses at FF by the func figure (-17.0 ps, 29 endpoints inside the top).

In bist, flat timing gives the func figures at both corners (setup -56.5 ps inside the top and
+24.9 ps across the boundary at SS, hold -17.0 ps inside the top and -3.0 ps across the boundary at
FF).

Traced misses of E15 and T10
----------------------------

The boundary hold miss and the two shift misses that flat timing of E15 and T10 reads worse than the
top's sign-off were read path by path, with the inputs of the clean build, in the sessions below.
The scratch scripts that extend them are not part of the repository.

.. list-table:: Sessions of the trace
   :header-rows: 1

   * - Session
     - Inputs
     - Result
   * - Flat, func at FF and shift at SS
     - ``scripts/flat_timing.sh`` with ``FLAT_MODES`` and ``FLAT_CORNERS`` set to the one session,
       and a script that sources ``scripts/flat_timing.tcl`` and reports the paths in full
     - The recorded reports again, line for line
   * - Flat, the same two, with derates removed
     - As above, with the derates set to 1 on the cells and nets of the engine on the path, and
       then everywhere
     - Slack with and without the engine's OCV
   * - Top alone, func at FF and shift at SS
     - OpenSTA on T10's final netlist and SPEF, the engine's views and the libraries of T10's
       sign-off run, the top's constraints
     - The paths as the top's sign-off sees them
   * - Engine alone, func at FF and shift at SS
     - OpenSTA on E15's final netlist and SPEF, the engine's constraints, and variants with the
       ``clk`` driver, the output load and the derates changed
     - The engine's sign-off figures again (hold -3.6 ps in func at FF, ``scan_out[7]`` +516.2 ps in
       shift at SS), the paths inside the engine, and the terms of its view

The top-alone sessions read the Verilog netlist where sign-off reads the database, and their port
budgets picked another reference register, 0.6 ps later than sign-off's at its late arrival and 1.2
ps earlier at its early arrival (``scan_out[7]`` -58.7 ps against -59.3 ps, ``scan_in[15]`` -17.3 ps
against -16.2 ps). Every other stage of these paths equals sign-off's report, and the figures below
take the reference from sign-off.

Hold across the boundary, func, FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three boundary misses run from column 2's ``st_data_east`` registers into engine 2's
``st_data_q`` registers, bits 130, 145 and 53 (-3.0, -2.9 and -2.6 ps). The next boundary paths are
the drain data from engine 7 into column 3 (+1.7 ps and up). The top with the views reads the same
three paths at +10.3, +10.2 and +11.2 ps. The launch, the trunk and the tap ``clktap_4`` are common
to both readings, and the data reaches the engine's ``st_data[130]`` pin at 346.6 ps in the top and
346.4 ps flat. The difference lies inside the engine::

   top   245.0 ^ g_engine[2].u_engine/clk (engine)
          95.8 336.3   library hold time
         10.3   slack (MET)
   flat  415.9 ^ g_engine[2].u_engine/st_data_q[130]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          4.6 415.9   library hold time
         -3.0   slack (VIOLATED)

The view's hold arc at the pin is 95.8 ps, read from its table at the data slew of 34 ps. Flat, the
same requirement is the clock from ``clktap_4`` to the register (173.9 ps, late derate) plus the
register's hold time (4.6 ps) less the data delay from the pin (66.6 ps through ``hold5534`` and
``input280``, early derate), 111.9 ps from the tap's output against 97.1 ps in the top. With the
derates removed inside engine 2 the flat slack is +8.4 ps, so the engine's own OCV, which the views
leave out, accounts for 11.3 ps (7.8 ps on its clock and 3.5 ps on its data). The other 3.5 ps lie
in the engine's nominal delays, since without derates the requirement reads 100.6 ps flat against
97.1 ps in the top. The view is written with an ideal edge at ``clk`` and from the flow's own
extraction, and this share was not split further. The tap itself is 1.7 ps faster flat, because it
drives the engine's clock net as an RC tree rather than as the view's pin capacitance.

The engine alone reads the path from ``st_data[130]`` at +13.1 ps. It counts the column register at
the engine's mean register clock, whereas column 2 is clocked 32 ps before engine 2's port registers
at FF (own checks). That offset comes from the trunk's detour around the keep-out, and it leaves
these paths so little margin that the 11 ps of OCV which the views do not carry decide them.

Scan output and scan input, shift, SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both shift misses are read against port budgets, which the constraints set at the register nearest
the mean clock arrival. Flat, that mean covers the engines' registers as well, and it is 11.3 ps
earlier than the top's own:

.. list-table:: Reference of the port budgets for clk, shift, SS (ps)
   :header-rows: 1

   * - Session
     - Registers
     - Mean arrival
     - Reference register
     - Early and late arrival at it
   * - Top alone (sign-off)
     - 7,697
     - 570.1
     - ``u_input_stage.dispatched[3]``
     - 532.7 and 607.6
   * - Flat
     - 51,785
     - 558.8
     - ``g_engine[1].u_engine/u_ingress.g_entry[3].entry[116]``
     - 518.2 and 599.3

The hold of ``scan_in[15]`` into column 3's ``dr_rows_out[12]`` takes its input delay from the early
arrival, so it loses 14.5 ps. Its data path (99.3 ps) and capture clock (648.2 ps required) are
equal in both readings, so -30.7 ps flat against -16.2 ps in sign-off is the reference alone.

The setup of ``scan_out[7]`` takes its output delay from the late arrival, which is 8.3 ps earlier
flat. With the top's reference register put back on the port in the flat session, it reads -65.2 ps.
The other 5.9 ps come from engine 4's clock-to-output path::

   top   5338.5 v clktap_1/Y (BUFx8_ASAP7_75t_L)
         5818.1 v wire4229/A (BUFx12f_ASAP7_75t_R)     view arc 467.2
   flat  5336.3 v clktap_1/Y (BUFx8_ASAP7_75t_L)
         5630.9 v g_engine[4].u_engine/scan_lockup_7/CLK (DLLx1_ASAP7_75t_L)
         5811.1 v g_engine[4].u_engine/output879/Y (BUFx2_ASAP7_75t_L)
         5823.5 v wire4229/A (BUFx12f_ASAP7_75t_R)

From the tap to the top's first buffer the flat path takes 487.2 ps against 479.6 ps. The derates
are not the cause here. The top derates the view's clock-to-output arc like any cell (444.9 ps in
the view, 467.2 ps in the path), and removing the derates inside engine 4 moves the flat figure by
22.7 ps, close to the top's 22.3 ps. The view's arc is a table over the output load only, taken with
an ideal edge at ``clk``. Flat, the clock reaches ``clkbuf_0_clk`` with 37 ps of slew, and
``output879`` drives the top's RC net of 16.5 fF, which the top reads through the view as 13.4 fF
effective. Engine-alone sessions without derates put about 6 ps on the load (13.42 against 16.5 fF)
and 2 ps on the clock slew (27 against 34 ps at ``clkbuf_0_clk``). These shares were estimated with
lumped loads and were not split in the flat design. The tap is 2.2 ps faster and ``wire4229`` 0.4 ps
slower flat.

The engine alone reads ``scan_out[7]`` at +516.2 ps, against its own budget and a load of 5 fF.

.. list-table:: Terms between the top's sign-off and flat timing (ps)
   :header-rows: 1

   * - Term
     - ``st_data[130]`` hold, func, FF
     - ``scan_in[15]`` hold, shift, SS
     - ``scan_out[7]`` setup, shift, SS
   * - Top with the engine's views
     - +10.3
     - -16.2
     - -59.3
   * - Port budget at the flat mean clock arrival
     -
     - -14.5
     - -8.3
   * - Tap driving the engine's clock net
     - +1.7
     -
     - +2.2
   * - Engine's nominal delays against its view
     - -3.5
     -
     - -7.6
   * - OCV inside the engine, left out of the views
     - -11.3
     -
     - 0 (the top derates the arc)
   * - Top's cells and wires next to the engine
     - -0.2
     - 0
     - -0.5
   * - Flat timing
     - -3.0
     - -30.7
     - -73.4

These points are open:

- The difference on ``scan_in[15]`` is the port budget alone, and so are 8.3 of the 14.1 ps on
  ``scan_out[7]``. Flat timing counts the scan ports against another reference than the top's
  sign-off, so its port figures in shift are not comparable with sign-off's. Which reference is
  right depends on how the tester's strobes are placed, and that was not settled here.
- The missing OCV on the engine's hold arcs (11.3 ps here) matters only where the top's column
  registers are clocked early against the engine's, which is column 2 in T10.
- The split of the engine's nominal delays into clock slew, output load and extraction is an
  estimate from lumped loads in engine-alone sessions.
- Only the worst path of each miss was traced. The other ``scan_out`` misses (``scan_out[2]``,
  ``[1]``, ``[6]`` and ``[5]``) and ``scan_in[16]`` were not read.

E16 with T11
------------

Flat timing of engine E16 with top T11 as routed by the flow. The sessions ran with
``FLAT_OUT=build/flat_timing_t11 bash scripts/flat_timing.sh`` (commit ``6dc5739``), beside the top's
sign-off run, once that run had written its layout and parasitics; the inputs are those that
``make flat-timing`` reads. The resumed ``make signoff`` then ran its own flat-timing step on the same
inputs (2,431 s), and its table of sessions equals this one line for line. Worst slack by location (ps):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup inside the top
     - Setup across the boundary
     - Hold inside an engine
     - Hold inside the top
     - Hold across the boundary
   * - func, SS
     - -25.4
     - +66.2
     - +16.2
     - -0.7
     - -4.9
   * - func, FF
     - +184.0
     - +430.7
     - +4.0
     - -14.9
     - -14.5
   * - shift, SS
     - +170.9
     - -143.0
     - +16.2
     - -45.5
     - -4.9
   * - shift, FF
     - +274.2
     - +151.7
     - +4.0
     - -26.2
     - -14.5

Capture and bist add nothing to these. Against E15 with T10, setup across the boundary rose from
+24.9 to +66.2 ps at SS, and every path inside an engine meets (hold +4.0 ps at FF, as in E16's own
sign-off). Hold across the boundary fell from -3.0 to -14.5 ps at FF. Its worst paths now run from
engine 7 into column 3's registers (``u_index_log.entries[1]`` to ``sts_entries_out[11]``,
``bist_fail[3]`` to ``bist_fail_out[10]``), which the balancing clocks late against the engines; the
top's own hold miss of -14.9 ps at FF lies between columns 2 and 3 (``frame_num_east[6]``, launched
at 336 ps and captured at 416 ps). The missing engine OCV traced on T10 applies to these paths as
well. In shift the scan ports read worse than in the top's sign-off (``scan_out[2]`` -143.0 ps against
-109.9 ps, ``scan_in[1]`` hold -45.5 ps against -22.2 ps), for the reason of the port budget's
reference traced above. These paths were not traced further.


E16 with T12 after its third ECO round
--------------------------------------

Flat timing of engine E16 with top T12 after its third ECO round, the flat-timing step of ``make
signoff`` at ``00b09ff`` (2,520 s; eight sessions, none with an unannotated driver or an unmatched
SPEF name). Worst slack by location (ps):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup inside the top
     - Setup across the boundary
     - Hold inside an engine
     - Hold inside the top
     - Hold across the boundary
   * - func, SS
     - +17.0
     - +61.5
     - +16.2
     - -0.3
     - +15.1
   * - func, FF
     - +174.0
     - +425.5
     - +4.0
     - +1.1
     - -5.6
   * - shift, SS
     - +150.2
     - +222.5
     - +16.2
     - -0.3
     - +15.0
   * - shift, FF
     - +269.3
     - +413.1
     - +4.0
     - +1.1
     - -5.6

Capture and bist add nothing to these. Setup meets in every session (+13.6 ps at SS, inside engine
3, as in the engine's own sign-off). Two misses are left. At FF, two hold paths from engine 2 into
column 2's registers miss (-5.6 ps, ``u_index_log.entries[4]`` to ``sts_entries_out[4]``, and
-2.0 ps, ``bist_fail[4]`` to ``bist_fail_out[4]``); against E16 with T11 (-14.5 ps at FF) the
boundary improved by 8.9 ps. The engine views carry no OCV derate (traced on T10), which the flat
session applies inside the engine. At SS one input path misses by 0.3 ps (``m_axi_wready`` to
``u_axi_writer.m_axi_wlast``), which the top's sign-off reads at +14.2 ps or more: its input delay
is taken from the port budget's reference register, which the flat session picks among all the
flat registers (as traced above). In shift the scan ports now meet (setup across the boundary
+222.5 ps, hold +15.0 ps at SS; T11: ``scan_out[2]`` -143.0 ps and ``scan_in[1]`` -45.5 ps). These
paths were not traced further.


E16 with T12 after its sixth ECO round (make signoff at f2a512a)
-----------------------------------------------------------------

``make flat-timing`` ran in ``make signoff`` at ``f2a512a`` (2,289 s). From its summary:

.. code-block:: text

   session          setup ps   viol worst setup path                            hold ps   viol worst hold path
   func_slow            13.6      0 inside g_engine[2].u_engine                    -6.2      1 inside the top
   func_fast           176.1      0 inside the top                                 -5.6      3 crossing g_engine[2].u_engine to top
   shift_slow          150.2      0 inside the top                                 -6.2      6 inside the top
   shift_fast          269.3      0 inside the top                                 -5.6      3 crossing g_engine[2].u_engine to top

Setup is met in every session. At FF the boundary reads -5.6 ps as on round 3, now on three paths
from engine 2 into column 2 (round 3: two). At SS the worst hold is ``m_axi_wready`` to
``u_axi_writer.m_axi_wlast`` at -6.2 ps (round 3: -0.3 ps), then ``m_axi_wvalid`` at +2.5 ps. That
path starts at a top input port, whose delay the flat session counts from the clock arrival of
one register picked near the mean, here ``g_engine[4].u_engine/u_coding_path.u_coder.count_q[37]``
at 536.7 ps; the top's sign-off reads the same path at +14.2 ps against its own reference. Whether
the 5.9 ps against round 3 come from the reference register that the flat session picked or from
the two clock-pin buffers of round 6 was not traced. The boundary paths at FF are the item already
listed: the engine views carry no OCV.


E16 with T12 after its seventh ECO round (make signoff at 20a67d4)
------------------------------------------------------------------

``make flat-timing`` ran in ``make signoff`` at ``20a67d4`` (2,300 s). From its summary:

.. code-block:: text

   session          setup ps   viol worst setup path                            hold ps   viol worst hold path
   func_slow            13.6      0 inside g_engine[1].u_engine                    -9.7      2 inside the top
   func_fast           179.0      0 inside the top                                 -5.6      4 crossing g_engine[2].u_engine to top
   shift_slow          150.2      0 inside the top                                 -9.7      7 inside the top
   shift_fast          269.3      0 inside the top                                 -5.6      4 crossing g_engine[2].u_engine to top

Capture and bist read as shift and func. Setup is met in every session. The boundary at FF is as
on round 6 (-5.6 and -2.0 ps from engine 2 into column 2). Every other hold miss starts at a top
input port and worsened by 3.5 ps against round 6: ``m_axi_wready`` to ``u_axi_writer.m_axi_wlast``
-9.7 ps at SS (round 6: -6.2 ps) and -1.6 ps at FF (round 6: -0.2 ps), ``m_axi_wready`` to
``m_axi_wvalid`` -1.1 ps at SS, and in shift at SS ``scan_in[4]``, ``scan_in[8]``, ``scan_in[7]``
and ``scan_in[6]`` into the scan inputs of column registers at -8.5, -7.2, -6.3 and -6.2 ps (round
6: -5.0, -3.7, -2.8 and -2.7 ps).

Traced on the reports of this run, round 6 and round 3 (the flat sessions' path reports and the
top's sign-off report of round 6):

- Each port's input delay counts from a reference register that the constraints pick near the
  mean clock arrival of all the registers that the session sees. The top's sign-off sees the top's
  registers only, and picks ``u_axi_writer.g_slot[10].g_lane[1].data[10]`` at 557.1 ps (SS,
  early). The flat session sees the engines' registers too, 44,032 against the top's 7,697, and
  picks one of them: round 3 a column register at 542.6 ps, round 6
  ``g_engine[4].u_engine/u_coding_path.u_coder.count_q[37]`` at 536.7 ps, round 7
  ``g_engine[5].u_engine/u_ingress.g_entry[2].entry[163]`` at 533.2 ps.
- The rest of the ``m_axi_wready`` path is the same in all four reports: data 122.6 ps from the
  reference, capture at ``m_axi_wlast``'s clock pin at 652.6 ps (late), 8 ps uncertainty and 4.9 ps
  of hold time. The difference between sign-off (+14.2 ps) and flat (-9.7 ps) is the reference
  alone, and so are the changes from round 3 (-0.3 ps) to round 6 (-6.2 ps) to round 7 (-9.7 ps).
- Round 7 moved the pins of engines 0, 1, 4 and 5 earlier (by about 10 ps at SS) to bring their
  column registers within 8 ps, so the mean over all registers and the flat reference moved
  earlier by 3.5 ps.
- The top's own registers stand later than the engines' (own clock check at SS: top registers on
  ``clk`` mean 597.2 ps; engine registers about 555 to 585 ps, pin plus the engine's own mean of
  241.8 ps), and ``m_axi_wlast`` later still (its pin at 621.5 ps without the derate, against the
  port registers' mean of 598 ps in sign-off's port-skew check at SS), so a zero-length external
  path from a launch at the mean of the whole block misses hold there.

The top's ECO repairs hold against the top's own reference, on which these paths meet by 14 ps or
more. Balancing the top's port registers against the mean of the whole block, or repairing the
input ports' hold against the flat reference, was not tried.


E16 with T12 after a scratch eighth ECO round (input ports' hold against the whole block's mean)
------------------------------------------------------------------------------------------------

Round 8 (``runs/eco.rst``) repaired the hold of the top's input ports with their minimum input
delay 25 ps earlier, on round 7's final layout with its sign-off parasitics. Flat timing ran on its
own sign-off extraction (``signoff run ... --only parasitics,slack,clocks,electrical`` with its own
``--out``; ``scripts/flat_timing.sh`` with ``FLAT_TOP_OUT`` set to that folder), in func and shift
at SS and FF: setup as on round 7; hold +13.5 ps at SS in both modes (round 7: -9.7 ps) and -2.1 ps
at FF on two paths from engine 2 into column 2 (``bist_fail[4]`` to ``bist_fail_out[4]`` -2.1 ps,
``u_index_log.entries[2]`` to ``sts_entries_out[2]`` -0.1 ps; round 7: -5.6 ps). Capture and bist
were not run for this round. The round is not in ``make signoff``.

E16 with T12 after its ECO round 9 (make signoff at 739a858, empty build folder)
--------------------------------------------------------------------------------

Round 9 is what the committed ECO stage builds from ``739a858``: round 7's steps and the input-port
hold step, from T12's flow layout (``runs/eco.rst``). The flat-timing step of that ``make
signoff`` ran every mode at SS and FF (2,296 s, no unannotated driver with a load):

.. code-block:: text

   session          setup ps   viol worst setup path                            hold ps   viol worst hold path
   func_slow            13.6      0 inside g_engine[1].u_engine                    13.7      0 crossing g_engine[7].u_engine to top
   func_fast           178.0      0 inside the top                                 -5.6      2 crossing g_engine[2].u_engine to top
   shift_slow          150.2      0 inside the top                                 12.5      0 inside the top
   shift_fast          269.3      0 inside the top                                 -5.6      2 crossing g_engine[2].u_engine to top
   capture_slow        150.2      0 inside the top                                 13.7      0 crossing g_engine[7].u_engine to top
   capture_fast        269.3      0 inside the top                                 -5.6      2 crossing g_engine[2].u_engine to top
   bist_slow            13.6      0 inside g_engine[1].u_engine                    13.7      0 crossing g_engine[7].u_engine to top
   bist_fast           178.0      0 inside the top                                 -5.6      2 crossing g_engine[2].u_engine to top

.. list-table:: Worst hold by location (ps), round 7 against round 9
   :header-rows: 1

   * - Session
     - Inside the top, round 7
     - Inside the top, round 9
     - Across the boundary, round 7
     - Across the boundary, round 9
   * - func, SS
     - -9.7
     - +16.9
     - +13.7
     - +13.7
   * - shift, SS
     - -9.7
     - +12.5
     - +13.7
     - +13.7
   * - func, FF
     - -1.6
     - +1.1
     - -5.6
     - -5.6

Every hold miss at the top's input ports is gone at both corners (``m_axi_wready`` and the
``scan_in`` ports; the worst input is now ``scan_in[35]`` at +12.5 ps in shift at SS). Two paths
from engine 2 into column 2 still miss at FF in every mode: ``u_index_log.entries[4]`` to
``sts_entries_out[4]`` at -5.6 ps and ``u_engine_ctrl.bist_fail[4]`` to ``bist_fail_out[4]`` at
-2.0 ps. The top's timing against the engine's views, which carry no OCV derate, reads them above
the stage's 3 ps hold margin, so the stage does not repair them; round 8 did only because it read
sign-off's parasitics, on which the first path stood at 1.6 ps. A hold margin for the column
registers fed by the engines, of the size of the engine's OCV at the boundary (11.3 ps traced on
T10), was not tried.

The boundary miss at FF traced to the engine's views
----------------------------------------------------

The top's sign-off of T12 (round 9) read ``sts_entries_out[4]`` in column 2 at +2.6 ps, where flat
timing reads -5.6 ps. The two readings share the trunk and the tap ``clktap_4``, and they part
inside the engine. The engine's views are written by ``write_timing_model``, which (as its source
shows) sets the derates aside while it times, and gives each clocked output its latest arrival. The
top then derates the view's clock-to-output arc by its own 0.95, but from the latest arrival, and
reads the view's setup and hold values, which carry no OCV at all, as they stand.

Engine E16 alone, FF, flow parasitics, without derates, output load set aside as the model does:

.. list-table:: Clocked arrivals at two engine outputs (ps)
   :header-rows: 1

   * - Output
     - Earliest
     - Latest (the view's arc)
   * - ``sts_entries[4]``, falling
     - 221.2
     - 230.8
   * - ``bist_fail[4]``, rising
     - 226.1
     - 233.2

Over all 436 clocked outputs the earliest arrival lies 5.0 to 12.2 ps (median 6.9 ps) before the
latest. Over the 282 data inputs, timing each check again with the engine's derates raises the hold
values by 10.0 to 12.9 ps and the setup values by 9.8 to 11.8 ps at FF (``st_data[130]`` falling:
hold 100.45 to 111.84 ps, setup -79.13 to -67.95 ps), which is the 11.3 ps of OCV traced on T10.
The same scratch session without derates reproduced the view's values exactly, and the engine's
sign-off SPEF gave the same arrivals as the flow's.

The fix is in the views (``flow/common/views.tcl``, ``scripts/view_slews.py``, commit ``0982a1e``).
Each check is timed again with the derates at each of the eight input slews, and the margins timed
without derates at the first and last slew must equal the model's (they do, within 0.0001 ps).
Each output's earliest and latest arrival are timed as well, and the model's arc must equal the
latest (within 0.001 ps). A Liberty view holds one clock-to-output arc a pin: a second arc between
the same pins was tried, and OpenSTA then read both at the first arc's values. The fast and typical
views therefore give the earliest arrival, for hold, and the slow view the latest, for setup.
Setup at the engine's outputs is read with the earliest arrival at FF and TT (by up to 12.2 ps
optimistic against margins above 100 ps), and hold with the latest at SS (by up to 12.2 ps
optimistic); flat timing, now part of the verdict, reads both in full.

Read on T12's round-9 layout and sign-off parasitics in a scratch OpenSTA session (func, FF), with
the engine's old and new fast view:

.. list-table:: Top against the engine's views, T12 round 9, func, FF (ps)
   :header-rows: 1

   * - Path
     - Old view
     - New view
     - Flat timing
   * - ``u_index_log.entries[4]`` to ``sts_entries_out[4]``, column 2
     - +2.6
     - -6.5
     - -5.6
   * - ``bist_fail[4]`` to ``bist_fail_out[4]``, column 2
     - +4.0
     - -2.8
     - -2.0

The new view reads each path within 1 ps of flat timing, on the safe side. Five boundary endpoints
miss hold at FF with the new view (-6.5 to -0.4 ps), which the top's ECO now sees and repairs.
At SS the slow view's output arcs are unchanged, and the worst setup from an engine into a column
register read +82.9 ps with both views.

Flat timing in the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs flat timing with ``FLAT_STRICT=1``, so negative slack in any session fails
the step. On the round-9 layouts (func, FF alone) the script fails as it should::

   func_fast             362.2        271.9        178.0        170.3          4.0          4.0         -5.6          1.6
   flat_timing: FAIL: negative slack with FLAT_STRICT=1

E16 with T13 after its ECO round (views with the engine's OCV)
--------------------------------------------------------------

T13 is the top placed, clocked, routed and repaired against the engine's new views
(``runs/eco.rst``). Flat timing ran with ``FLAT_STRICT=1`` in every mode at SS and FF on the
top's sign-off extraction (a ``signoff run --only parasitics`` of the same layout with its own
``--out``, so that it could run beside the top's full sign-off), in the build folder of the
incremental run at ``ee460d0``:

.. code-block:: text

   session          setup ps   viol worst setup path                            hold ps   viol worst hold path
   func_slow            12.4      0 inside the top                                 12.6      0 inside the top
   func_fast           179.3      0 inside the top                                  3.0      0 inside the top
   shift_slow          150.0      0 inside the top                                 -6.3      1 inside the top
   shift_fast          269.5      0 inside the top                                  2.5      0 inside the top
   capture_slow        150.0      0 inside the top                                 12.6      0 inside the top
   capture_fast        269.5      0 inside the top                                  3.0      0 inside the top
   bist_slow            12.4      0 inside the top                                 12.6      0 inside the top
   bist_fast           179.3      0 inside the top                                  3.0      0 inside the top
   flat_timing: FAIL: negative slack with FLAT_STRICT=1

.. list-table:: Across the boundary, every path between an engine and the top (ps)
   :header-rows: 1

   * - Session
     - Setup, T12 round 9
     - Setup, T13
     - Hold, T12 round 9
     - Hold, T13
   * - func and bist, SS
     - +61.5
     - +75.8
     - +13.7
     - +16.8
   * - func and bist, FF
     - +420.6
     - +421.2
     - -5.6
     - +3.9
   * - shift, SS
     - +226.4
     - +231.3
     - +13.7
     - +16.8
   * - shift, FF
     - +412.6
     - +414.2
     - -5.6
     - +3.9

Every path across the boundary now meets hold at both corners in every mode, and the setup margins
across it did not shrink although the top now times them with the engine's OCV. The worst hold
across the boundary is +3.9 ps at FF, close to the ECO's 3 ps margin, as expected now that the top
reads these paths as flat timing does.

One hold miss is left, inside the top in shift at SS: ``scan_in[35]`` into the scan input of
``g_column[3].u_column_stage.eng_dr_credit[1]`` at -6.3 ps. Its input delay counts from the
reference register that the flat session picks near the mean clock arrival of all its registers,
here ``g_engine[6].u_engine/u_transform.u_level3.deposit_field[67]`` at 535.7 ps (early), while the
column register is clocked at 643.4 ps (late); the data path from the port is 105.4 ps. This is the
port-budget reference traced on T10 and T12: the stage repairs the input ports with their minimum
input delay 25 ps early, which covered round 9's ports (+12.5 ps) but not this one on T13.

E16 with T13 after the round with the check after extraction (commit ``621161a``)
---------------------------------------------------------------------------------

The ECO stage at ``621161a`` (input ports' hold 35 ps early, judged again after extraction, two
passes, ``runs/eco.rst``) ran from T13's flow layout in the incremental run's build folder. Flat
timing ran with ``FLAT_STRICT=1`` on the top's own sign-off extraction (``signoff run ... --only
parasitics`` with its own ``--out``) and E16's sign-off run. From its summary:

.. code-block:: text

   session          setup ps   viol worst setup path                            hold ps   viol worst hold path      verdict
   func_slow            12.3      0 inside the top                                 12.6      0 inside the top        ok
   func_fast           179.3      0 inside the top                                  3.0      0 inside the top        ok
   shift_slow          150.0      0 inside the top                                 12.6      0 inside the top        ok
   shift_fast          269.5      0 inside the top                                  3.0      0 inside the top        ok
   capture_slow        150.0      0 inside the top                                 12.6      0 inside the top        ok
   capture_fast        269.5      0 inside the top                                  3.0      0 inside the top        ok
   bist_slow            12.3      0 inside the top                                 12.6      0 inside the top        ok
   bist_fast           179.3      0 inside the top                                  3.0      0 inside the top        ok

Every session meets setup and hold. ``scan_in[35]`` no longer appears among the worst paths (T13's
first round: -6.3 ps in shift at SS), and across the boundary hold reads +3.9 ps at FF and +16.8 ps
at SS and setup +75.8 ps at SS, as before.
