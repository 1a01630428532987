Engine placement
================

Runs E1 to E5 took the engine partition through synthesis, floorplan and placement
(``make engine-place``). Timing is read with ``scripts/place_timing.sh`` at the slow corner (SS,
0.63 V, 100 C) with the flow's constraints (``constraints/engine.sdc``, mode ``flow``): 30 ps of setup
uncertainty, 5% derates on cells and nets, 10% on the SRAMs, placement parasitics and ideal clocks,
since no tree is built yet. From E4 on the netlist carries the scan flip-flops, the lockup latches
and the clock gates.

E2: the plan's outline is too small
-----------------------------------

At 130 x 119.9 um (core 15,066 um2) the placed engine filled 58.0% of the core, against the
specification's 53%, and ``scripts/check_floorplan.tcl`` failed::

    utilization 58.0% (8736 of 15066 um2)
    FAIL  engine utilization 58.0% within 50 to 56%

The cells came to about 4,150 um2 instead of the plan's 3,300 (see ``engine-count.rst``). The
outline was enlarged rather than the target eased: 162 x 108 um for six engines (E3: 51.8%) and
135 x 128.25 um for eight (E4, E5), which keeps the die at 1.6:1 with a 100 um spine.

E4: false 1 GHz paths through the scan ports
--------------------------------------------

With the scan flip-flops swapped and the chains stitched, the worst setup slack was -112.8 ps. The
worst paths ran from the lockup latches to ``scan_out`` and from the ``scan_mode`` input through its
buffer tree to the collars' bypass multiplexers::

    scan_out[1] (output)                  470.00  582.83 -112.83 (VIOLATED)
    u_index_log.ix_data[123]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  940.93 1053.41 -112.48 (VIOLATED)

Neither path exists in a sign-off mode: ``scan_mode`` and ``scan_en`` are held constant in every
mode, and the scan ports are timed in shift at 10 ns. The flow's own constraints now hold
``scan_mode`` at 0 and leave ``scan_en`` and the scan ports to the sign-off modes, and the stitching
gates both ends of every chain with ``scan_en``, so that outside shift no path starts or ends at a
scan port.

E5: placed and timed
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - E4
     - E5
   * - Worst setup slack (ps)
     - -112.8
     - +87.1
   * - Total negative slack (ps)
     - -43,984
     - 0
   * - Utilization (cells, taps and macros over the core)
     - not read
     - 54.5%
   * - Placed cells
     - not read
     - 30,094
   * - SLVT share
     - not read
     - 7.7%

The worst paths of E5 end in the level-3 word assembly of the transform::

    u_transform.u_level3.deposit_field[55]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  941.49  854.39   87.10 (MET)

E5's engine has 5,495 scan flip-flops in 9 chains of 610 or 611, each ending in a lockup latch, 42
clock gates whose test pins are on ``scan_en``, 30,094 placed cells (LVT 8,134, RVT 19,655, SLVT 2,305)
and 3,057 taps. ``scripts/check_flow.tcl`` and ``scripts/check_floorplan.tcl`` pass on it.

E6: ORFS's setup repair after placement (``place_repair_timing``), on E5's database: worst setup
slack +85.3 ps, 30,225 placed cells (SLVT 7.6%), utilization 54.6%. The engine targets of the
Makefile now end there, and the timing views are written from this database. The repair also
inserts hold buffers, and a CI run from an empty build folder failed on them in
``scripts/check_flow.tcl``::

    hold4796/VDD is not on a POWER net
    FAIL  every supply pin is connected (156 loose)

E6's own database had 262 such pins. The repair stage now ends with ``global_connect``, after which
the check passes (checked on E6's database with ``global_connect`` applied).

Not yet checked: hold (no clock tree), the fast corner, and timing with extracted parasitics. The
port buffers hook (``flow/common/port_buffers.tcl``) came after E5 and E6, so the engine is placed
with it only from the next run on, as in CI.

E7: the current commit from an empty build folder
-------------------------------------------------

CI's run of ``make test`` on commit ``47e819c`` (the coding path rewritten for Icarus, proved
equivalent; port buffers at their pins; ``global_connect`` after the repair) rebuilt the engine from
nothing. Its placed database reads +65.6 ps before the setup repair and +66.4 ps after it, 19 ps
less than E6 with the same constraints; the difference was not analysed. ``scripts/check_flow.tcl``
and ``scripts/check_floorplan.tcl`` pass on it.
