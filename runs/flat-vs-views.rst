Flat timing against the top's views
===================================

The top's sign-off times each engine by its Liberty view, and flat timing links the final netlists
of both levels (see the Flat timing record). On the final layouts of engine E14 and top T9, both
after their ECOs, flat timing finds six setup misses at SS in func, worst -50.0 ps, from the top
into column 0's engines, while the top's own run reads every path into an engine as met. This
record puts the worst paths side by side, names the terms that differ, and gives the fix in the
engine's view generation and what the top reads with it. The second part explains the offset of
the column registers that the clock check reports.

All sessions below read the sign-off netlists, SPEF and views of E14 and T9 (copied from the
sign-off folders), the func constraints and the SS corner unless a figure says FF. The scratch
scripts that made them are not part of the repository.

The two readings of one path
----------------------------

Both sessions agree on every term outside the engine. The launch from
``u_axi_writer.m_axi_bready`` reaches ``g_engine[0].u_engine/rst_n`` at 1,209.6 ps with a slew of
336.5 ps, the capture clock reaches the engine's ``clk`` pin at 1,257.7 ps, and both take 30.0 ps of
uncertainty and credit 19.3 ps of clock reconvergence pessimism. The slack is therefore 37.4 ps
less the setup requirement at the pin, which is the engine's data delay from the pin to its
register, plus the register's setup time, less the engine's clock delay from its pin to that
register. The view gives that requirement as one number. Flat timing builds it from the engine's
cells.

The terms were split with sessions on the engine alone (its final database, SPEF and the
constraints that its views are written from), with and without derates and with the pin's slew
set to what the top delivers.

.. list-table:: Setup requirement at the engine pin, func, SS (ps)
   :header-rows: 1

   * - Term
     - ``rst_n`` into ``rst_q_n``, engine 0
     - ``ctl_frame_num[6]`` into ``frame_num_q[6]``, engine 0
   * - View (E14 ``engine_slow.lib``)
     - -42.8
     - -86.6
   * - Slew at the pin: 336.5 and 849.3 ps in the top, 0 in the view
     - +112.4
     - +270.8
   * - Late derate on the engine's data path
     - +8.9
     - +7.3
   * - Early derate on the engine's clock path
     - +12.4
     - +12.8
   * - The top's tap drives the engine's ``clk`` pin, the view assumes an ideal edge
     - -3.5
     - -3.6
   * - Flat timing
     - 87.4
     - 200.7
   * - Slack, view and flat
     - +80.1 and -50.0
     - +257.2 and -29.8

Almost all of the difference is the slew at the pin. The first cell behind ``rst_n`` is a hold
buffer (``hold5431``, ``HB4xp67_ASAP7_75t_R``), which takes 111.1 ps with a sharp input and
221.3 ps with the 336 ps that the top's long net delivers. Behind ``ctl_frame_num[6]`` the same kind
of buffer takes 371.2 ps. Launch and capture latency at the top, the top's parasitics up to the
pin, clock reconvergence pessimism removal and the register's own setup time are equal in both
readings. The view's clock insertion is also the routed engine's: views written again from E14's
database gave the same setup and hold values to the last digit.

Cause
-----

Three properties of the views make the top's reading wrong.

- Every setup and hold arc is one value taken at the slew that the constraints give the input.
  The views are written from the engine's flow constraints, which leave out the driving cell, so
  that slew is zero.
- The views carry no slew limit on their pins, so neither the top's repair nor its sign-off ever
  limited the slew into an engine. A library default alone is not enough: with only
  ``default_max_transition`` in the view, the timer still checked none of the engine's inputs. Read with a limit of 320 ps (the kit's), T9 has 519 engine pins over it: 341 bits of
  ``st_data``, 62 of ``ctl_frame_num``, and ``scan_mode`` at up to 2,216 ps.
- ``write_timing_model`` sets the constraints' derates aside while it writes a view, so the
  engine's share of a boundary path carries no OCV. That is about 5% of the engine's data and
  clock delays, 21 ps on ``rst_n``.

The ideal clock edge at the view's ``clk`` pin costs 3.5 ps the other way: it makes the views
pessimistic for setup and optimistic for hold by that much.

Fix in the view generation
--------------------------

