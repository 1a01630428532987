Release 1.1
===========

Release 1.1 is the raw wavelet tile encoder at its release commit: eight engine partitions around
the top level in ASAP7 for a 1.0 GHz core clock, with scan, memory BIST and the TAP. Each engine
codes 128 x 32 tiles of 12-bit Bayer data with a three-level reversible 5/3 wavelet and adaptive
Golomb-Rice codes, and the top dispatches the tiles, allocates their offsets, merges the engines'
indexes and writes each frame over a 256-bit AXI4 master. The layouts and every result in these
notes come from one ``make signoff`` of the release commit from an empty build folder, which builds
both levels to GDS, runs their ECO stages and judges the result.

Changes since release 1.0
-------------------------

Floorplan, clock trunk and scan ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The engine outline is 140.076 x 133.11 um, sized for the specification's 53% utilization, and
  the die is 603.936 x 377.46 um with 96 supply bumps.
- The top's clock trunk runs north of the keep-out and drops to the middle line at each column, so
  that no trunk wire is routed round the keep-out and both engines of a column get equal wire.
- The scan ports of each chain lie in the south row's channel beside the column that the chain
  passes.

Top closure by ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of each level is a step of ``make signoff``. It starts from the flow's own routed
layout and parasitics, or from the final layout with the sign-off run that judged it
(``ECO_FROM=final``). It moves far clock sinks to a nearer leaf, balances the port registers, sizes
up drivers that are over the slew limit on routed parasitics and routes only the nets that it
changed. When the router stops with violations, the nets that it names are rerouted, and each
router run is stopped after 24 iterations. The stage repeats on its own extraction while misses
remain. At the top, whose flow repair now keeps a 20% slew margin, the stage also does the
following:

- It moves a far register only where its clock pin is over 60 ps of slew, and balances the port
  registers by delaying whole leaves instead of moving registers between them.
- It balances each engine's column registers to that engine's port registers at SS and FF, with a
  buffer in front of a late engine's clock pin and the tap and trunk buffers above each pin sized
  by trial.
- It repairs the input ports' hold with their minimum input delay 35 ps earlier, since flat
  timing counts their budgets from a register that sits up to 25 ps earlier than the top's own
  reference. It judges its routed and extracted result against the same earlier reference, and a
  miss there starts another pass.
- It times the scan outputs as the shift mode does.
- It also reroutes the nets of every cell within 2 um, then 4 um, of a violation that the router
  leaves.

The sign-off run and flat timing in the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make signoff`` builds both levels from an empty build folder, ECO stages included, and runs
  both sign-offs, the scan hand-off and shift simulation, the BIST simulation, the own target
  checks, flat timing, the IR report and the hand-off views, at pinned thread counts. It fails
  where any step fails, and ``make signoff FROM=step`` resumes it at a step.
- Flow stages, ECO stages and the engine's views rerun when the content of their inputs changes,
  not their dates.
- Flat timing is judged strictly, so negative slack in any of its sessions fails the run, and the
  sign-off figures are compared with ``runs/signoff.csv`` instead of being recorded.
- The own clock check counts each engine's port registers from its ``clk`` pin at the slew that the
  top delivers there, not through the sign-off driving cell.

Engine views with OCV and earliest output arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The engine's views give setup and hold arcs over the slew at each input pin, and the kit's 320 ps
  slew limit on every input.
- Their setup and hold values carry the engine's derates. The fast and typical views give each
  output its earliest clock-to-output arrival, for hold, and the slow view its latest, for setup.
- The top's placement, tree and repairs rerun whenever the views change, and the views are kept
  while the engine's final layout, constraints, parasitics and the scripts that write them are
  unchanged.

ECO routing's pin cuts
~~~~~~~~~~~~~~~~~~~~~~

Before its first routing attempt, the top's ECO takes out the wires of every net that is cut at one
of its own pins or ports, because such a cut on a line of the router's workers stopped rounds 7 and
9 with DRT-1231. A retry that still happens is printed as a failure of the first attempt. The
engine's ECO runs without this step.

