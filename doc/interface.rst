Interface description
=====================

This document gives every port and register of the encoder (module ``encoder``) and of the engine
partition (module ``engine``), and the outcome wherever two requests meet on one resource. Formats and
algorithms are in the specification. All ``clk`` ports are sampled and driven on the rising edge.

Encoder ports
-------------

Tile commands (west edge, ``clk``). A command is accepted in a cycle with ``cmd_valid`` and
``cmd_ready`` both high. Once the reader raises ``cmd_valid`` it holds it and the command's fields
until the command is accepted. The encoder takes at most one command every three cycles, which is
far more than a tile's 256 pixel beats need.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``cmd_valid``
     - in
     - 1
     - Command offered
   * - ``cmd_ready``
     - out
     - 1
     - Command accepted this cycle if offered. Low in reset, during BIST, while the frame is closing,
       and while no enabled engine holds a command credit
   * - ``cmd_tile``
     - in
     - 12
     - Tile number, row-major: ``row x TILES_ACROSS + column``. A number at or beyond the frame's
       tile count is coded and written but appears in no table entry, and the tiles that the same
       engine logs after it in that frame are marked missing
   * - ``cmd_first``
     - in
     - 1
     - First command of a frame
   * - ``cmd_last``
     - in
     - 1
     - Last command of a frame
   * - ``cmd_engine``
     - out
     - 3
     - Engine given the command, valid in the cycle of acceptance

Pixels (west edge, ``clk``). The reader holds four pixel credits for each engine from the release of
``rst_n``, spends one on each beat and gets one back on each ``pix_credit`` pulse. There is no ready:
the encoder takes every beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``pix_valid``
     - in
     - 1
     - Beat present
   * - ``pix_tag``
     - in
     - 3
     - Engine that the beat is for
   * - ``pix_data``
     - in
     - 192
     - Sixteen 12-bit pixels, pixel ``j`` of the beat in bits ``12j+11:12j``. Beat ``b`` of a tile holds
       pixels ``16 (b mod 8)`` to ``16 (b mod 8) + 15`` of tile row ``b / 8``
   * - ``pix_credit``
     - out
     - NUM_ENGINES
     - One pulse returns one credit of that engine

Time-out and abort. Let ``N`` be the value of ``INACTIVITY``, and cycle ``L`` the last cycle in which
a beat that the encoder forwarded was at the pins, or in which the reader held no credit of an engine
that is owed beats. The reader holds four credits of each engine after ``rst_n``, gains one in the
cycle after each ``pix_credit`` pulse and spends one with each beat at the pins. A stalled writer
(``m_axi_wready`` held low, for example) keeps the credits of the engines behind it, so it moves
``L`` on and never times a frame out. If no further beat for an engine that is owed beats reaches
the pins by cycle ``L + N + 1``, the frame times out. Beats at the pins up to cycle ``L + N + 4`` are still
forwarded, and the engines' flush discards them. Every beat from cycle ``L + N + 5`` until the next
frame opens is dropped and counted in ``DROPPED`` and in the frame header. After a write of
``CTRL.ABORT`` the first dropped beat is not fixed to a cycle at the pins, because the abort crosses
from ``apb_clk`` and arrives in the core within 20 ``apb_clk`` cycles. Beats are dropped from the
second ``clk`` cycle after its arrival.

AXI4 write master (east edge, ``clk``). Signals that AXI4 lets a master leave out are left out: every
burst is INCR with 32-byte beats (``AWSIZE`` 5), every strobe is set, and all IDs are 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - Address handshake
   * - ``m_axi_awaddr``
     - out
     - 40
     - Byte address of the burst, 32-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - Beats minus one, 0 to 15
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - Data handshake
   * - ``m_axi_wdata``
     - out
     - 256
     - Data
   * - ``m_axi_wlast``
     - out
     - 1
     - Last beat of a burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - Response handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - Response; anything other than OKAY counts as an error

The writer sends a burst's W beats no earlier than its AW, and has at most 16 bursts without a
response. ``m_axi_bready`` is high outside reset.

APB (south edge, ``apb_clk``): ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr`` and ``apb_irq``, as AMBA APB3. Every access takes two wait states. An access to an
unlisted address returns ``apb_pslverr`` with read data 0 and changes nothing. A write to a read-only
register changes nothing and returns no ``apb_pslverr``. ``apb_irq`` is high
while any bit of ``IRQ_STATUS`` that ``CTRL`` enables is set.

TAP (south edge, ``tck``): ``tck``, ``trst_n``, ``tms``, ``tdi`` and ``tdo``, with the controller and
register protocol of IEEE 1149.1 but no boundary-scan register (see the specification, TAP). ``tdo``
changes on the falling edge of ``tck`` and is driven low outside Shift-DR and Shift-IR (the block has
no tri-state pads).

