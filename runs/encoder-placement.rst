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

The fix is in the RTL: every engine port gets its column-stage register, the top's outputs come
straight from flip-flops, and the writer's counters are pipelined. The rerun after that change is
recorded below when it is made; until then the top misses the specification's placed-timing target
of -50 ps.
