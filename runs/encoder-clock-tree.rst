Top clock tree
==============

The top has three clocks. ``clk`` drives about 7,900 registers of the top (most of them behind
clock gates) and the eight engines, whose views put 575.7 ps (slow corner, run E12's predecessor
E10) between their clock pin and their registers. ``apb_clk`` and ``tck`` are small and are left to
the tree builder.

Run T5 (tree builder only)
--------------------------

The tree builder reached the engines' clock pins at about 730 ps at the slow corner, as if they were
registers, and the leaf balancing then raised every top register to the engines' registers at
1,305 ps with 2,323 buffers. Hold repair after the tree needed 8,535 buffers, and a clock-gate enable
in the AXI writer missed setup by 177 ps.

Run T6 (trunk along the spine)
------------------------------

The engines' clock pins leave the tree before it is built (``cts_pre.tcl``) and get a trunk of
their own (``clock_trunk.tcl``). It climbs from the clock port in the centre channel of the south
row to a line 8 um above the south engines' pins, runs to the middle of the four columns, and splits
there into a binary tree with a repeater every 100 um, so that each column sees the same length of
trunk. A buffer beside each engine pin ends it. The tree builder's own tree then hangs on the trunk's
centre, so that the top's registers share the climb with the engines. In a scratch session the
engine pins were reached at 522 to 621 ps, and the top's registers at 1,000 to 1,100 ps before
balancing. In the flow the balancing brought the latest leaf to 1,196.9 ps with 3,470 buffers,
and hold repair then needed 6,202 buffers (7,556 endpoints at the start). The clock-gate enable of
the AXI writer's skid buffer still missed setup by 175 ps after the tree stage.

Run T7 (trunk from the centre channel, gates cloned)
----------------------------------------------------

T7 placed the top against the E14 engine's placed views (its LEF is the same as the routed one's)
and built the tree with the final E14 views. The ``clk`` pin lay at x = 287 um, in the centre
channel (286.98 to 296.97 um), and the 503 clones of the top's 82 gates joined one tree. The
engines' pins were reached within 5 ps of each other (509.6 to 514.9 ps at SS, after balancing)
with the trunk along the middle of the spine. The top's own registers, however, arrived at 773 to
802 ps at SS, and every engine pin was raised to them.

A path to a register of the input stage shows why:

.. code-block:: text

   28.1   36.1 ^ clktrunk_0/Y (BUFx16f_ASAP7_75t_L)
   ...
   38.4  177.3 ^ clktrunk_3/Y (BUFx16f_ASAP7_75t_L)
  103.6  280.9 ^ wire4064/Y (BUFx5_ASAP7_75t_SL)
   45.4  326.3 ^ wire4063/Y (BUFx6f_ASAP7_75t_SL)
   59.0  385.2 ^ clkbuf_0_clk/Y (BUFx8_ASAP7_75t_L)
   ...   (eight more levels of the builder's tree)
   32.2  792.8 ^ clkbuf_leaf_53_clk/Y (BUFx8_ASAP7_75t_L)

The builder had rooted the top's tree at the clock port and buffered the long wire from the port to
its root (``wire4064``, ``wire4063``). The trunk was built after the tree, so moving that root to the
trunk's centre left the two wire buffers and about 210 ps between the trunk and the tree. The run was
stopped at the tree stage. The fix builds the trunk before the tree and hangs the top's sinks on the
trunk's centre (net ``clk_spine``), which the builder takes as the root of the top's ``clk`` tree.

Run T8 (trunk built before the tree)
------------------------------------

T8 built the trunk before the tree and hung the top's sinks on the trunk's centre, the net that the
tree builder took as the top's root. The branches to the engines hung on that same net, so the
builder counted them as sinks: the engines were reached through ten levels of the top's tree
(``clktap_0`` at 696.5 ps), the latest leaf came to 985.5 ps, and balancing put 8,859 buffers before
848 leaves in its first pass. The run was stopped at the tree stage.

Run T9 (the top's tree on a buffer of its own)
----------------------------------------------

A buffer at the trunk's centre now drives the top's sinks (net ``clk_spine``, the root that the
builder is given), and the branches to the engines leave the centre on the trunk's own net. At the
tree stage, after balancing:

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T9
   * - Engine ``clk`` pins, SS
     - 522 to 621 ps
     - 368.9 to 370.4 ps
   * - Engine registers (pin plus the view's insertion), SS
     - up to the latest leaf (E12 view: 541 ps)
     - about 645 ps (E14 view: 275.0 ps)
   * - Top registers, SS (5th percentile to latest)
     - 1,000 to 1,100 ps before balancing, up to 1,196.9 after
     - 625.2 to 654.2 ps
   * - Top registers, FF
     - not read
     - 387.8 to 412.8 ps
   * - Latest leaf after balancing
     - 1,196.9 ps
     - 650.1 ps
   * - Balancing buffers
     - 3,470
     - 1,294
   * - Hold buffers after the tree
     - 6,202
     - 3,223

The top's own tree is still nine to ten levels deep (about 260 ps from ``clk_spine`` to its
leaves), which sets the latency: the engines' pins were raised by balancing to meet it.

Trunk north of the keep-out (T11)
---------------------------------

In T10 the trunk's line ran along the middle of the spine, which is where the keep-out lies. The
branch from the trunk's centre to columns 2 and 3 crossed the keep-out, and the branch back west to
column 2 crossed it again, so the router took both round it. Column 2's engines were reached about
36 ps after columns 0 and 1, and column 3's about 20 ps after.

The trunk script now looks for a placement blockage on the trunk's line within the columns' span
and, if it finds one, runs the line 4 um north of it (y = 212.73 um in place of 188.73 um). Each
column's branch then drops to the middle line through one more repeater, so that the north and
the south engine of a column are still reached over equal wire (48.9 um each way from the drop).
Every column sees 252 um of trunk. The north side was taken because the south half of the spine
carries the congested band of the drain buses (T10's congestion map).

A trial in T9 had moved the line 5 um south of the keep-out, and the router still took the east
branches round it. T11 is the first run with the line north of it. The engine pins, read in an
OpenSTA session on each sign-off run's layout and SS parasitics with an ideal clock at ``clk`` and
no derates:

.. list-table:: Engine ``clk`` pins at SS (ps)
   :header-rows: 1

   * - Engine
     - T10
     - T11 (as routed by the flow)
   * - 0 and 4 (column 0)
     - 286.8, 287.2
     - 319.9, 320.2
   * - 1 and 5 (column 1)
     - 291.3, 291.5
     - 320.8, 321.3
   * - 2 and 6 (column 2)
     - 327.2, 327.5
     - 321.3, 322.3
   * - 3 and 7 (column 3)
     - 307.5, 309.2
     - 320.6, 321.4

The spread fell from 40.7 to 2.4 ps. The price is about 33 ps more latency at columns 0 and 1 (the
repeater of the drop and the 24 um longer climb), which the leaf balancing passes on to the top's
registers: the latest leaf rose from 665.2 to 700.9 ps and the balancing buffers from 1,737 to
2,543. Dropping through the column's last trunk buffer, without a repeater of its own, would save
most of that; it was not tried.