Test (south edge, in the channel between the two east engines of the south row): ``scan_mode``,
``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]``. The chains are stitched in the layout. In the
RTL the scan outputs are driven low and the north engines' scan inputs are held low while ``scan_en``
is low, as in the layout.

Core (south edge): ``clk`` and ``rst_n``.

Registers
---------

Registers are 32 bits on ``apb_clk``. Writes to the frame registers (``FRAME_BASE_LO``,
``FRAME_BASE_HI``, ``FRAME_SIZE``, ``ENGINE_EN`` and ``INACTIVITY``) and to ``CTRL`` may come at any
time. Each such write sends the whole set to the core, where it arrives within 20 ``apb_clk`` cycles
of the end of the write's transfer. The frame logic takes its own copy when a frame opens, so a write during a frame takes effect at the
next one, except ``CTRL.ENABLE``, which gates the acceptance of commands at once. Reads return the
fields as written, and other bits read 0. Status registers are copied from the core about every 16
``apb_clk`` cycles. ``IRQ_STATUS.FRAME_DONE`` is set with a copy that already shows the closed frame,
so ``LAST_FRAME``, ``LAST_END`` and ``FRAME_COUNT`` read on the interrupt belong to that frame.

After ``apb_rst_n`` alone the registers read their reset values, and the core keeps the
configuration it had until software writes a register of the set again. After ``rst_n`` the core
takes the set as the registers hold it, within 20 ``apb_clk`` cycles of the release of ``rst_n`` (or
of ``apb_rst_n``, if that is released later). Until then the core holds the reset values, so no
command is accepted.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x31455752
     - Magic of the frame format
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ENABLE (no command is accepted while it is 0), 1 ABORT (write 1, reads 0), 8 FRAME_DONE_IE,
       9 AXI_ERROR_IE, 10 BIST_DONE_IE
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 2:0 frame state (0 idle, 1 active, 2 stopping, 3 flushing, 4 merging, 5 header), 4 BIST busy,
       5 AXI_ERROR (sticky until cleared in IRQ_STATUS), 15:8 engines idle (bits of engines at or
       above NUM_ENGINES read 0)
   * - 0x00C
     - ``ENGINE_EN``
     - RW
     - 0xFF
     - One enable bit an engine. A disabled engine gets no command
   * - 0x010
     - ``FRAME_BASE_LO``
     - RW
     - 0
     - 31:12 address bits 31:12; bits 11:0 read 0
   * - 0x014
     - ``FRAME_BASE_HI``
     - RW
     - 0
     - 7:0 address bits 39:32
   * - 0x018
     - ``FRAME_SIZE``
     - RW
     - 0x4420
     - 5:0 tiles across (1 to 32), 14:8 tiles down (1 to 68)
   * - 0x01C
     - ``INACTIVITY``
     - RW
     - 0x10000
     - 23:0 ``N``: the frame times out when no beat comes by cycle ``L + N + 1`` (see Time-out and
       abort); 0 disables the limit. A reader that sends every owed beat as soon as it holds the
       credit never times out with a value of 2 or more
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 FRAME_DONE, 1 AXI_ERROR, 2 BIST_DONE (also set when ``trst_n`` stops a run)
   * - 0x024
     - ``FRAME_COUNT``
     - RO
     - 0
     - 15:0 frames closed since reset
   * - 0x028
     - ``LAST_FRAME``
     - RO
     - 0
     - 15:0 missing tiles, 31:16 duplicate tiles of the last closed frame
   * - 0x02C
     - ``DROPPED``
     - RO
     - 0
     - 15:0 pixel beats dropped since reset (saturates)
   * - 0x030
     - ``AXI_ERRORS``
     - RO
     - 0
     - 15:0 error responses since reset (saturates)
   * - 0x034
     - ``LAST_END``
     - RO
     - 0
     - 23:0 end offset of the last closed frame, 31:24 its close reason

Engine ports
------------

