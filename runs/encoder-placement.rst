Top-level placement
===================

Run T1 took the top level (module ``encoder``) through synthesis, floorplan and placement
(``make encoder-place``) with the engines as hardened blocks from run E5's views
(``engine.lef``, ``engine_slow.lib``, ``engine_fast.lib``). Timing was read with
``scripts/place_timing.sh`` at the slow corner with ideal clocks and placement parasitics.

Floorplan
---------

The die is 584.0 x 365.0 um (1.600:1). Two rows of four engines of 135 x 128.25 um stand north and
south of a spine of about 100 um, the south row mirrored about the x axis, so that every engine's
pins face the spine. The thermal monitor's keep-out, 40 x 40 um, is centred on the spine at
(389.4, 182.5) um, two thirds of the width from the west edge; it has a hard placement blockage,
M1 to M7 obstructions, and the rows under it are cut. Pixels and commands enter on the west edge,
AXI4 leaves on the east edge, and APB, TAP and scan pins sit on the south edge in the channels between
the south engines, ``clk`` in the centre one.

Tool messages that changed the flow
-----------------------------------

- Timing-driven global placement stopped in its rebuffering (``[CRITICAL RSZ-2008] buffering pin
  input424/Y: wire step options empty``), so the top is placed by wire length
  (``GPL_TIMING_DRIVEN = 0``) and repaired afterwards.
- Detailed placement failed with ``[WARNING DPL-0004] Placed in rows check failed (150)``: 150 taps had
  been placed in the keep-out's rows. ``flow/encoder/macros.tcl`` now cuts the rows at the keep-out.
- ``scripts/check_floorplan.tcl`` then found channels of 12.02 um (``FAIL  channel 12.02 um, at most
  12``), from rounding each engine's position to the site grid on its own. Positions are now counted
  in whole sites, which gives 11.98 um channels throughout (checked on the floorplan).

Timing
------

The first report, with the flow's constraints timing ``scan_en`` at 1 GHz, read -5,965 ps through the
unbuffered scan-enable tree into the APB registers. That path does not exist in any sign-off mode
(``scan_en`` is held constant in each), and the top's flow constraints now leave it to the shift mode,
as the engine's do. With that, T1 reads:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst slack (ps)
     - Cause
   * - ``ctl_frame_num`` into the engines
     - -385.8
     - a central register drives every engine across the die
   * - ``al_offset`` into the engines
     - -214.2
     - the same, from the allocator
   * - ``cmd_ready`` output
     - -179.5
     - logic after the flip-flop, against a 400 ps output budget
   * - AXI writer counters and head pointer
     - -110.3 to -51.8
     - logic depth
   * - ``pix_credit`` outputs
     - -36.0
     - logic after the flip-flop
   * - input stage and merge unit
     - -15.8 to -2.6
     - logic depth

Total negative slack is -24,565 ps. The placed top has 25,849 cells (4,858 um2; SLVT 9.3%),
7,418 flip-flops and 76 clock gates, besides its 14,874 taps and the eight engines.

T2 and T3: RTL fixes, port buffers and setup repair
---------------------------------------------------

The RTL changes after T1 gave every engine port its own column-stage register (synthesis had merged
the four columns' copies of ``al_offset``, ``ctl_frame_num`` and the BIST controls into one register,
since all four were fed from the same source), drove ``cmd_engine``, ``m_axi_wvalid`` and
``m_axi_wlast`` straight from flip-flops, and shortened the AXI writer's counter paths. The outputs
still read -180 ps in T1's placement because each port buffer had been placed beside its logic,
far from its pin, with an unbuffered wire of 430 to 550 ps to the pin::

     1   87.5  155.6   97.1  199.7 ^ output464/Y (BUFx4_ASAP7_75t_L)
              1664.2  549.9  749.5 ^ cmd_ready (out)

``flow/common/port_buffers.tcl`` (after global placement, at both levels) now moves each port buffer
to its pin (697 at the top) before detailed placement, and the placement targets end with ORFS's
setup repair on the placed database (``place_repair_timing``).

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2 (RTL, port buffers)
     - T3 (T2 and setup repair)
   * - Worst setup slack (ps)
     - -385.8
     - -271.8
     - +1.3
   * - Total negative slack (ps)
     - -24,565
     - -4,084
     - 0
   * - Failing endpoints
     - 160
     - 44
     - 0
   * - Placed cells (SLVT share)
     - 25,849 (9.3%)
     - not read
     - 25,997 (9.0%)

T2's 44 failing endpoints were all in the AXI writer and the merge unit. The worst,
``u_axi_writer.count``, starts at the ``m_axi_wready`` input, which arrives 500 ps into the cycle and
then passes about 700 ps of logic, so the repair of T3 closes it by sizing with only 1.3 ps to spare.
The floorplan and cell checks pass on T3. T2 and T3 used the engine views of run E5, written from
its placed database before E6's setup repair.

T4: register slice on the W channel
-----------------------------------

A two-beat register slice now drives the W channel, so that ``m_axi_wready`` meets only the slice's
registers, and ``m_axi_wlast`` has a reset. With E6's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - T2 / T3
     - T4 before / after setup repair
   * - Worst setup slack (ps)
     - -271.8 / +1.3
     - -206.1 / +0.3
   * - Total negative slack (ps)
     - -4,084 / 0
     - -1,373 / 0
   * - Placed cells after repair (SLVT share)
     - 25,997 (9.0%)
     - 27,438 (8.6%)

The writer's ``m_axi_wready`` path is gone from the list. Before repair the worst paths of T4 now end
in the column stages' valid bits of the drain and index buses (``ix_valid_east`` -206.1 ps,
``dr_valid_east`` -194.8 ps), which cross a column to the next one, and in the allocator's grant
(-105.0 ps). The repair closes them by sizing, but only to zero: it has no setup margin
(``SETUP_SLACK_MARGIN = 0``), so +0.3 ps says only that every endpoint is met. The slice adds 514
flip-flops. The floorplan and cell checks pass on T4.