``make engine-views`` (and ``engine-views-placed``) now rewrite each corner's Liberty after the
flow's abstract step. ``flow/common/views.tcl`` loads the same database, SPEF and constraints,
writes a view with the data inputs at each of 5, 10, 20, 40, 80, 160, 320 and 640 ps, and
``scripts/view_slews.py`` merges them into one view in which every setup and hold arc is a table
over the slew at its pin, and every input carries the kit's 320 ps limit. The merge fails when the
views differ anywhere but in their check values (tried with a slow and a fast view) or when no
kit library gives the limit. Clock-to-output arcs and the clock-tree arcs are those of the flow's
own view.

The top was then read again with the new views, on T9's final layout and SPEF, without a rebuild.

.. list-table:: Top T9 with the engine views, func (ps)
   :header-rows: 1

   * - Figure
     - E14 views as signed off
     - Views by slew
     - Flat timing
   * - ``rst_n`` into engine 0
     - +80.1
     - -27.0
     - -50.0
   * - ``rst_n`` into engine 4
     - +89.9
     - -9.1
     - -31.7
   * - ``ctl_frame_num[6]`` into engine 0
     - +257.2
     - -0.6
     - -29.8
   * - ``st_head_tag[2]`` into engine 0
     - +264.9
     - +8.3
     - -20.4
   * - Setup WNS and violating endpoints, SS
     - -5.0, 1
     - -27.0, 4
     - -50.0, 6
   * - Slew violations, SS
     - 11
     - 530 (519 at engine pins)
     - not checked
   * - Worst hold across the boundary, FF
     - +12.2 (column 2 into engine 2)
     - +26.1 (engine 3 into column 3)
     - no boundary path among the 1,000 worst
   * - Top's hold WNS, FF
     - -10.7
     - -10.7
     - -14.7

The top now sees the misses at the same pins as flat timing, and its slew check flags the nets
that cause them. What is left is 22.6 to 29.2 ps on each path. On the two paths split above, the
missing OCV inside the engine less the 3.5 ps of the ideal clock pin predicts it to within 0.5 ps.

These points are open:

- The top has not been rebuilt or repaired with the new views. Its placement repair and ECO will
  now see the 320 ps limit at the engine pins, which is the repair that the misses need.
- The derates are still missing from the views. A view writer that keeps them, or a correction per
  pin from the derated and underated margins of the same session, would close the last 20 to 30
  ps. Until then flat timing stays the check of the boundary.
- Only func at SS and FF and shift at SS were read with the new views. The placed views
  (``engine-views-placed``) were not regenerated.
- In shift at SS, ``scan_out[3]`` from engine 4's lockup latch reads -16.3 ps with either view and
  -40.5 ps flat. That path leaves the engine through a clock-to-output arc, which the new views
  keep as it was, and ends at a port whose budget flat timing counts from a different mean clock
  arrival (see the Flat timing record, Notes on the setup). It was not split.

Column registers against the engines
------------------------------------

The clock check reports each engine's column registers 31 to 59 ps (SS) before the engine's port
registers. The same comparison made inside the flat design (derates removed, insertion midway
between early and late, as the check does) gives a different picture.

.. list-table:: Column registers against the engine's port registers, routed T9, SS (ps)
   :header-rows: 1

   * - Engine
     - Column registers, mean
     - Engine port registers, flat
     - Offset, flat
     - Offset, clock check
   * - 0 and 4
     - 530.8, 531.0
     - 530.1, 530.5
     - +0.6, +0.5
     - -33.6, -33.7
   * - 1 and 5
     - 533.8, 534.5
     - 532.2, 532.2
     - +1.6, +2.3
     - -32.6, -31.9
   * - 2 and 6
     - 556.2, 555.5
     - 580.2, 580.5
     - -24.0, -25.0
     - -58.1, -58.9
   * - 3 and 7
     - 563.9, 564.9
     - 561.1, 562.0
     - +2.7, +2.9
     - -31.6, -31.3

Two causes stand behind the check's figures.

The check's reference is 34 ps late. It adds to each engine's ``clk`` pin arrival the mean insertion
of the engine's port registers from the engine's own run of the check, 287.6 ps. That run reads
the engine's sign-off constraints, which put a ``BUFx2_ASAP7_75t_L`` driving cell on every input,
``clk`` included. In the flat design the port registers sit 253.3 ps behind the pin. An engine
session gave 249.8 ps with an ideal edge at ``clk``, 256.6 ps with the tap's 25.8 ps slew, and
287.6 ps with the driving cell.