Every engine input is registered next to its pin, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock; synchronous reset, active low, already synchronised by the top
   * - ``engine_id``
     - in
     - 3
     - Number of this engine, static
   * - ``st_valid``, ``st_tag``, ``st_data``
     - in
     - 1, 3, 192
     - Pixel beat and the engine it is for
   * - ``st_head``, ``st_head_tag``, ``st_head_tile``
     - in
     - 1, 3, 12
     - Command beat, its engine and tile number
   * - ``st_cmd_credit``
     - out
     - 1
     - Pulse: the command register emptied
   * - ``st_pix_credit``
     - out
     - 1
     - Pulse: one pixel FIFO entry freed, or one beat dropped
   * - ``al_req``, ``al_rows``
     - out
     - 1, 8
     - Offset request, held until ``al_gnt``, and the record's rows. A flush withdraws a request that
       has no grant yet; a grant in the flush cycle still counts
   * - ``al_gnt``, ``al_offset``
     - in
     - 1, 24
     - Grant pulse for this engine and the offset
   * - ``dr_req``, ``dr_rows``
     - out
     - 1, 8
     - Drain request, held until the first ``dr_credit``, and the record's rows
   * - ``dr_credit``
     - in
     - 1
     - Pulse: one drain beat may be sent
   * - ``dr_valid``, ``dr_desc``, ``dr_data``
     - out
     - 1, 1, 256
     - Drain beat; ``dr_desc`` marks the descriptor
   * - ``ix_rd``, ``ix_addr``
     - in
     - 1, 8
     - Index word read
   * - ``ix_valid``, ``ix_data``
     - out
     - 1, 128
     - Index word, three cycles after ``ix_rd``
   * - ``ctl_frame_start``, ``ctl_frame_num``
     - in
     - 1, 16
     - Pulse at a frame's opening and at its close, and the frame's number
   * - ``ctl_flush``
     - in
     - 1
     - Pulse: end the frame early (see Flush)
   * - ``sts_idle``
     - out
     - 1
     - No command, tile, pixel or drain is pending
   * - ``sts_entries``
     - out
     - 10
     - Index entries logged in this frame. The index is not cleared when a frame opens, so only the
       first ``sts_entries`` entries are valid
   * - ``bist_start``, ``bist_abort``
     - in
     - 1, 1
     - Pulse to start March C- on all seven SRAMs, ignored while a run is on; level that stops it at
       once, after which ``bist_done`` stays low
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1, 1, 7
     - BIST running; finished (until the next start); one fail bit an SRAM: 0 to 3 tile buffer
       banks, 4 index, 5 and 6 row buffers
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - Test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72 / NUM_ENGINES
     - Chains, stitched in the layout

MBIST_STATUS
------------

Bit 0 is shifted out first. The fail and done bits of engines at or above NUM_ENGINES read 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55:0
     - Fail bit of SRAM ``7e + m`` for engine ``e`` and SRAM ``m`` (numbered as ``bist_fail``)
   * - 63:56
     - Done bit of each engine
   * - 64
     - BUSY
   * - 65
     - REFUSED: the last start came while the encoder was not idle
   * - 66
     - ABORTED: the last run was stopped by ``trst_n``

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Command dispatch
     - Several enabled engines hold a credit
     - Round robin from the engine after the last one chosen, starting at engine 0 after ``rst_n``
   * - Command dispatch
     - ``cmd_first`` offered while a frame is open
     - ``cmd_ready`` low until the frame has closed and its header is written
   * - Pixel credits of one engine
     - The engine returns a credit and the input stage drops a beat of the same engine in one cycle
     - Both are returned, the second one cycle or more later
   * - Allocator
     - Several engines request in one cycle
     - Round robin; each grant takes the running offset, which then grows by the grant's rows
   * - Drain grant
     - Several engines request
     - Round robin; the grant passes on after the granted tile's last beat arrives
   * - Tile buffer bank
     - Packer or header write and drain read in one cycle
     - The write wins; the read waits a cycle and keeps its credit
   * - Index SRAM
     - Index read (``ix_rd``) and a log write in one cycle
     - The read wins; the log write waits a cycle
   * - Merge
     - Equal tile numbers in two indexes
     - The entry of the lower engine number is kept and marked duplicate
   * - Merge
     - A tile number in no index
     - Entry written as missing
   * - APB registers
     - Write to a frame register while a frame is open
     - Takes effect at the next frame
   * - APB registers
     - ``CTRL.ABORT`` that reaches the core before the second cycle after a frame's ``cmd_first`` is
       accepted, while the frame is flushing, or once the merge has begun
     - No effect
   * - APB registers
     - ``CTRL.ABORT`` while the frame is stopping
     - The frame is flushed and closes with close reason 3 (APB abort)
   * - APB registers
     - W1C of ``IRQ_STATUS`` in the cycle its bit is set
     - The bit stays set
   * - BIST start
     - Start while a frame is open or a tile is pending
     - Refused, ``REFUSED`` set
   * - BIST start
     - Start while BIST runs
     - Refused, ``REFUSED`` set, and the run goes on
   * - BIST and commands
     - Command offered during BIST
     - ``cmd_ready`` low until BIST ends
