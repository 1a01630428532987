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

Open
----

- The latency of about 1.2 ns at the slow corner follows from the engines' own 576 ps plus the
  trunk (10 stages of about 50 ps). A trunk with fewer, stronger stages, or a clock port nearer the
  middle of the columns' line, would shorten it; neither was tried.
- Clock-gate enables at the top lose the depth of the tree below the gate (the gate's clock pin is
  reached a subtree earlier than the registers that launch its enable). The gate in the AXI writer
  misses by about 175 ps. Cloning such gates next to their registers was not tried.
