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

Leaf balancing, first try
-------------------------

A script that put buffers in front of each early leaf cut the spread of leaf latencies at the slow
corner from 113 ps to 26 ps (2,523 buffers, scratch session on the placed database). The first
version lifted whole branches, since some tree buffers drive registers and lower buffers on one
net, and had to chain those registers separately. Hold at the slow corner improved only from
-128 ps and -59.8 ns of total slack to -80 ps and -44.3 ns: 1,693 scan inputs, 705 data inputs and
313 SRAM pins still failed. The worst paths launch and capture through branches that part at the
clock port, so the 5% early and late derates act on about 550 ps of uncommon path, about 55 ps,
whatever the leaves' spread. Run E10 was therefore routed without it.

Run E10 (routed, first sign-off)
--------------------------------

Sign-off of E10 failed in six checks. The causes, and the fixes that went into E12:

.. list-table::
   :header-rows: 1

   * - Check
     - E10
     - Cause
     - Fix
   * - electrical
     - 2,873 pins over the 320 ps slew limit, worst 11.6 ns
     - The inverted ``scan_mode`` drove 785 loads from an ``INVx1``. The flow's constraints held
       ``scan_mode`` at 0, and repair leaves a constant net alone.
     - The flow leaves ``scan_mode`` free and falsifies only the setup of the scan ports.
   * - slack
     - setup -165 ps (SRAM read into the transform), shift hold -143 ps at ``scan_in``
     - The slow ``scan_mode`` net above, an SRAM clocked from the H-tree's last level (120 fF,
       264 ps of slew), and ``scan_in`` paths that the flow never repaired.
     - As above; SRAM pins join true leaves; hold of the scan ports is repaired.
   * - clocks
     - port registers 118 ps from their mean (limit 50)
     - The gated and free branches differ by about 113 ps.
     - Leaf balancing, adopted.
   * - ir
     - 1.39% (limit 0.6%) in the channel between the row buffers
     - Rails in the 10 um channel reached only one pair of M5 straps.
     - M5 straps at 2.7 um pitch.
   * - structure
     - lockup latches not listed
     - The latches are intended.
     - ``[[allow]]`` entries.

Run E12 and E13
---------------

E12 (all of the above) met setup and hold within 13 ps and passed the clocks check except for
clock-pin slew at typical (80 ps at 16 pins, limit 60), but two SRAMs were clocked from leaves of
the engine's gated clock: the name pattern for the ``clk_regs`` leaves also matched
``gated_clk_regs``. The equivalence check flagged the two clock pins, and the power workload
failed on the final netlist. E13 matches leaf names exactly and drives each SRAM clock pin through
a buffer of its own, whose wire no longer slows the leaf. Sign-off figures of E13 are in
``runs/signoff.rst``.