IR workloads
~~~~~~~~~~~~

Power and static IR of both levels under both workloads of the specification, full-rate coding of
noise frames and BIST on every SRAM, with the heavier one as each level's sign-off workload and the
drops at 1.25 times that workload added over the levels in the IR report. Noise coding is the
heavier workload at both levels.

Verification assertions
~~~~~~~~~~~~~~~~~~~~~~~

Bench assertions for four of the six surviving mutants, on the SRAM enables at every SRAM's pins,
the status handshake to ``tck`` and the dropped beats after a time-out or abort, with each rule
stated in the specification or the interface description, and the planned cell count restated from
the placed design. Mutants read 29 of 30 and 20 of 20 at both levels.

Records
~~~~~~~

The run records cover the ``make signoff`` runs since release 1.0 with their ECO rounds, own checks
and flat timing, the trace of DRT-1231 to a cut wire on a router worker line, and the trace of the
boundary hold miss at FF to the engine's views. The README and the integration notes were renewed
from the later full runs.

Where the layouts come from
---------------------------

Both layouts come from one ``make signoff`` of commit ``621161a`` in a clean clone, with
``build/`` linked to an empty folder. Its top sign-off step was killed by the kernel's out-of-memory
killer while a second sign-off of the top, with the release bars, ran beside it, so the run was
resumed at that step (``make signoff FROM=signoff-encoder``) in the same folder. Every stage before
it was kept, and every step from it on ran again (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Made by
     - Database (SHA-256)
   * - Engine E16
     - the engine's flow to GDS (E15, ``6_flow.odb`` ``59bf962d...``) and its ECO stage
     - ``6_final.odb`` ``2f7d618e...``, the same as in the runs at ``20a67d4`` and ``739a858``
   * - Top T13 after its ECO round
     - the top's flow to GDS against E16's views (T13, ``6_flow.odb`` ``ebf2cc49...``) and its ECO
       stage in two passes (80 hold buffers in all)
     - ``6_final.odb`` ``fe23072c...``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` at ``621161a`` (resumed once at the top's sign-off)
     - ``signoff.sh: 0 failed``, flat timing in the verdict
   * - ``signoff run`` of the engine
     - ``SIGNOFF PASS engine: 29 passed``
   * - ``signoff run`` of the top
     - ``SIGNOFF PASS encoder: 30 passed``
   * - ``signoff run --release`` of the engine
     - ``SIGNOFF PASS engine: 29 passed``
   * - ``signoff run --release`` of the top
     - not judged: the run did not finish before the machine was replaced
   * - Flat timing (``FLAT_STRICT=1``)
     - every session meets

Open items
----------

Flat timing meets every session, so ``signoff/pending`` lists nothing. These items stay open:

- Balancing still adds the latest register of the engine's slow view, not the mean of the port
  registers (review K6). The ECO's column step corrects the column registers after routing.
- A Liberty view holds one clock-to-output arc a pin, so the slow view gives each output's latest
  arrival and the fast and typical views the earliest. The top therefore reads hold at SS, and
  setup at FF and TT, at the engine's outputs up to 12.2 ps optimistic. Flat timing reads both in
  full and meets them.
- The top's own clock tree is nine to ten levels deep (about 260 ps from its root at SS). A
  shallower tree was not tried.
- The design is larger than the first estimate of 183,000 cells: 270,263 placed before the clock
  tree, which the specification now plans for. Six engines measure 8.64 pixels a cycle in the
  encoder bench (a copy of the bench, ``runs/engine-count.rst``), below the 8.9 required, and seven
  cannot be built without an RTL change, so eight engines stay.
- Two surviving mutants (engine 20, top 11) keep their listed reasons.
- The SRAM models' power is nearly constant and above the specification's figures for the row
  buffers, so the engine's drop barely moves between workloads.
