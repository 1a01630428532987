Scan chains
===========

The chain definitions are written by ``make scan-handoff`` from both levels' ``scan_chains.txt``
and final netlists (engine run E13, top run T6): 36 chains of 1,439 to 1,442 flip-flops (0.21%
apart), each a top segment of 219 or 220 flip-flops, a lockup latch, chain ``i mod 9`` of a north
engine and the same chain of the south engine, 610 or 611 flip-flops each, ending in the engines'
lockup latches. Inside a segment the ``apb_clk`` flip-flops come first, then a lockup latch and the
``clk`` flip-flops.

``make scan-sim`` (Icarus, the kit's cell models, the project's SRAM models) shifted a marked
walking pattern through all 36 chains at once on the final netlists of both levels: 3,204 shift
cycles, simulated in 596 s (627 s with the build). Every chain showed its pattern at ``scan_out``
after exactly its hand-off length, with the polarity the hand-off gives, and no unknown after the
flush (``check_shift: PASSED: all 36 chains shift their length``). Lengths measured:

.. list-table::
   :header-rows: 1

   * - Length (flip-flops)
     - Chains
   * - 1439
     - 4
   * - 1440
     - 12
   * - 1441
     - 10
   * - 1442
     - 10
