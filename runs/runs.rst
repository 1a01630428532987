Runs
====

Each run that decided something, with the stage it reached. Slack is setup at the slow corner: with
placement parasitics and ideal clocks up to placement, and from sign-off's extraction where the row
says sign-off. Hold is the worst hold slack, overflow that of global routing and DRC the detailed
router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - E1
     - engine
     - synthesis (RTL not final)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,593 um2, 30,590 cells
     - ``engine-count.rst``
   * - E2
     - engine, 130 x 120 um
     - placement
     - -80.9
     - -17,610
     - not run
     - not run
     - not run
     - utilization 58.0%
     - ``engine-placement.rst``
   * - E3
     - engine, 162 x 108 um (six-engine outline)
     - placement
     - -111.4
     - -26,538
     - not run
     - not run
     - not run
     - utilization 51.8%
     - ``engine-placement.rst``
   * - E4
     - engine, 135 x 128.25 um, scan
     - placement
     - -112.8
     - -43,984
     - not run
     - not run
     - not run
     - not read
     - ``engine-placement.rst``
   * - E5
     - engine, 135 x 128.25 um, scan
     - placement, timing views
     - +87.1
     - 0
     - not run
     - not run
     - not run
     - utilization 54.5%, 30,094 cells, 4,364 um2 of cells
     - ``engine-placement.rst``
   * - E6
     - engine, E5 and setup repair
     - placement, setup repair
     - +85.3
     - 0
     - not run
     - not run
     - not run
     - utilization 54.6%, 30,225 cells
     - ``engine-placement.rst``
   * - E7
     - engine, CI run of commit 47e819c from an empty build folder
     - placement, setup repair
     - +66.4 (+65.6 before repair)
     - 0
     - not run
     - not run
     - not run
     - see ``engine-placement.rst``
     - ``engine-placement.rst``
   * - T0
     - top
     - synthesis (RTL not final)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,494 um2, 21,341 cells
     - ``engine-count.rst``
   * - T1
     - top, 584 x 365 um
     - placement
     - -385.8
     - -24,565
     - not run
     - not run
     - not run
     - 25,849 cells, 4,858 um2 of cells
     - ``encoder-placement.rst``
   * - T2
     - top, RTL fixes, port buffers
     - placement
     - -271.8
     - -4,084
     - not run
     - not run
     - not run
     - not read
     - ``encoder-placement.rst``
   * - T3
     - top, T2 and setup repair
     - placement, setup repair
     - +1.3
     - 0
     - not run
     - not run
     - not run
     - 25,997 cells, 4,882 um2 of cells
     - ``encoder-placement.rst``
   * - T4
     - top, W-channel slice
     - placement, setup repair
     - -206.1 before repair, +0.3 after
     - -1,373 before repair, 0 after
     - not run
     - not run
     - not run
     - 27,438 cells, 5,203 um2 of cells
     - ``encoder-placement.rst``
   * - E8
     - engine, first clock tree
     - clock tree (stopped in hold repair)
     - n/a
     - n/a
     - -53 ps after 6,923 buffers, RSZ-0060
     - not run
     - not run
     - not read
     - ``engine-clock-tree.rst``
   * - E9, E10
     - engine, kit hold buffers allowed
     - GDS, sign-off
     - -164.8 (sign-off, func SS)
     - -4,263 (49 endpoints)
     - -143 ps (shift, SS)
     - 0
     - 0
     - IR 1.39%; 2,873 slew violations
     - ``engine-clock-tree.rst``
   * - E12
     - engine, scan_mode free in the flow, leaf balancing, M5 at 2.7 um
     - GDS, sign-off
     - -12.6 (sign-off)
     - -12.6 (1 endpoint)
     - -0.8 ps (FF)
     - 0
     - 0
     - two SRAMs on the gated clock (equivalence, power workload failed)
     - ``engine-clock-tree.rst``
   * - E13
     - engine, exact leaf names, SRAM clock buffers
     - GDS, sign-off
     - -4.3 (sign-off)
     - -4.3 (1 endpoint)
     - +4.3 ps
     - 0
     - 0
     - 38,209 cells, 5,301 um2 of cells; IR 0.49%
     - ``signoff.rst``
   * - E13 ECO
     - engine, E13 with the ECO stage (variant ``eco``)
     - GDS, sign-off timing only
     - +11.8 (sign-off)
     - 0
     - +11.4 ps
     - n/a
     - 0 (router)
     - 159 buffers added, 4 cells resized, 311 nets rerouted
     - ``eco.rst``
   * - E14
     - engine, gates cloned by their registers, one tree (``engine-clock-tree.rst``)
     - GDS, sign-off
     - +4.0 (sign-off)
     - 0
     - -4.1 ps at 2 input ports (FF)
     - 0
     - 0
     - 4,960 um2 of cells, 1,575 hold buffers; 55% utilization; insertion 282 ps at SS
     - ``engine-clock-tree.rst``, ``signoff.rst``
   * - E15
     - engine, 140.076 x 133.11 um, ``make signoff`` from an empty build folder
     - GDS, ECO, sign-off
     - +13.6 (sign-off)
     - 0
     - -3.6 ps (FF, 1 endpoint)
     - 0
     - 0
     - 34,513 cells, 4,963 um2; utilization 53.9%; latency 280 ps
     - ``signoff.rst``
   * - E15b
     - engine, E15 with a second ECO round on sign-off's parasitics
     - GDS, sign-off
     - +13.6 (sign-off)
     - 0
     - +4.0 ps (FF)
     - n/a
     - 0
     - one hold buffer; ``SIGNOFF PASS``; not taken (views differ from T10's)
     - ``signoff.rst``, ``eco.rst``
   * - E16
     - engine, E15's routed layout with the current ECO stage, ``make signoff`` in a clean folder
     - GDS, ECO, sign-off
     - +13.6 (sign-off)
     - 0
     - +4.0 ps (FF)
     - n/a
     - 0
     - 7 cells added or resized, 13 nets rerouted; ``SIGNOFF PASS``, 28 passed; 34,514 cells
     - ``signoff.rst``, ``eco.rst``
   * - T5
     - top, tree builder only
     - clock tree
     - -177 (flow, placement parasitics)
     - n/a
     - repaired with 8,535 buffers
     - not run
     - not run
     - latency 1,305 ps at SS
     - ``encoder-clock-tree.rst``
   * - T6
     - top, trunk along the spine, E12 views
     - GDS, sign-off (see ``signoff.rst``)
     - -175 after the tree (flow)
     - n/a
     - repaired with 6,202 buffers after the tree; no repair at global route
     - 0
     - see ``signoff.rst``
     - latency 1,197 ps at SS
     - ``encoder-clock-tree.rst``
   * - T7
     - top, E14 placed views, pins in the channels, clones, new grid
     - clock tree (stopped)
     - -39 after the tree (flow)
     - n/a
     - repaired with 3,368 buffers after the tree
     - not run
     - not run
     - top registers at 797 ps at SS, 210 ps of it in wire buffers between the trunk and the tree
     - ``encoder-clock-tree.rst``
   * - T8
     - top, trunk built before the tree
     - clock tree (stopped)
     - n/a
     - n/a
     - 6,246 buffers after the tree
     - not run
     - not run
     - latest leaf 985 ps: the engines' branches hung on the top's tree root
     - ``encoder-clock-tree.rst``
   * - T9
     - top, the top's tree on a buffer of its own at the trunk's centre
     - GDS, sign-off
     - -21.2 (sign-off)
     - -59
     - -22.7 ps (FF, 83 endpoints)
     - 0
     - 0 (router); 18 M4.W.3 markers in sign-off
     - 34,473 cells, 6,104 um2; latency 576 ps; IR 1.16%
     - ``encoder-clock-tree.rst``, ``signoff.rst``
   * - T9 ECO
     - top, T9 with the ECO stage (repairs, trunk nets to double spacing)
     - GDS, sign-off
     - -5.0 (sign-off)
     - -5.0
     - -10.7 ps (FF, 1 endpoint)
     - n/a
     - 0 (router); sign-off DRC see ``signoff.rst``
     - 471 cells added or resized, 903 nets rerouted
     - ``eco.rst``, ``signoff.rst``
   * - T9 ECO 2
     - top, a copy of T9 after its ECO, with the second ECO round (clock-net and slew steps)
     - routed, sign-off's timing, electrical and clocks groups
     - +23.2 (sign-off)
     - 0
     - +2.8 ps (FF)
     - n/a
     - 0 (router)
     - ``scan_out[1]`` -3.0 ps in shift; slew, clock-pin slew and port skew met; 224 cells, 462 nets
     - ``eco.rst``
   * - T9 tree again
     - top, T9's placement through the flow's ``cts`` step with E14's views
     - clock tree
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 1,294 balancing buffers, as in T9; engine pins 346.0 to 347.4 ps (SS, no derates)
     - Flat timing against the top's views
   * - T9 trunk trial
     - top, as T9 tree again with the trunk's line 5 um beside the keep-out
     - clock tree, global routing in a scratch session
     - not read
     - not read
     - not read
     - 0
     - n/a
     - engine pins 356.1 to 452.7 ps after global routing (362.6 to 409.9 ps without the change); dropped
     - Flat timing against the top's views
   * - T10
     - top, 603.936 x 377.46 um, engine views by input slew, ``make signoff`` from an empty build folder
     - GDS, sign-off
     - -56.5 (sign-off)
     - -543.6
     - -17.0 ps (FF, 18 endpoints)
     - 0
     - 0 (router)
     - 186 slew pins; column 2's engines 28 ps late (own check)
     - ``signoff.rst``
   * - T10 ECO
     - top, T10 with the integrated ECO stage
     - ECO routing (stopped)
     - +16.7 (ECO estimate)
     - 0
     - +3.2 ps (ECO estimate)
     - n/a
     - 214 (router, stuck)
     - 371 cells added or resized, 755 nets to route; stopped without a layout
     - ``eco.rst``
   * - T10 ECO retry
     - top, a copy of T10 with the reroute of the nets that the router names
     - ECO routing (stopped)
     - +16.7 (ECO estimate)
     - 0
     - +3.2 ps (ECO estimate)
     - n/a
     - 214 (router, again after every named net was routed afresh)
     - stopped in the second reroute
     - ``eco.rst``
   * - T11
     - top, E16's views, trunk north of the keep-out, repair slew margin 20%, ``make signoff``
     - GDS, sign-off's timing, electrical and clocks groups on the flow's layout
     - -25.4 (sign-off)
     - -25.4
     - -14.4 ps (FF, 22 endpoints); shift hold -22.2 ps at ``scan_in[1]``
     - 0
     - 0 (router)
     - 9 slew pins (worst 389 ps); ``scan_out[2]`` -109.9 ps in shift; port skew 61 ps; engine pins 319.9 to 322.3 ps at SS
     - ``signoff.rst``
   * - T11 ECO
     - top, T11 with the ECO stage of commit ``62b8cca``, in ``make signoff``
     - ECO routing (stopped)
     - +22.7 (ECO estimate)
     - 0
     - +3.0 ps (ECO estimate)
     - n/a
     - 213 (router, stuck; rule nets beside the rails)
     - 387 cells added or resized, 653 nets to route; stopped in the first reroute
     - ``eco.rst``
   * - T11 ECO 2
     - top, T11 with the stage of ``a4791be`` (scan outputs timed as in shift, rules dropped on kept nets, one site of padding), in ``make signoff``
     - ECO routing (stopped by the stage)
     - +14.9 (ECO estimate, scan outputs included)
     - 0
     - +3.0 ps (ECO estimate)
     - n/a
     - 30 (router, stuck; shorts at the new hold buffers)
     - 409 cells added or resized (346 of them hold buffers), 686 nets to route; two reroutes of the 51 named nets came back to 30
     - ``eco.rst``
   * - T11 ECO 2 trial
     - top, the stage's failed database of T11 ECO 2 with the nets within 2 um of its 30 violations rerouted (scratch session)
     - detailed routing, extraction (not signed off)
     - -52.3 (own extraction, scan outputs as in shift)
     - -101.1
     - -4.6 ps
     - n/a
     - 0 (router)
     - 1 slew pin (351 ps)
     - ``eco.rst``
   * - T11 ECO 3 trial
     - top, a further round of the stage (``dfb9faf``, one pass) on the trial layout (scratch work folder)
     - ECO, routing, extraction (not signed off)
     - -24.2 (own extraction; ``scan_out[2]`` alone)
     - -24.2
     - -2.8 ps (three scan inputs)
     - n/a
     - 0 (router)
     - 74 cells added or resized, 146 nets routed; no slew pin
     - ``eco.rst``
   * - T11 ECO 3
     - top, T11 with the stage of ``f08fd9d`` (nets within 2 um of a violation rerouted on retry), in ``make signoff``
     - ECO routing (stopped: out of memory)
     - +14.9 (ECO estimate, scan outputs included)
     - 0
     - +3.0 ps (ECO estimate)
     - n/a
     - n/a (router killed in its first pass)
     - 409 cells added or resized, 686 nets to route, as in T11 ECO 2; two other routers shared the 47 GB machine
     - ``eco.rst``
   * - Column-step trial
     - top, the stage with its column step on the T11 ECO 3 trial layout (scratch, one pass, 4 router threads)
     - ECO routing (stopped: out of memory)
     - +10.2 (ECO estimate)
     - 0
     - +3.1 ps (ECO estimate)
     - n/a
     - 466 after the router's first pass
     - column offsets -9.1 to +28.7 ps at SS; 4 clock-pin buffers and 64 leaf buffers; 113 cells added or resized, 229 nets to route
     - ``eco.rst``
   * - T12
     - top, E16's views, each chain's scan ports in the channel beside its column, scan outputs timed in the flow (commit ``9265736``); built by ``make encoder-gds`` and kept by ``make signoff`` at that commit
     - GDS, sign-off on the flow's layout
     - -23.0 (sign-off; 1 endpoint, ``m_axi_awready`` to ``u_axi_writer.burst_count[2]``)
     - -23.0
     - -6.8 ps (FF, 8 endpoints); no scan-port miss in shift
     - 0
     - 0 (router: 14,808, 2,770, 1,913, 80, 16, 6, 6, 0)
     - 8 slew pins (worst 587 ps); port skew 57.6 ps; one clock pin at 124.4 ps at TT; scan outputs met by +244.9 ps at worst on the ECO's reading (T11: ``scan_out[2]`` -110.4 ps); column offsets -1.7 to +24.0 ps at SS
     - ``signoff.rst``
   * - T12 ECO
     - top, T12 with the stage of ``9265736`` (column step, reroute of the nets within 2 um on retry), in ``make signoff``
     - ECO routing (stopped by hand in the second retry)
     - +15.5 (ECO estimate, scan outputs included)
     - 0
     - +3.0 ps (ECO estimate)
     - n/a
     - 25 (router, after its first retry; 19 shorts with clock leaf nets at column 0's input stage); the second retry stopped by hand in its second pass
     - 145 cells added or resized, 245 nets to route, 4 engine clock-pin buffers from the column step; 301 nets rerouted in a retry
     - ``eco.rst``
   * - Leaf-delay check
     - top, the stage on T12 to the end of its port step, then to the end of its global routing (scratch copies of the script, 4 threads)
     - ECO clock steps; global routing
     - -22.8 (ECO estimate, before repair)
     - -22.8
     - -8.4 ps (ECO estimate)
     - n/a
     - not run
     - 27 early port registers on 7 leaves, 7 leaf buffers, none early after; 133 nets to route, 22 of them clock nets
     - ``eco.rst``
   * - T12 ECO 2
     - top, T12 with the stage of ``3d30f52`` (port registers balanced by whole leaves, widening retry, column tolerance 12 ps), in ``make signoff``
     - ECO routing (stopped: 2 violations left)
     - +15.5 (ECO estimate, scan outputs included)
     - 0
     - +3.0 ps (ECO estimate)
     - n/a
     - 2 (router: 908, 29, 12, 6, 6, 2; both retries back to 2); both shorts of the leaf that the far-register step gave ``st_data_east[97]``
     - 66 cells added or resized, 133 nets to route, 2 engine clock-pin buffers, 7 leaf buffers; hold cost of the clock steps 1.6 ps (first round 60.9 ps)
     - ``eco.rst``
   * - T12 ECO 3
     - top, T12 with the stage of ``00b09ff`` (as ECO 2, far registers moved only over 60 ps of clock slew), in ``make signoff``
     - ECO, routing, extraction, GDS, sign-off: ``SIGNOFF PASS encoder: 29 passed`` (sign-off run at ``00c3e9d``; setup +10.7 ps, hold +1.6 ps at FF)
     - +11.5 (ECO extraction, scan outputs included)
     - 0
     - +1.6 ps (ECO extraction)
     - n/a
     - 0 (router: 885, 27, 10, 4, 4, 0)
     - 66 cells added or resized, 131 nets routed in one pass; 1 far register moved, 7 leaf buffers, 2 engine clock-pin buffers
     - ``eco.rst``
   * - T12 ECO 4
     - top, T12 with a scratch version of the two-corner column step (leaf delays on, each buffer placed on its leaf driver), scratch clone
     - ECO routing (stopped: 10 violations after two retries)
     - +13.1 (ECO estimate, scan outputs included)
     - 0
     - +3.0 ps (ECO estimate)
     - n/a
     - 10 (router: 1014, 55, 29, 14, 10, then 10; both retries 10); 6 on the nets of two new leaf buffers in the column channel
     - 129 cells added or resized, 289 nets to route; 2 clock-pin buffers, 37 leaf buffers; columns within 7.7 ps at SS and FF on the step's reading
     - ``eco.rst``
   * - T12 ECO 5
     - top, T12 with the step of ``f2a512a`` but leaf delays on (buffer beside its driver), scratch clone
     - ECO routing (stopped by hand in its second retry: 15 violations)
     - +13.7 (ECO estimate, scan outputs included)
     - 0
     - +3.0 ps (ECO estimate)
     - n/a
     - 15 (router: 1036, 61, 53, 19, 15, then 15; first retry 15); 14 in the column channel
     - 140 cells added or resized, 350 nets to route; 2 clock-pin buffers, 43 leaf buffers; columns within 6.8 ps at SS and FF on the step's reading
     - ``eco.rst``
   * - T12 ECO 6
     - top, T12 with the stage of ``f2a512a`` (two-corner column step, clock-pin buffers sized by trial, leaf delays off), scratch clone
     - ECO, routing, extraction, GDS, sign-off in ``make signoff`` at ``f2a512a``: ``SIGNOFF PASS encoder: 29 passed`` (setup +10.65 ps, hold +1.6 ps at FF; ``signoff.rst``)
     - +11.4 (ECO extraction, scan outputs included)
     - 0
     - +1.6 ps (ECO extraction)
     - n/a
     - 0 (router: 899, 27, 10, 4, 4, 0)
     - 66 cells added or resized, 132 nets routed in one pass; BUFx6f at the clock pins of engines 3 and 7; own check: columns at SS -3.5 to +6.9 ps, at FF -2.2 to -3.7 ps for engines 2, 3, 6, 7 and -10.6 to -11.3 ps for 0, 1, 4, 5
     - ``eco.rst``
   * - T12 ECO 7
     - top, T12 with the stage of ``20a67d4`` (as ECO 6, and the tap and trunk buffers above each engine's clock pin sized by trial at both corners), in ``make signoff`` at ``20a67d4``
     - ECO, routing, extraction, GDS, sign-off: ``SIGNOFF PASS encoder: 29 passed`` (setup +10.65 ps, hold +1.6 ps at FF; ``signoff.rst``); own checks 24 of 24
     - +11.4 (ECO extraction, scan outputs included)
     - 0
     - +1.6 ps (ECO extraction)
     - n/a
     - 0 (router: 900, 28, 11, 4, 4, 0, after the DRT-1231 retry)
     - 72 cells added or resized, 140 nets routed in one pass; 4 tap and 2 trunk buffers sized, BUFx6f at the clock pins of engines 3 and 7; own check: every column within 8 ps in every mode at both corners (SS +2.0 to +7.1 ps, FF -2.0 to -6.0 ps)
     - ``eco.rst``
   * - T12 ECO 8
     - top, round 7's final layout with its sign-off parasitics (``ECO_FROM=final``), the stage of ``bc42fa1`` with the column step off and the input ports' hold repaired 25 ps early (``ECO_INPUT_HOLD_SHIFT=25``), scratch clone
     - ECO, routing, extraction, GDS, sign-off (its own ``--out``): ``SIGNOFF PASS encoder: 30 passed``; flat timing in func and shift: hold +13.5 ps at SS, -2.1 ps at FF
     - +10.8 (ECO extraction and sign-off)
     - 0
     - +3.1 ps (ECO extraction and sign-off)
     - n/a
     - 0 (router: 69, 5, 1, 0)
     - 25 cells added or resized (22 hold buffers), 50 nets routed; own column check (func, shift) passes
     - ``eco.rst``, ``flat-timing.rst``
   * - T12 ECO 9
     - top, T12 with the stage of ``739a858`` (as ECO 7, and the input ports' hold repaired 25 ps early), in ``make signoff`` at ``739a858`` from an empty ``build/`` (E16 and T12's flow stages rebuilt exactly)
     - ECO, routing, extraction, GDS, sign-off: ``SIGNOFF PASS encoder: 29 passed`` (setup +10.59 ps, hold +1.6 ps at FF; ``signoff.rst``); own checks 24 of 24; flat hold +13.7 ps at SS, -5.6 ps at FF (boundary)
     - +11.0 (ECO extraction)
     - 0
     - +1.6 ps (ECO extraction)
     - n/a
     - 0 (router: 905, 29, 12, 5, 5, 0, after the DRT-1231 retry)
     - 92 cells added or resized (41 hold buffers at the input ports), 180 nets routed in one pass; own column check as ECO 7 (SS +2.0 to +7.1 ps, FF -2.0 to -6.0 ps)
     - ``eco.rst``, ``flat-timing.rst``
   * - T13
     - top, E16's views with the engine's OCV on their checks and the earliest output arrivals in the fast and typical views (commit ``0982a1e``), otherwise as T12; in a copy of the ``739a858`` build folder, kept stages by content
     - GDS (the flow's layout; its sign-off was not run)
     - n/a
     - n/a
     - -16.6 ps before the ECO (the ECO's reading; T12: -6.8 ps)
     - 0
     - 0 (detailed routing 2,531 s)
     - 279,169 instances with fill
     - ``eco.rst``
   * - T13 ECO
     - top, T13 with the stage of ``ee460d0`` (round 9's steps and the cut step before routing), in the same folder
     - ECO, routing, extraction, GDS, sign-off: ``SIGNOFF PASS encoder: 28 passed`` (lock not applicable there; setup +11.3 ps, hold +3.1 ps at FF); own checks 24 of 24; flat hold across the boundary +3.9 ps at FF, +16.8 ps at SS; flat fails strictly on ``scan_in[35]`` -6.3 ps in shift at SS
     - +11.3 (sign-off)
     - 0
     - +3.1 ps (sign-off, FF)
     - n/a
     - 0 (router: 868, 42, 34, 8, 8, 0, first attempt, no DRT-1231)
     - 123 cells added or resized (47 hold buffers), 242 nets routed, 6 nets cut at their pins taken out; 38,337 cells
     - ``eco.rst``, ``flat-timing.rst``, ``signoff.rst``
   * - T13 ECO, second stage
     - top, T13 with the stage of ``621161a`` (input ports' hold 35 ps early and judged again after extraction), in the incremental run's build folder
     - ECO in two passes, routing, extraction, GDS; flat timing meets every session (hold +3.0 ps at FF, +12.6 ps at SS); not signed off there
     - +12.3 (ECO extraction)
     - 0
     - +3.1 ps (ECO extraction; with the input ports shifted +3.1 ps)
     - n/a
     - 0 (router: 888, 52, 42, 8, 8, 0, then 92, 2, 3, 3, 0 in the second pass, no DRT-1231)
     - 167 cells added or resized (80 hold buffers), 330 nets routed in two passes
     - ``eco.rst``, ``flat-timing.rst``
   * - Release run
     - E16 and T13 after its ECO round, ``make signoff`` at ``621161a`` in a clean clone from an empty ``build/`` (E15, E16 and T13 rebuilt exactly; the top's ECO as the row above, ``6_final.odb`` ``fe23072c...``), resumed at the top's sign-off after the out-of-memory killer
     - every step: ``SIGNOFF PASS engine: 29 passed``, ``SIGNOFF PASS encoder: 30 passed``; own checks 24 of 24; scan and BIST simulations pass; flat timing in the verdict
     - +12.34 (sign-off)
     - 0
     - +3.14 ps (sign-off, FF)
     - n/a
     - 0
     - 38,381 cells
     - ``signoff.rst``
   * - E17
     - engine, the unchanged engine RTL laid out again on a replaced machine (flow, ECO stage and views by hand, kept by ``make signoff`` at ``a419bab``)
     - GDS, ECO, views, sign-off: ``SIGNOFF PASS engine: 29 passed``; databases differ from E16's by SHA-256, figures equal
     - +13.6 (sign-off)
     - 0
     - +4.0 ps (sign-off, FF)
     - n/a
     - 0
     - 18,646 um2 die
     - ``signoff.rst``
   * - T14
     - top, the mended top RTL of ``a419bab`` against E17's views, ``make signoff`` in the project checkout
     - GDS, ECO in two passes (166 cells added or resized), sign-off: fails ``clocks`` only (tck leaf clock pins at up to 119.85 ps at TT against 60)
     - +11.1 (ECO extraction)
     - 0
     - +3.2 ps (ECO extraction)
     - 0
     - 0 (router: first attempt in both passes)
     - 39,174 cells locked after the ECO
     - ``signoff.rst``
   * - T14, leaf split
     - top, T14's flow layout through the ECO stage of ``6bea036`` (the slow ``tck`` leaves split), in the project checkout
     - ECO in two passes (150 and 19 cells), then scan and BIST simulations pass; sign-off stopped by hand after ``clocks`` passed its slew items, a second sign-off lost with the machine
     - +8.4 (ECO extraction)
     - 0
     - +3.2 ps (ECO extraction)
     - 0
     - 0 (router: first attempt in both passes)
     - 39,178 cells locked after the ECO
     - ``eco.rst``, ``signoff.rst``
   * - E16 again
     - engine, ``make signoff`` from an empty build folder at ``91e673b`` on a replaced machine
     - GDS and ECO: both databases equal to E16's by SHA-256; the run stopped with the session (README)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,646 um2 die
     - ``signoff.rst``
   * - E16 at ``8dd65c6``
     - engine, ``RECORD=1 make signoff`` at ``8dd65c6``, flow, ECO and views kept by content
     - sign-off: ``SIGNOFF PASS engine: 29 passed``
     - +13.6 (sign-off)
     - 0
     - +4.0 ps at FF (sign-off)
     - n/a
     - 0
     - 18,646 um2 die
     - ``signoff.rst``
   * - T15
     - top, RTL of ``8dd65c6`` (the register set after ``rst_n``), ``RECORD=1 make signoff``
     - GDS (flow), then the ECO stage in two passes (203 and 16 cells), stopped after two passes with one slew miss (349.2 ps) and the shifted input-port hold at -3.8 ps, not promoted (stopped by hand in its final report); the slew step changed after its first pass (``4830ea6``, ``4072870``), so the stage runs again
     - -19.3 at the flow's end, +3.9 after the ECO's second pass (ECO extraction)
     - -20.9, then 0
     - -16.7 ps, then +3.2 ps (ECO extraction)
     - 0
     - 0 (flow, 7 iterations; ECO passes in their first attempt)
     - 281,489 instances with fill; 39,402 cells locked in the ECO's first pass
     - ``signoff.rst``, ``encoder_t15_place.png``
   * - E16 at ``7080e04``
     - engine, ``RECORD=1 make signoff`` at ``7080e04``, flow, ECO and views kept by content
     - sign-off: ``SIGNOFF PASS engine: 29 passed``
     - +13.6 (sign-off)
     - 0
     - +4.0 ps at FF (sign-off)
     - n/a
     - 0
     - 18,646 um2 die
     - ``signoff.rst``
   * - T15 after its ECO stage
     - top, RTL of ``8dd65c6``, ``RECORD=1 make signoff`` at ``7080e04``: flow kept by content, ECO stage with the slew sizing and repeater steps from the flow layout
     - ECO in two passes (207 and 13 cells, 7 repeaters), promoted (``6_final.odb`` ``39d70955...``); sign-off: ``SIGNOFF PASS encoder: 29 passed``
     - +4.1 at SS (sign-off)
     - 0
     - +3.1 ps at FF (sign-off)
     - 0
     - 0 (ECO passes: 6 and 3 router iterations)
     - 227,962 um2 die, 39,616 placed cells
     - ``signoff.rst``, ``eco.rst``, ``encoder_final.png``
