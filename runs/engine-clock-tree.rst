Engine clock tree
=================

The engine's clock reaches its registers through two levels of clock gating. The engine-wide gate
in the engine controller feeds 29 gates that synthesis inferred and 378 registers, and 1,342
registers and the nine SRAM clock pins hang on the ungated clock. The tree builder treats the
inferred gates as sinks with an insertion delay of their own and balances them against the ungated
registers with chains of delay buffers at the root. Each gated branch and the ungated branch get a
separate chain, so the branches part at the clock port.

Run E8 (clock tree, SRAM pins on a macro tree)
----------------------------------------------

The first tree kept the SRAM clock pins on the builder's macro tree, and the leaf nets that the
post-tree script first looked for were those of the gate tree, 94 um from some SRAM pins. With the
register tree's leaves (``clknet_*_leaf_clk_regs``) the pins joined leaves 4 to 42 um away
(``results/.../macro_clock_pins.txt``). Register latencies at the slow corner ran from 425 to
550 ps, and hold repair at the end of the tree stage stopped at its buffer budget (RSZ-0060) after
6,923 buffers with -53 ps left.

Run E9 (kit hold buffers allowed)
---------------------------------

With the kit's delay cells (``HB*xp67``) freed for the repair after the tree and a buffer budget of
30%, the stage ended at -54 ps of hold with 3,764 endpoints at the start and an area growth of 5%.
The repair during global routing then met both setup (+0.4 ps) and hold (+15.0 ps, the margin)
with global-route parasitics. This is the tree that the routed engine carries.

Leaf balancing, tried and not adopted
-------------------------------------

A script that put buffers in front of each early leaf cut the spread of leaf latencies at the slow
corner from 113 ps to 26 ps (2,523 buffers, scratch session on the placed database). The first
version lifted whole branches, since some tree buffers drive registers and lower buffers on one
net, and had to chain those registers separately. Hold at the slow corner improved only from
-128 ps and -59.8 ns of total slack to -80 ps and -44.3 ns: 1,693 scan inputs, 705 data inputs and
313 SRAM pins still failed. The worst paths launch and capture through branches that part at the
clock port, so the 5% early and late derates act on about 550 ps of uncommon path, about 55 ps,
whatever the leaves' spread. The script was not adopted. A tree whose gated and free branches share
their delay (one chain at the root) would remove that cost, and is open.