Column 2's engines are reached 50 ps late. The trunk's line runs along the middle of the spine
(y = 182.5 um), through the thermal keep-out (x = 369.4 to 409.4 um, y = 162.5 to 202.5 um). The
branch from the centre to the east half (``clktrunk_3`` to ``clktrunk_9``) crosses it on the way to
columns 2 and 3, and the branch from ``clktrunk_9`` to column 2 (``clktrunk_10``) crosses it again.
The router takes both around the keep-out, and the routed ``clktrunk_9_net`` holds 21.6 fF against
12.9 fF for its western twin ``clktrunk_4_net``. The leaves were balanced with placement parasitics,
in which these wires run straight through, so the detour was not known then. The tree stage was
rebuilt from T9's ``3_place.odb`` with the flow's ``cts`` step to show this:

.. list-table:: Engine ``clk`` pins of T9's tree, SS, derates removed (ps)
   :header-rows: 1

   * - Parasitics
     - Columns 0 and 1
     - Column 2
     - Column 3
   * - Placement, as the balancing saw them
     - 346.9 to 347.4
     - 346.6
     - 346.0 to 346.2
   * - Global routing of the same tree
     - 362.6 to 363.0
     - 409.7 to 409.9
     - 392.6
   * - Detailed routing and extraction, T9 final
     - 276.8 to 278.8
     - 326.7
     - 307.8 to 308.6

At column 3 the top's own leaves moved with the engines, so only column 2 is left off by about
25 ps.

The balancing's own count of the engine is not consistent either, although its terms nearly cancel
on T9. It takes the largest ``max_clock_tree_path`` of the slow view (275.1 ps, the engine's latest
register, ideal clock, no derates) where the port registers sit about 253 ps behind the pin, adds it
to the pin's late-derated arrival, leaves every leaf up to 10 ps short of the target and balances the
latest register of each leaf. At the tree stage the column registers averaged 599.1 ps against
347.4 + 253.3 = 600.7 ps for engine 0.

Trial: the trunk beside the keep-out
------------------------------------

A trial moved the trunk's line beside the keep-out (5 um below it, at y = 157.5 um) and dropped
each column to the middle of the spine through a buffer of its own, so that every column kept the
same path. At the tree stage the engine pins stayed within 1.1 ps of each other (347.8 to
348.9 ps), but global routing of that tree put column 2 at 452.5 to 452.7 ps and column 3 at 436.6
to 436.7 ps against 356.1 to 362.5 ps for columns 0 and 1, worse than before. The route guides show why: the router still took the east
branches around the keep-out, over its north edge and under it along the south engines. The trial
was dropped, and the trunk is unchanged.

Proposed fix
------------

- Measure the engine's port registers in the clock check from a clock pin driven like the top's
  tap, rather than through the sign-off driving cell, or take the offset from flat timing. With
  the in-situ reference, columns 0, 1 and 3 are within 3 ps and only column 2 fails.
- Route the trunk before the signal nets, on a reserved track beside the keep-out, so that its
  length is the one that the balancing assumes. Otherwise balance the engine taps and the column
  leaves again after global routing, with parasitics from the global route.
- Count each engine at its port registers, written beside its views, without derates on either side
  and without a one-sided tolerance.

None of these was tried beyond the trial above.

The clock check's reference
---------------------------

``scripts/check_clocks.tcl`` now holds back the constraints' driving cell on the engine's clock
port and writes the port registers' mean insertion from the pin at clock-pin slews of 0, 25, 50 and
100 ps. The top's session interpolates that table at the slew it reads at each engine's ``clk``
pin. Run again on E14 and T9 (func, SS), the engine's table gives 249.8, 256.5, 262.0 and 269.6 ps,
and the top reads:

.. list-table:: Clock check on T9, func, SS (ps)
   :header-rows: 1

   * - Engines
     - Offset before
     - Offset after
   * - 0 and 4
     - -33.6, -33.7
     - -2.6, -2.7
   * - 1 and 5
     - -32.6, -31.9
     - -1.6, -0.9
   * - 2 and 6
     - -58.1, -58.9
     - -27.2, -28.1
   * - 3 and 7
     - -31.6, -31.3
     - -0.5, -0.3

Column 2 still fails, for the trunk's detour described above. Given the old engine figures (one
line a clock, without the slew column), the top's session fails with "unreadable line" and "fewer
than two clk figures".
