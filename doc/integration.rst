Integration notes
=================

The raw wavelet tile encoder compresses 4K raw Bayer video at 1,000 frames a second inside the
recorder SoC. You receive it as one hard block (module ``encoder``) in ASAP7 for a 1.0 GHz core
clock. Eight engine partitions (module ``engine``, seven SRAMs each) stand in two rows around a
spine of top-level logic, which dispatches tiles, allocates offsets, merges the engines' indexes and
holds the AXI4 writer, the APB registers, the memory BIST control and a TAP with the IEEE 1149.1
protocol but no boundary scan. The frame
reader feeds the block from the west, coded frames leave through the east edge, and control, test
and the core clock enter from the south. The function of every port and register is given in the
interface description, and the formats and rules in the specification. Figures that depend on a
layout stand in tables whose caption names the run that made them. They give engine run E16 (E15
after its ECO) and top run T15 after its ECO stage, from ``make signoff`` at commit ``7080e04``,
in which both levels are signed off: the floorplan, pins and power grid as read from
those final layouts, and the clock, scan, BIST, power and IR figures from the reports of that run.
The few figures that the run did not make (the RTL runs of the BIST sequence and the comparison of
the engine's views with flat timing) name their own run.

``make handoff`` collects the views of both levels under ``build/handoff/``: GDS (the engines'
layout is merged into the top's), abstract LEF, Liberty at the slow, typical and fast corners, the
netlist, SPEF and the constraints of each mode as sign-off read them. The chain definitions for
pattern generation are written by ``make scan-handoff`` (see Test).

In the engine's Liberty every setup and hold arc is a table over the slew at its pin (5 to 640 ps),
and every input carries the kit's 320 ps slew limit, so your repair must keep the nets into an
engine within it. The setup and hold values carry the engine's own derates (5%, and 10% on the
SRAMs), with an ideal clock edge at ``clk``. Each output has one clock-to-output arc, the latest
arrival in the slow view and the earliest in the typical and fast views. On the two boundary paths
that missed hold at FF in flat timing of top run T12 after its ninth ECO round, the fast view read
within 1 ps of flat timing, on the safe side (the Flat timing record, section The boundary miss at
FF traced to the engine's views). Flat timing remains the check of those paths.

Ports and timing budgets
------------------------

Every port is timed against a budget of the specification. The budget is the delay that the SoC uses
outside the block, from the launching clock edge to an input port, or from an output port to the
capturing edge. The minimum external delay is 0 on every port, so hold is checked against an
external path of zero length. The constraints refer each budget to the mean clock arrival at the
block's own registers, not to the clock port. Your clock at the registers that talk to the block
must therefore be balanced against the block's insertion delay, which the clock table below gives.
Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF.

.. list-table:: Encoder ports and their budgets
   :header-rows: 1
   :widths: 12 7 8 45 14 14

   * - Interface
     - Edge
     - Clock
     - Ports
     - Budget in func and bist
     - Budget in shift and capture
   * - Tile commands
     - west
     - ``clk``
     - In ``cmd_valid``, ``cmd_tile[11:0]``, ``cmd_first``, ``cmd_last``. Out ``cmd_ready``,
       ``cmd_engine[2:0]``
     - 400 ps
     - 4 ns
   * - Pixels
     - west
     - ``clk``
     - In ``pix_valid``, ``pix_tag[2:0]``, ``pix_data[191:0]``. Out ``pix_credit[7:0]``
     - 400 ps
     - 4 ns
   * - AXI4 write master
     - east
     - ``clk``
     - Out ``m_axi_awvalid``, ``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``, ``m_axi_wvalid``,
       ``m_axi_wdata[255:0]``, ``m_axi_wlast``, ``m_axi_bready``. In ``m_axi_awready``,
       ``m_axi_wready``, ``m_axi_bvalid``, ``m_axi_bresp[1:0]``
     - 500 ps
     - 4 ns
   * - APB
     - south
     - ``apb_clk``
     - In ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``.
       Out ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - 2.0 ns
     - 4 ns
   * - TAP
     - south
     - ``tck``
     - In ``tms``, ``tdi``. Out ``tdo``
     - 9 ns
     - 9 ns
   * - Test
     - south
     - ``clk``
     - In ``scan_mode``, ``scan_en``, ``scan_in[35:0]``. Out ``scan_out[35:0]``
     - 4 ns
     - 4 ns
   * - Clocks and resets
     - south
     - own
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, ``tck``, ``trst_n``
     - see Clocks and resets
     -

The outputs ``m_axi_awaddr[4:0]`` and ``m_axi_awlen[7:4]`` are always 0, because every burst is
32-byte aligned and at most 16 beats long. ``tdo`` changes on the falling edge of ``tck``. The reset
ports are timed only from the port to their synchronisers (1 ns, without a hold check), since each
reset is asserted asynchronously and released through a synchroniser.

Clocks and resets
-----------------

The three clocks are asynchronous to one another. The block has no clock mux and no divided clock.
Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The core clock reaches the
engines' registers through a trunk in the top and then each engine's own tree. The top's column
registers, which launch into the engines and capture from them, are balanced to the engines' port
registers (within 8 ps in every mode at SS and FF, the project's own clock check). The top's other
registers stand later than the engines' registers: at SS the top's registers on ``clk`` have a mean
insertion of 0.608 ns, the engines' registers about 0.562 to 0.594 ns (clock pin at 0.320 to 0.352
ns plus the engine's own mean of 0.242 ns).

.. list-table:: Clocks and mean insertion delays, engine run E16 and top run T15 after its ECO
   stage (``make signoff`` at ``7080e04``): the mean over the registers (own clock check, SS and
   FF) and over the port registers (sign-off's port-skew check, SS, TT and FF), in func
   :header-rows: 1

   * - Clock
     - Period in func and bist
     - Period in shift and capture
     - Domain
     - Registers at SS, FF
     - Port registers at SS, TT, FF
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - engines, stream, allocator, merge, AXI writer, BIST
     - 0.608, 0.381 ns (7,725 registers of the top)
     - 0.609, 0.464, 0.381 ns (564 registers)
   * - ``clk`` inside an engine, from its pin
     -
     -
     -
     - 0.242, 0.147 ns (5,504 registers)
     - 0.286, 0.167 ns at SS and FF (690 registers, own clock check)
   * - ``apb_clk``
     - 5.0 ns
     - 10 ns
     - APB registers
     - 0.175, 0.102 ns (327 registers)
     - 0.175, 0.128, 0.102 ns (119 registers)
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP
     - 0.233, 0.151 ns (155 registers)
     - 0.233, 0.180, 0.152 ns (10 registers)

Each reset is asserted asynchronously and released through a two-stage synchroniser of its own
clock. Apart from the TAP and the synchronisers themselves, the flip-flops are reset synchronously,
so the clock of ``rst_n`` and of ``apb_rst_n`` must run while the reset is held. What each reset
clears on its own is given in the specification (Clocks, resets and modes).

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clock while asserted
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles
     - must run
   * - ``apb_rst_n``
     - ``apb_clk``
     - 8 ``apb_clk`` cycles
     - must run
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` cycle, or 20 ns with ``tck`` stopped
     - may be stopped

Assert ``trst_n`` once after power-up. A TMS reset puts the controller in Test-Logic-Reset and the
instruction register at IDCODE, but the MBIST_CTRL update stage is reset only by ``trst_n``.

The block has four modes. ``scan_mode`` and ``scan_en`` are held constant within a mode, and the
constraints of each mode hold them by case analysis.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Also held
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``apb_clk`` 5 ns, ``tck`` 20 ns
     - nothing
   * - ``bist``
     - 0
     - 0
     - as ``func``
     - BIST started through the TAP while the encoder is idle. ``cmd_ready`` is low and no pixel
       credit is returned until BIST ends
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``apb_clk`` 10 ns from one tester source, both pulsed in every cycle
     - ``trst_n`` low, ``rst_n`` and ``apb_rst_n`` high
   * - ``capture``
     - 1
     - 0
     - ``clk`` and ``apb_clk`` 10 ns, only one of the two pulsed in each capture cycle
     - as ``shift``

Floorplan
---------

The die is 603.936 x 377.46 um (1.6:1). The engines, 140.076 x 133.11 um each, stand in two rows
of four with channels of 11.988 um. The north row is placed as drawn (R0) and the south row is
mirrored about the x axis (MX), so that every engine's signal and clock pins lie on its spine-facing
edge.
Engine ``e`` sits in column ``e mod 4`` counted from the west, in the north row for ``e`` below 4
and in the south row otherwise, so column ``c`` holds engines ``c`` and ``c + 4``. The spine between
the rows is 103.68 um high and holds the top's own cells, which are placed by wire length. The AXI
writer takes the east end of the spine, next to the AXI pins.

.. list-table:: Engine placement and clock pins, top run T15 after its ECO stage
   (``make signoff`` at ``7080e04``, read from its final layout; um, die origin at the south-west
   corner)
   :header-rows: 1

   * - Engines
     - Row, orientation
     - y
     - x of the four columns
     - ``clk`` pin
   * - 0 to 3
     - north, R0
     - 240.570 to 373.680
     - 3.888, 155.952, 308.016, 460.080 (each 140.076 wide)
     - x + 68.640, y 240.570
   * - 4 to 7
     - south, MX
     - 3.780 to 136.890
     - as the north row
     - x + 68.640, y 136.806
   * - spine
     -
     - 136.890 to 240.570
     - whole width
     -
   * - keep-out
     -
     - 168.730 to 208.730
     - 382.624 to 422.624
     -

The keep-out is left for the die's thermal monitor, 40 x 40 um on the spine at two thirds of the die
width from the west edge. The block puts no cells, rows or M1 to M7 wires in it. Note that the
block's M8 and M9 supply straps cross it.

The pins stand on the die edge, on M4 at the west and east edges and on M5 at the south edge. The
pin constraints place the clock and the TAP in the centre channel of the south row, between engines
5 and 6. Each chain's ``scan_in`` and ``scan_out`` stand in the channel beside the column that the
chain passes: chains 0 to 17 (columns 0 and 1) between engines 4 and 5, chains 18 to 35 (columns 2
and 3) in the east channel, between engines 6 and 7, with ``scan_en`` and ``scan_mode``. The APB pins
and ``rst_n`` may go anywhere on the south edge.

.. list-table:: Pin positions, top run T15 after its ECO stage (``make signoff`` at
   ``7080e04``, read from its final layout; um)
   :header-rows: 1

   * - Ports
     - Edge
     - Position in T15
     - Place set by the pin constraints
   * - ``cmd_*``, ``pix_*``
     - west
     - y 143.8 to 233.7
     - on the spine, y 143.7 to 233.7
   * - ``m_axi_*``
     - east
     - y 143.8 to 223.3
     - on the spine, y 143.7 to 233.7
   * - ``apb_*``, ``rst_n``
     - south
     - x 423.2 to 469.5, ``rst_n`` at 364.6
     - anywhere on the south edge
   * - ``clk``
     - south
     - x 297.0
     - centre channel, x 297.0 to 307.0
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - south
     - x 306.5 to 306.9
     - centre channel, x 297.0 to 307.0
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - south
     - x 145.0 to 154.9
     - channel between engines 4 and 5, x 144.9 to 154.9
   * - ``scan_in[35:18]``, ``scan_out[35:18]``
     - south
     - x 449.1 to 458.9
     - east channel, x 449.0 to 459.0
   * - ``scan_en``, ``scan_mode``
     - south
     - x 450.3 to 450.5
     - east channel, x 449.0 to 459.0

From the clock port the top's clock trunk climbs through the centre channel to the middle of the
spine, runs along it to the middle of the columns and splits into a balanced tree with a buffer
beside each engine's ``clk`` pin, so the north and the south engine of a column are reached over
equal wire. The top's own registers hang on a tree from a buffer at the trunk's centre and are
balanced to the engines' registers. The APB pins and ``rst_n`` are placed by the pin placer, so a
later top run can move them along the south edge. In T15 the APB pins stand under engines 6 and 7
and the channel between them, and ``rst_n`` under engine 6.

Power grid
~~~~~~~~~~

Each engine's grid ends in M6 straps, which are its supply pins. The top adds its own rails and M5
and M6 straps outside the engines, and M7, M8 and M9 straps over the whole die. The M7 straps join
the engines' M6 pins where they cross them. Every strap below is a VDD and VSS pair at the spacing
given, and the pitch is the repeat of one net's strap.

.. list-table:: Power grid, engine run E16 and top run T15 after its ECO stage (``make signoff``
   at ``7080e04``, read from their final layouts; um)
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
     - Where
   * - engine
     - M1, M2
     - 0.018
     -
     - 0.54
     -
     - rails along the rows
   * - engine
     - M5
     - 0.12
     - 0.072
     - 2.7
     - 0.3
     - over the engine, joined to the SRAMs' M4 rails
   * - engine
     - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - over the engine, supply pins
   * - top
     - M1, M2
     - 0.018
     -
     - 0.54
     -
     - rails outside the engines
   * - top
     - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - outside the engines
   * - top
     - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - outside the engines
   * - top
     - M7
     - 0.544
     - 0.096
     - 10.861
     - 7.423
     - whole die except the keep-out, a VDD and a VSS strap straddling the centre of each engine's
       M6 pins, via to those pins
   * - top
     - M8
     - 2.0
     - 1.125
     - 6.25
     - 2.0
     - whole die
   * - top
     - M9
     - 2.0
     - 1.125
     - 6.25
     - 2.0
     - whole die, under the bumps

The offset runs from the core's edge (x 1.026 for the vertical M5, M7 and M9 straps, y 1.080 for
the horizontal M6 and M8 straps) to the centre of the first strap. The M7 pitch is the spacing of
the engine columns (152.064 um) divided by 14, the whole number that brings it nearest to 10.8 um,
and cut to the 1 nm grid. The M7 offset puts the first pair over the pins of the west column, so
the pair over the east column sits 30 nm west of its pins' centre line.

The block is fed by bumps at 50 um pitch on the M9 straps, 96 in all. Bump ``(i, j)`` stands at
x = 4.589 + 50 i and y = 13.73 + 50 j (i from 0 to 11, j from 0 to 7), and carries VDD where
``i + j`` is even and VSS otherwise, 48 of each. Each bump column is centred between a VDD and
a VSS M9 strap, and each 16 um pad connects to the two or three straps of its own net that lie under
it. ``make bumps`` derives these positions from the top's floorplan with
``scripts/bump_sources.tcl`` and writes them, as source points for the IR analysis, into
``signoff/encoder.bumps.toml`` (generated, committed), 700 points on each net. The top's IR
results below come from these bumps, as sign-off's IR check of T15 after its ECO stage read them. A different bump map needs a new IR run.

Test
----

Scan
~~~~

The block has 36 scan chains. Chain ``i`` runs from ``scan_in[i]`` through a segment of the top's
flip-flops (the ``apb_clk`` ones first, then a lockup latch and the ``clk`` ones), a lockup latch,
chain ``i mod 9`` of engine ``i / 9`` in the north row and the same chain of engine ``i / 9 + 4`` in
the south row, each engine chain ending in a lockup latch, to ``scan_out[i]``. In the layout
``scan_in[i]`` is gated by ``scan_en`` before the first flip-flop, the run from each top segment
to its north engine's ``scan_in`` pin by another such gate, and ``scan_out[i]`` is held low whenever
``scan_en`` is low. Compare ``scan_out`` only in shift cycles.

Pattern generation must respect these rules:

- ``scan_mode`` and ``scan_en`` are static in each mode (1 and 1 in shift, 1 and 0 in capture).
  ``scan_en`` changes only between shift and capture, within the 4 ns scan budget.
- Shift and capture both run at 10 ns (100 MHz). In shift, ``clk`` and ``apb_clk`` come from one
  tester source and are both pulsed in every cycle, because the chains pass from ``apb_clk`` to
  ``clk`` flip-flops through lockup latches. The lockup latches are transparent while their clock is
  low and add no shift cycle.
- In a capture cycle only one of ``clk`` and ``apb_clk`` is pulsed, so no path between the two
  domains captures on a skewed pair of edges. The capture constraints keep the asynchronous bound on
  those paths and do not time them as same-edge paths. Capture is timed at 10 ns only, so the
  patterns cover static faults and no at-speed capture is constrained.
- Every scan flip-flop (``SDFH``) has only an inverting output, so a chain of odd length shows
  ``scan_in`` inverted at ``scan_out``. The chain file states this for each chain.
- Clock gates take ``scan_en`` as their test enable, so every gated register shifts. In capture the
  gates follow their functional enables.
- Hold ``trst_n`` low and ``rst_n`` and ``apb_rst_n`` high through scan test, as the scan shift
  simulation does. The reset synchronisers of ``clk`` and ``apb_clk`` then settle to released after
  two edges of their clock.
- The TAP's status request flip-flop has a synchronous reset on ``tck``. With ``tck`` stopped it
  stays unknown and reaches one ``clk`` synchroniser (``u_tap_ctrl.u_status_request_sync``), so
  treat it as an unknown source, or give ``tck`` one rising edge while ``trst_n`` is low.

The flip-flops that are off the chains are the TAP's, on ``tck``, and the reset synchronisers. The
TAP stays off because ``tck`` is no shift clock and because its controller, instruction register and
MBIST_CTRL update stage are reset asynchronously by ``trst_n``, as IEEE 1149.1 requires. The reset
synchronisers are asynchronous-reset flip-flops, for which the kit has no scan version. Every other
flip-flop of the top and of the engines is on a chain, the first stages of the data synchronisers
included.

In scan mode each SRAM collar disables its macro, so no read or write reaches the SRAM. The collar's
read-data register loads the collar's own write data in every cycle, and the logic reads that
register in place of the macro. No unknown value from a macro reaches a flip-flop, and the
write-data paths into each macro are observed. The SRAMs themselves are tested by BIST only.

``make scan-handoff`` writes the chain definitions to ``build/handoff/encoder_scan_chains.txt``. It
traces every chain through both final netlists and holds the trace to the chain lists that the top's
and the engine's stitching record. It refuses a chain without a lockup latch at each change of clock
or clock tree, and a spread of lengths over 2%. The file's header explains its format and names the
SHA-256 of both netlists. It gives the shift clocks, the values of ``scan_mode`` and ``scan_en`` in
shift and capture and the capture rule, and then each chain's ports, length, inversion and stages in
shift order, with engine stages named ``INSTANCE/NAME``. ``make scan-sim`` shifts a marked pattern
through all chains at once on the final netlists in Icarus, and refuses netlists other than the ones
that the chain file names.

.. list-table:: Chains, engine run E16 and top run T15 after its ECO stage (``make signoff`` at
   ``7080e04``)
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 36, of 1,442 to 1,445 flip-flops (0.21% apart)
   * - Scan flip-flops
     - 8,007 in the top's segments (222 or 223 on each chain), 5,495 in each engine (9 chains of 610
       or 611)
   * - Lockup latches
     - 41 in the top, 9 in each engine
   * - Off the chains
     - 159 flip-flops of the top, which are 155 of the TAP (its reset synchroniser included) and 2
       in each reset synchroniser of ``clk`` and ``apb_clk``, and none in the engines
   * - Shift cycles for one load
     - 1,445, which is 14.45 us at 100 MHz
   * - Shift simulation (``make scan-sim``)
     - every chain shows its pattern after exactly its length, with the polarity of the chain file
       (3,210 shift cycles, simulated in 790 s)

TAP
~~~

The TAP follows the controller, instruction register and data-register protocol of IEEE 1149.1,
with a 4-bit instruction register. The block has no boundary-scan register, so SAMPLE/PRELOAD and
EXTEST are absent and their codes select BYPASS. The instruction register captures
``0001``, resets to IDCODE, and every register shifts bit 0 first. ``tdo`` is low outside Shift-IR
and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Captures
     - On Update-DR
   * - BYPASS
     - ``1111`` and every unlisted code
     - 1 bit
     - 0
     - nothing
   * - IDCODE
     - ``0001``
     - 32 bits
     - ``0x15257001`` (version 1, part ``0x5257``, manufacturer field 0, bit 0 set)
     - nothing
   * - MBIST_CTRL
     - ``0100``
     - 2 bits, bit 0 start, bit 1 clear the results
     - its last updated value
     - sends both bits to the core once
   * - MBIST_STATUS
     - ``0101``
     - 67 bits, below
     - the TAP's copy of the core's status
     - nothing

A start is refused, and REFUSED set, unless the encoder is idle (no frame open, every engine idle
and the AXI writer drained). A clear masks the fail and done bits to 0 and clears REFUSED and
ABORTED until the next start. The TAP renews its copy of the core's status in a handshake loop of 6
``tck`` cycles, so while ``tck`` runs a change in the core appears in Capture-DR of MBIST_STATUS at
most about 10 ``tck`` cycles later.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - ``7e + m`` for engine ``e`` (0 to 7) and macro ``m`` (0 to 6)
     - Fail bit of one SRAM. ``m`` 0 to 3 are the tile-buffer banks ``u_memories.u_tb0`` to
       ``u_tb3`` (``fakeram_256x64``), 4 the index ``u_memories.u_ix`` (``fakeram_256x128``), 5 and
       6 the row buffers ``u_memories.u_rb0`` and ``u_rb1`` (``fakeregfile_64x64``), each under
       ``g_engine[e].u_engine``
   * - ``56 + e``
     - Done bit of engine ``e``
   * - 64
     - BUSY
   * - 65
     - REFUSED, the last start came while the encoder was not idle
   * - 66
     - ABORTED, the last run was stopped by ``trst_n``

So engine 0 (north-west) holds bits 6 to 0 and done bit 56, engine 3 (north-east) bits 27 to 21 and
done bit 59, engine 4 (south-west) bits 34 to 28 and done bit 60, and engine 7 (south-east) bits 55
to 49 and done bit 63. The encoder bench confirms the map with a stuck-at fault in one macro of
every engine, which sets exactly that macro's eight fail bits (three runs, one each for ``u_tb1``,
``u_ix`` and ``u_rb0``, in the sign-off run of T15 after its ECO stage).

Full BIST from the TAP
~~~~~~~~~~~~~~~~~~~~~~

Run BIST in the ``bist`` mode, with ``clk`` at 1.0 GHz, ``rst_n`` released and the encoder idle. The
sequence below starts BIST in every engine and reads the results. Drive ``tms`` and ``tdi`` on the
falling edge of ``tck`` and sample ``tdo`` on the rising edge.

.. list-table:: TAP sequence for full BIST, 1.0 GHz core and 50 MHz TCK
   :header-rows: 1

   * - Step
     - TMS on successive rising edges
     - TDI
     - TCK cycles
   * - Reset to Run-Test/Idle (after ``trst_n`` has been low)
     - 1 1 1 1 1 0
     -
     - 6
   * - Instruction MBIST_CTRL
     - 1 1 0 0, then 0 0 0 1 while shifting, then 1 0
     - 0 0 1 0 while shifting
     - 10
   * - MBIST_CTRL = start (the request leaves the TAP at the last edge, in Update-DR)
     - 1 0 0, then 0 1 while shifting, then 1 0
     - 1 0 while shifting
     - 7
   * - Instruction MBIST_STATUS
     - 1 1 0 0, then 0 0 0 1 while shifting, then 1 0
     - 1 0 1 0 while shifting
     - 10
   * - Wait in Run-Test/Idle
     - 0 for each cycle
     -
     - 260
   * - Read MBIST_STATUS (Capture-DR at the third edge, ``tdo`` read on the 67 shifting edges)
     - 1 0 0, then 66 times 0 and once 1 while shifting, then 1 0
     - 0
     - 72
   * - In all
     -
     -
     - 365 ``tck`` cycles, 7.30 us, 7,300 core cycles

A run without faults reads ``0x0FF00000000000000``: no fail bit, all eight done bits, and BUSY,
REFUSED and ABORTED low. You can instead repeat the last step until BUSY reads 0.

The wait is derived from the specification and the RTL. The start crosses a two-stage synchroniser
into ``clk`` and three registers to the BIST start, and then up to four column stages and the
engine's input register. Each engine runs March C- with two backgrounds in 5,122 cycles, and its
busy flag returns through two registers to BUSY. BUSY therefore falls 5,136 or 5,137 core cycles
after the Update-DR edge, between the 256th and the 257th ``tck`` edge. The TAP samples the status
within one pass of its 6-cycle loop and copies it 3 edges after sampling, so the copy shows BUSY low
by the 265th edge after Update-DR. Capture-DR of the last step comes 13 edges plus the wait after
Update-DR and must follow that edge, so the wait must be at least 253 cycles. The table uses 260 for
margin.

.. list-table:: BIST timing, derived and simulated (engine run E16 and top run T15 after its ECO
   stage, ``make signoff`` at ``7080e04``; the RTL runs of the sequence were not
   repeated in that run)
   :header-rows: 1

   * - Quantity
     - Derived
     - Simulated
   * - One engine's run, from its BIST start
     - 5,122 cycles
     - 5,122 cycles in each of the engine bench's eight BIST runs (sign-off run of E16)
   * - Update-DR of MBIST_CTRL to BUSY low in the core
     - 5,136 or 5,137 core cycles
     - 5,136 or 5,137 core cycles (RTL, Icarus, 18 starting points)
   * - Update-DR to the TAP's copy showing done and BUSY low
     - at most 265 ``tck`` edges
     - 260 to 265 ``tck`` edges (same runs)
   * - Shortest wait in Run-Test/Idle
     - 253 cycles
     - 253 cycles read the result at the two worst starting points, 252 read BUSY in one of them
   * - Start request to the first command accepted after BIST
     -
     - 5,138 core cycles (encoder bench, ``test=bist``, in the sign-off run of T15)
   * - One engine's run at its ports, ``bist_start`` to ``bist_done``
     -
     - 5,125 cycles in every engine (``make bist-sim`` on the final netlists of T15 and E16)
   * - Start request to MBIST_STATUS read as idle, polling with reads of 72 ``tck`` cycles
     -
     - 7,400 core cycles, at the fifth read (``make bist-sim``, T15 and E16)

The simulated figures of the sequence come from runs of the encoder RTL in Icarus with a testbench
that is not kept in the repository. It drove the sequence above with a wait of 300 cycles from six
starting points of the TAP's status loop and three phases of ``tck`` against ``clk`` (18 runs, each
reading the expected result), and with waits of 260, 253 and 252 cycles from the two latest starting
points.

``make bist-sim`` runs full BIST from the TAP on the final netlists of both levels in Icarus,
without the layout's delays, so it checks function and cycle counts and not timing. On the netlists
of T15 after its ECO stage and E16 the run with good SRAMs passed, and the run with a stuck
bit in row buffer 1 of engine 5 (``5:rb1:37:12:1``) reported exactly that macro's fail bit (bit 41).
Two of the three cycles that an engine's run takes at its ports over the 5,122 come from its port
registers, and the third has not been traced.

Static IR drop
--------------

The specification limits the static drop to 3% of each rail at 1.25 times the heavier of two
workloads, full-rate coding of noise frames and BIST on every SRAM. The drops of the two levels add,
so the limit is shared as 0.6% for an engine and 1.8% for the top at the workload's own power (0.75%
and 2.25% at 1.25 times). The engine is analysed from its own M6 supply pins as ideal sources. The
top is analysed with each bump as ideal source points on every M9 strap of its net under the pad,
five on each strap and 4 um apart (700 points on each net), with each engine drawing the power of
its own run of the same workload. Both analyses are static, with activity from a simulation without
cell delays, at 0.7 V, averaged over the steady part of each workload. The SRAM power comes from the
kit's typical-only SRAM models and is more than half of an engine's power (25.2 of 43.7 mW in noise
coding), so every figure in this section is an estimate.

The workloads are these bench runs. The engine codes 12 noise tiles back to back with the stream
full and every drain credit given at once (``test=noise``), and runs March C- on its seven SRAMs
(``test=bist``). The top codes three frames of 48 noise tiles at full input rate (``test=workload``),
and runs BIST from the TAP on all 56 SRAMs (``test=bist``). Noise coding is the heavier workload at
both levels and is the sign-off workload of each. ``make signoff`` runs the other one with
sign-off's power and ir checks alone, and ``make ir-report`` restates all four runs.

.. list-table:: Static IR drop at each workload's own power (estimates), engine run E16 and top
   run T15 after its ECO stage (``make signoff`` at ``7080e04``, restated by ``make ir-report``)
   :header-rows: 1

   * - Level
     - Workload
     - Power
     - VDD
     - VSS
   * - engine
     - noise coding (``test=noise``), the heavier
     - 43.66 mW
     - 0.513% (3.59 mV)
     - 0.474% (3.32 mV)
   * - engine
     - BIST on all seven SRAMs (``test=bist``)
     - 34.18 mW
     - 0.511% (3.58 mV)
     - 0.472% (3.31 mV)
   * - top
     - noise-frame coding (``test=workload``), the heavier
     - 379.46 mW
     - 1.170% (8.19 mV)
     - 1.245% (8.71 mV)
   * - top
     - BIST on all 56 SRAMs (``test=bist``)
     - 291.94 mW
     - 0.913% (6.39 mV)
     - 0.973% (6.81 mV)

.. list-table:: Drop at 1.25 times the heavier workload (estimates), the same runs
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share of the limit
   * - engine (noise coding)
     - 0.641% (4.49 mV)
     - 0.593% (4.15 mV)
     - 0.75%
   * - top (noise-frame coding)
     - 1.462% (10.23 mV)
     - 1.556% (10.89 mV)
     - 2.25%
   * - sum of the levels
     - 2.103% (14.72 mV)
     - 2.148% (15.04 mV)
     - 3% (21 mV)

A static drop is linear in the current, so the scaled figures are the runs' drops times 1.25. The
sum adds the worst point of each level. The two lie in different places, so the sum bounds the drop
at any one cell from above. The engine's worst points are the supply pins of its row buffer
``u_rb1``, in the half away from the spine, and they hardly move with the workload because the SRAM
models give each macro nearly the same power whatever it does. The top's worst points are engine
supply pins, in the middle of engine 4 on VDD and of engine 3 on VSS. Note that the analysis feeds
each engine's current into the middle of every M6 supply pin, and the M7 straps of the top straddle
those points, so the top's figure rests on that model of the engine's abstract. How the drop divides
between the M7 to M9 grid and the vias onto the engines' pins has not been analysed.

.. list-table:: Worst points of the static IR analysis under noise coding, the same runs
   :header-rows: 1

   * - Level
     - Net
     - Pin
     - Place (um)
   * - engine
     - VDD
     - ``u_memories.u_rb1.u_macro``
     - x 79.2, y 113.9 in engine coordinates
   * - engine
     - VSS
     - ``u_memories.u_rb1.u_macro``
     - x 79.2, y 113.9 in engine coordinates
   * - top
     - VDD
     - ``g_engine[4].u_engine``
     - x 73.9, y 70.1
   * - top
     - VSS
     - ``g_engine[3].u_engine``
     - x 530.1, y 307.0

Known limits
------------

Both levels are signed off in ``make signoff`` at commit ``7080e04``: ``SIGNOFF PASS engine: 29
passed`` (E16: setup +13.6 ps, hold +4.0 ps) and ``SIGNOFF PASS encoder: 29 passed`` (T15 after its
ECO stage: setup +4.1 ps at SS, hold +3.1 ps at FF, port registers within 46.4 ps of their mean,
the slowest clock pin 42.8 ps at TT, static IR 1.245%). The project's own target checks pass (24 of
24), and flat timing of both levels meets in every session (setup +1.4 ps at SS, hold +3.1 ps at
FF). That run kept the engine's stages and the top's flow by content from earlier runs of the same
inputs, and a run from an empty build folder was not made at that commit. The open items that bear
on integration:

.. list-table:: Open items after ``make signoff`` at ``7080e04`` (E16, T15 after its ECO stage)
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Setup margin across the engine boundary (flat timing, the engines' cells and the top's in one
       session)
     - +1.4 ps and +2.7 ps at SS from engine 6's drain valid into column 2's registers, against
       +4.1 ps in the top's sign-off on the engine's views
     - Timing inside the block meets with little margin. It does not reach your paths.
   * - Cell count
     - 315,728 cells with clock trees and hold buffers (8 engines of 34,514 and a top of 39,616),
       over the planned 183,000
     - Die area and power pass sign-off (die 227,962 um2 against 228,500, 379.46 mW on the coding
       workload).
