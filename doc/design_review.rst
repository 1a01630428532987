Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it and read only
the requirements and the architecture. Each finding below came with a concrete failing case, and the
specification carries its fix. A second review of the same documents added the findings C1 to C4.
The K rows are a review of the clock distribution plan of both levels by a reviewer who had no part
in that plan. The rules that their fixes established, as the flow builds them, are in the
specification (Floorplan and clocking, Clock distribution). Where a fix was not adopted or is still
open, its row says so here and the specification leaves it out.

The last column names the bench run (``+test=NAME`` of the encoder bench, or of the engine bench
where stated) or the flow run that covers the finding, and the run record that holds its figures.
The bench runs belong to sign-off's bench check of their level. Unless a row names another run, the
figures come from ``make signoff`` at commit ``739a858`` from an empty build folder (run records,
Sign-off runs), in which both levels passed sign-off and every own target check passed. Where a run
is still missing, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Vertical lifting at tile row 3 must hold x(2), d(0) and x(3) for every column, but each level
       had two row slots. Three raw rows need 168 words of the 128 available.
     - Serious
     - Two-phase lifting: after an odd row each column keeps A = 2 x(2n+1) - x(2n) and
       B = 4 x(2n) + d(n-1) + 2. Values are bit-packed at 16, 18 and 20 bits, 60 of the 64 words of
       each row-buffer SRAM.
     - Every bench run compares each tile record with the reference model, whose decoder reproduces
       the tile exactly (``rwe_decoder.py --selftest``); random, smooth and full-scale tiles in
       ``content`` and ``workload``
   * - R2
     - A hot pixel in a dark tile gives a Golomb-Rice codeword of thousands of bits at k = 0 or 1,
       which the one-cycle 128-bit packer cannot take.
     - Serious
     - Every codeword is at most 32 bits: an escape prefix of 32 - W ones, then the value at the
       subband's full width W.
     - ``content`` (dark tiles with hot pixels), checked against the model
   * - R3
     - The drain reads all four single-port tile-buffer banks while the next tile's packer writes
       two of them, and neither side could wait.
     - Serious
     - Packer and header writes win the banks. A drain read that meets one waits a cycle and keeps
       its credit. The coder stalls only while the buffer is full.
     - ``content`` (large tiles that meet in one engine, so one drains while the next codes) and
       ``lengths`` (the W channel held until every tile buffer is full)
   * - R4
     - A TAP held in reset with ``tck`` stopped keeps random state in synchronously reset
       flip-flops, so a set BIST run bit starts BIST after ``rst_n``, and a TAP reset cannot stop a
       running BIST.
     - Serious
     - The TAP controller, instruction register and MBIST_CTRL update stage are reset
       asynchronously by ``trst_n``. The BIST start in the ``clk`` domain is qualified by ``trst_n``
       synchronised into ``clk``.
     - ``bist`` (``trst_n`` during a run) and ``sweep`` (``trst_n`` at each cycle after an MBIST_CTRL
       update); the four-state reset simulation of the encoder (``make xcheck``), with ``trst_n`` low
       and ``tck`` stopped
   * - R5
     - Engine status seen at the west end is about 13 cycles old, so with one engine free and
       commands back to back it is given two commands and loses one.
     - Serious
     - One command credit for each engine, spent on dispatch and returned when its command
       register empties.
     - ``lengths`` (commands back to back to one enabled engine)
   * - R6
     - The writer credited every free W entry before it knew the tile's length, so a short tile
       left stray credits that mixed beats into another burst or deadlocked the drain.
     - Serious
     - The drain request carries the row count, the writer issues exactly rows + 1 credits, and
       the grant passes on after the last beat.
     - ``lengths`` (records of 18 to 241 rows under random AXI back-pressure and an error response)
   * - R7
     - A lost ``cmd_last`` or a beat with a bad tag left a frame that never closed, so ``cmd_ready``
       stayed low until reset and the missing tile was never reported.
     - Serious
     - The frame closes on its tile count, on the next ``cmd_first`` or on an abort, the merge marks
       unwritten tiles missing, and beats that no engine is owed are dropped and counted.
     - ``recovery`` (dropped ``cmd_last``, duplicate and missing tile, stray beats, each followed by a
       good frame)
   * - R8
     - The index-full rule counted logged entries, so an engine with 511 logged and one in coding
       still took tile 513, whose entry overwrote the frame's first two.
     - Serious
     - Count accepted tiles and withhold the command credit at 512 until the frame closes, when the
       top sends a frame start that returns it. A frame in which every enabled engine is full stops
       and closes with the rest missing.
     - Engine bench ``index_full``; encoder bench ``index_full`` and ``index_full_last`` (``make
       long-index-full``, ``make long-index-full-last``), each with the next frame on the same
       ``ENGINE_EN``
   * - R9
     - The top's units came to 15,200 to 16,600 cells against 15,000, the 16-beat W buffer alone
       about 5,900.
     - Serious
     - A 12-beat W buffer (0.86 beats a cycle against 0.53 needed).
     - First synthesis of the top, in the run records
   * - R10
     - The switch rule bounded a tile at the whole buffer (256 rows), not at the all-fixed cost, so
       the output and overlap figures were understated.
     - Minor
     - Switch at 240 data rows, so a tile with its header takes at most 241 rows. Output budget
       restated as 0.53 beats a cycle at 8.9 pixels a cycle.
     - ``content`` (the adversarial tile reaches exactly 241 rows)
   * - R11
     - With six engines the planned engine gives a 1.19:1 die, not 1.6:1.
     - Minor
     - Six engines get their own outline. Eight were chosen, so the six-engine outline is not built.
     - The engine-count record in the run records
   * - R12
     - Static IR with each bump as one source point reads about 3%, against the top's share of 1.8%.
     - Minor
     - Each bump is several source points on the M9 straps under its pad.
     - Sign-off's IR check in ``make signoff`` at ``739a858``, with each bump as five source points
       on every M9 strap of its net under the pad (700 points a net,
       ``signoff/encoder.bumps.toml``): T12 after ECO round 9 reads 1.18% on VSS and 1.11% on VDD
       against the top's 1.8%, and E16 reads 0.51% against the engine's 0.6%. These figures are at
       the power of each level's sign-off workload, noise-frame coding at the top (each engine
       counted at the power of its own image-coding run) and image coding in the engine. E16 has not
       been run on noise frames or in BIST (BIST only on E13), and the top's BIST workload has not
       been run, so the heavier workload of each level is not shown yet. Open until both workloads
       are run at both levels.
   * - C1
     - The next frame's first command closed the frame on arrival, so the last tiles still in the
       engines were marked missing. Reading "arrives" as "is accepted" fails too, since acceptance
       waits for the previous header.
     - Serious
     - An offered ``cmd_first`` holds ``cmd_ready`` low and stops dispatch. The frame closes once
       every dispatched tile is written. A pixel-inactivity limit closes a frame whose pixels never
       arrive.
     - ``recovery`` (seven tiles, then the next ``cmd_first`` at once: seven records and one missing)
       and ``abort`` (the inactivity close)
   * - C2
     - An early close or abort left part-coded tiles and owed beats in the engines, which shifted
       every later tile of that engine by the missing beats until reset.
     - Serious
     - On an abort or time-out the engines are flushed: tiles with an offset are drained, the rest,
       the command register and the pixel FIFO are discarded, and the owed counts are cleared.
       Beats that arrive before the next frame opens are dropped with their credits returned.
     - ``abort`` (abort of a frame with part-coded tiles, followed by a good frame)
   * - C3
     - Each dropped beat lost its pixel credit for good, and after four the reader could never send
       pixels to that engine again.
     - Serious
     - The input stage returns the credit of every beat it drops, queued with the engine's own
       credits so that two due in one cycle are both delivered.
     - ``recovery`` (six stray beats for engine 7, then a frame that uses it)
   * - C4
     - In capture, one pair of ``clk`` and ``apb_clk`` edges from separate tester pins could make a
       ``clk`` flip-flop capture the new value of an ``apb_clk`` flip-flop, unseen by the timing of
       either clocking assumption.
     - Serious
     - Only one of ``clk`` and ``apb_clk`` is pulsed in each capture cycle. The capture
       constraints keep the two clocks asynchronous, and the scan hand-off states the rule for
       pattern generation.
     - The capture constraints keep the asynchronous bound between ``clk`` and ``apb_clk``, and the
       chain file that ``make scan-handoff`` writes states the rule for pattern generation
       (``capture_rule``). Both were used in ``make signoff`` at ``739a858``, whose scan shift
       simulation flushed all 36 chains. No capture pattern was simulated.
   * - K1
     - Clones keep the original's cell, and every gate is ``ICGx1`` (the wrapper and the gates that
       synthesis infers). On the kit's Liberty, with no wire, ``ICGx1`` driving 24 ``SDFHx1`` clock
       pins gives 105 ps of slew at typical against the 60 ps clock-pin limit of sign-off, and 161 ps
       with 96 ps of delay at SS. Three fF of wire raise the typical slew to 131 ps. A two-level pair
       then costs 41 + 96 = 137 ps at SS. The register tree of run E13 takes about 200 ps from the
       ``clk`` pin to its leaves, so the engine lands near 340 ps against the 300 ps aim.
     - Serious
     - Clone at ``ICGx3`` or larger for 24 flip-flops (39 ps typical slew, 58 ps delay at SS), or
       at most 8 flip-flops for an ``ICGx1``, and split a gate's flip-flops evenly over its clones.
       Even then the pair takes about 100 ps, which leaves the tree no more than E13's 200 ps.
     - Fixed: clones are ``ICGx4`` (``ICGx2`` for the first of a pair), each driving at most 24
       flip-flops within 24 um. Run E14 at the tree stage: clock-pin slew 44.8 ps at TT at worst,
       insertion 282 ps at SS (Engine clock tree, Run E14). E16, built by the same tree scripts and
       rebuilt exactly in ``make signoff`` at ``739a858``: insertion 280 ps at SS, and sign-off's
       clocks check passed (Sign-off runs).
   * - K2
     - The plan covers ``clk`` alone. Shift times ``apb_clk`` and ``clk`` as one tester clock, and
       the ``apb_clk`` registers stay near 220 ps (run T6) while every ``clk`` register of the top
       is raised to the engines' flip-flops at up to 650 ps. The path from
       ``u_apb_regs.status_request`` (data at the synchroniser at 296 ps in T6) to
       ``u_apb_regs.u_status_request_sync.meta`` then misses hold in shift by about 370 ps at SS, and
       every other ``apb_clk`` to ``clk`` synchroniser and held word with it. T6 shows the same
       case at -938 ps with its 1.2 ns tree.
     - Serious
     - Balance the ``apb_clk`` registers of the top to the latest ``clk`` leaf, so that the two
       clocks arrive together in shift. Otherwise add a shift-only hold exception on the
       functional inputs of those registers, which shift never captures, with its reason, and keep
       the lockup latch of each segment.
     - Fixed by the exception: the shift constraints take the hold check from ``apb_clk`` off the 77
       functional captures of ``apb_clk`` data (the ``clk`` copies of the APB settings and the first
       stages of the request synchronisers), whose D pins capture nothing while ``scan_en`` selects
       SI (Scan chains). Every chain crossing keeps its lockup latch. In ``make signoff`` at
       ``739a858`` sign-off's slack check met hold in shift at SS and FF, and the own chain check
       found the 77 lockup crossings with none missing. ``tests/chains/run.sh`` shows that check
       failing on a bypassed latch.
   * - K3
     - The tree is built over ungated flip-flops and clone clock pins together, and an early leaf is
       raised by buffers in front of its driver. In the placement of run E13, 791 of the 1,333
       ungated flip-flops share a 10 um square with 8 or more gated ones, whose clones the plan
       places at their centre. A leaf that drives both kinds can't be raised without delaying its
       clones by the same amount, so the gated flip-flops move with it and the 30 ps spread is
       never reached.
     - Moderate
     - Keep clone clock pins and ungated flip-flops on separate leaf nets when the tree is built,
       or put the raising buffers between the leaf and its ungated flip-flops only. Stop the stage
       when the spread after balancing is over the aim.
     - Fixed: a leaf net that also feeds clones gets its raising buffers between the leaf and its
       own flip-flops only, so the clones behind it keep their arrival. Run E14 at the tree stage:
       register arrivals within 27 ps at SS (Engine clock tree, Run E14). The stage does not stop on
       a spread over the aim, and the spread was not read again on E16, whose tree scripts are those
       of E14.
   * - K4
     - Each SRAM clock pin joins the nearest leaf of the tree. In the placement of run E13 the
       pins of tile-buffer banks 2 and 3 and of the index SRAM have no ungated flip-flop within
       15 um (nearest 19.8, 26.0 and 21.5 um) but 177, 72 and 36 gated ones, so their nearest leaf
       feeds clones. That leaf is never raised and arrives two gate delays (about 137 ps at SS)
       before the registers around it. Banks 0 and 1 have ungated flip-flops within 3.4 um and sit
       on raised leaves, so the four banks of one row are clocked about 137 ps apart, and every
       write into banks 2 and 3 (packer and BIST collar) loses about 110 ps of setup at 1.0 GHz.
     - Moderate
     - Join each SRAM pin to a leaf that is raised to the latest arrival, or give its buffer a
       chain of its own to that arrival, and hold the SRAM pins to the 30 ps spread. Size the
       buffer for the pin. In E13 a ``BUFx4`` into the 25 fF of a row-buffer clock gave 86 ps of
       slew at SS.
     - Fixed: each SRAM clock pin is driven by a ``BUFx4`` of its own beside the pin, joined to the
       nearest leaf of the register tree, and the balancing raises it like a register leaf (Engine
       clock tree, Run E14). The buffer is the same for every SRAM and is not sized for its pin. E16
       passes sign-off's slack and clocks checks in ``make signoff`` at ``739a858``.
   * - K5
     - Each column stage register serves the north and the south engine of its column, so it can
       be balanced to one engine's arrival only. The plan gives a latency aim for the engines but
       no limit on the spread of the eight ``clk`` pins, and a tap beside each pin hangs the north
       pins about 100 um further across the spine. Run T6 reached the engine pins at 522 to 621 ps.
       With the top raised to the latest engine, an early engine's outputs reach its column stage
       up to 99 ps before that register's clock, and the drain and credit paths of that engine
       lose the same hold margin at every corner.
     - Moderate
     - Add an aim of about 15 ps at SS between the eight engine pins, with equal wire from the
       trunk to the north and the south pin of a column, and balance each column stage to the mean
       of its two engines.
     - Partly adopted. The trunk reaches the north and the south pin of a column over equal wire,
       and where the keep-out lies on its line it runs north of the keep-out and drops to the middle
       line at each column. T11 as the flow routed it: the eight pins within 2.4 ps at SS, against
       40.7 ps in T10 (Top clock tree, Trunk north of the keep-out). The 15 ps aim between the
       engine pins was not adopted. The ECO's column step moves each engine's pin to meet its column
       registers instead, so in ``make signoff`` at ``739a858`` the pins read 313.0 to 342.6 ps at
       SS, engines 3 and 7 being latest behind the step's buffers. The hazard itself is bounded by
       the own clock check (column registers within 8 ps of each engine's port registers), which
       passed all 64 readings in that run: +2.0 to +7.1 ps at SS and -2.0 to -6.0 ps at FF (Own
       checks).
   * - K6
     - The top adds the largest ``max_clock_tree_path`` of the engine's slow view, which belongs
       to the engine's latest register or SRAM pin and not to its port registers, at one corner.
       The slow view of run E13 gives 497 to 564 ps. Run T6 balanced to the 541 ps of the E12
       views while the port registers of E13 sit at 573 ps, so the column stages were 85 to 129 ps
       early at SS.
     - Moderate
     - The engine run writes the mean arrival of its port registers at each corner, the top
       balances the column stages to the slow figure and checks the fast one, and a top run uses
       only the views of the engine run that it places.
     - Open. The engine run writes its port registers' mean insertion at SS and FF (``make
       engine-figures``), and a top run restarts its tree and repairs whenever the engine's views
       change (``scripts/stage_inputs.py``). The flow's balancing still adds the latest register of
       the slow view, not the port registers' mean. The views now carry the engine's derates on
       their setup and hold values, and the fast and typical views give each output its earliest
       clock-to-output arrival, the slow view its latest (Flat timing, The boundary miss at FF
       traced to the engine's views). That does not change the insertion that the balancing reads.
       After routing, the ECO's column step balances the column registers to the port registers'
       mean at both corners, which the own clock check confirms (K5).
   * - K7
     - Leaves are balanced at SS only, but gate delay and buffer delay don't scale alike. On the
       kit's Liberty a pair of ``ICGx1`` gates with 24 flip-flops takes 137 ps at SS and about 65 ps
       at FF, while a ``BUFx4`` chain of 137 ps at SS takes about 77 ps at FF. At FF the ungated
       flip-flops therefore arrive 12 to 15 ps after the two-level ones, unseen by the 30 ps aim,
       and every path from a gated to an ungated register (shift steps from ``QN`` to ``SI``
       among them) loses that hold margin.
     - Minor
     - State the spread aim at FF as well and measure it there. Larger clones (K1) halve the
       difference.
     - Fixed: the aim is stated at SS and FF. Run E14 at the tree stage: 27 ps at SS, 19 ps at FF
       (Engine clock tree, Run E14). The balancing itself reads the slow corner only, and the spread
       at FF was not read again on E16. At the top the same difference between wire and cells moves
       the column offsets between corners, which the ECO's column step and the own clock check read
       at both (K5).
   * - K8
     - The plan says that in shift and capture every clone is opened by ``scan_en``. In capture
       ``scan_en`` is 0, and each clone passes the clock only when its functional enable is 1. A
       capture pattern that expects the transform registers to capture while the engine-wide
       enable is low would predict the wrong response.
     - Minor
     - State that ``scan_en`` opens the clones in shift only, and that pattern generation models
       every clone in capture with its functional enable.
     - Fixed in the specification (Floorplan and clocking, Clock distribution) and in the rules for
       pattern generation of the integration notes (Test, Scan): ``scan_en`` opens the clones in
       shift only, and in capture each gate follows its functional enable. No capture pattern was
       simulated.
