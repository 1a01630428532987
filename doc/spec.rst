Raw wavelet tile encoder specification
======================================

The encoder compresses 4K raw Bayer video at 1,000 frames a second inside a camera's recorder SoC.
A frame of 4096 x 2176 pixels (2160 image lines, the last tile row padded to 32 lines by the frame
reader) is cut into tiles of 128 x 32 pixels, 32 across and 68 down, so a full frame has 2,176 tiles
and 8.9 million pixels. At 1.0 GHz that is 8.9 pixels a cycle. Each tile is transformed by a
three-level reversible 5/3 wavelet, coded with adaptive Golomb-Rice codes and written to memory over
AXI4 as one tile record. At the end of a frame the encoder writes a tile table in tile order and a
frame header.

The encoder is built as eight copies of the engine partition (module ``engine``) around a top level
(module ``encoder``). The parameter ``NUM_ENGINES`` is 8. The value 6 is supported by the RTL and the
scripts, with its own outline, and was not chosen (see the run records).

Port and register tables are in the interface description. This document gives the function, the
formats and the sizes that verification needs.

Normal operation
----------------

You configure the frame size, the frame base address and the engine-enable mask over APB and set
``CTRL.ENABLE``. The frame reader then sends one tile command for each tile in tile order
(``cmd_tile``), with ``cmd_first`` on the first tile of a frame and ``cmd_last`` on the last. The
encoder accepts a command only when some enabled engine holds a command credit, and returns the
chosen engine on ``cmd_engine`` in the cycle of acceptance. The reader then sends the tile's 256
pixel beats tagged with that engine's number, each beat spending one of the four pixel credits that
the reader holds for that engine. ``pix_credit[e]`` returns a credit.

Each engine transforms and codes its tile, stores the coded tile in its tile buffer, asks the
allocator for an offset in the frame, logs the tile in its index and drains the tile to the AXI
writer. Tiles land in memory in completion order. When every tile of the frame is written, the merge
unit reads the eight indexes, writes the tile table in tile order and then the frame header, and
raises the frame-done interrupt.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Pixels a tile
     - 4,096
     - 128 x 32
   * - Pixel beats a tile
     - 256
     - 16 pixels of 12 bits in a 192-bit beat
   * - Transform steps a tile
     - 2,113
     - 33 rows of 64 steps, plus one (see Transform)
   * - Cycles a tile
     - about 2,580, which misses the requirements' about 2,100
     - 4,096 coefficients at two a cycle from one step at a time (2,432 cycles), plus the 129 steps
       before the first coefficient and one inserted step
   * - Engine throughput
     - about 1.59 pixels a cycle
     - 4,096 / 2,580
   * - Encoder throughput
     - at most 12.7 pixels a cycle (eight engines), 9.5 (six)
     - against 8.9 needed; 10.7 measured by the encoder bench's workload (back-to-back frames of 48
       noise tiles)
   * - Smallest coded tile
     - 18 rows
     - at least 4,136 bits: the first codewords of each subband cost 3, 2 and 2 bits
   * - Largest coded tile
     - 241 rows of 256 bits
     - 240 data rows by the switch rule, plus the tile header
   * - Drain rate needed
     - 0.53 beats a cycle
     - 8.9 x 242 / 4,096 at the largest tile
   * - Drain rate carried
     - 0.86 beats a cycle
     - 12 W-buffer entries against a credit loop of 14 cycles
   * - Full frame, tile table
     - 544 beats
     - 2,176 entries of 8 bytes, four a beat
   * - Index entries an engine
     - 512 a frame
     - 256 words of two entries
   * - Merge of a full frame
     - about 28,000 cycles, 2.8% of a frame's time at 8.9 pixels a cycle
     - about 13 cycles a tile, measured in a unit test of the merge unit that is not kept in the
       repository
   * - Placed cells, engine
     - about 30,000
     - 30,167 as placed before the clock tree in the ``make signoff`` at ``739a858``
   * - Placed cells, top
     - about 29,000
     - 28,927, the engines counted as macros, from the same run
   * - Placed cells in all
     - about 270,000 with eight engines
     - 8 x 30,167 + 28,927 = 270,263

Frame layout in memory
----------------------

A frame occupies a contiguous region that starts at ``FRAME_BASE`` (4 KiB aligned). All offsets are
in beats of 32 bytes from ``FRAME_BASE``. A beat is written little-endian: byte ``k`` of the beat is
``wdata[8k+7:8k]``, and a field's bit 0 is the least significant bit of its lowest byte.

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
   * - 0
     - Frame header, written last
   * - 1 to T - 1
     - Tile table, ``T = 1 + ceil(tiles / 4)``
   * - T onwards
     - Tile records in completion order, each at the offset that the allocator gave it

Frame header (one beat):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Magic, ``0x31455752`` (bytes "RWE1")
   * - 47:32
     - Frame number, counted from 0 after reset
   * - 55:48
     - Tiles across
   * - 63:56
     - Tiles down
   * - 79:64
     - Tile count of the frame (across times down)
   * - 95:80
     - Missing tiles
   * - 111:96
     - Duplicate tiles
   * - 127:112
     - Pixel beats dropped since the previous header (saturates at 65,535)
   * - 151:128
     - End offset: the first beat after the last tile record
   * - 159:152
     - Close reason: 1 all tiles written (after ``cmd_last`` or the tile count), 2 next
       ``cmd_first``, 3 APB abort, 4 pixel inactivity, 5 every enabled engine's index full
   * - 255:160
     - Zero

Tile table entry (64 bits, four a beat, entry ``t`` at beat ``1 + t / 4``, bits ``64 (t mod 4)``
upwards):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Offset of the tile record, 0 for a missing tile
   * - 31:24
     - Rows of the tile record, header included, 0 for a missing tile
   * - 34:32
     - Engine that coded the tile, 0 for a missing tile
   * - 35
     - Missing: no engine logged this tile
   * - 36
     - Duplicate: more than one engine logged this tile; the entry of the lowest engine number is kept
   * - 63:37
     - Zero

Unused entries of the last table beat are zero.

Tile record
-----------

A tile record is the tile header row followed by the coded rows, each 256 bits. The coded bit stream
is placed from byte 0 of the first coded row, most significant bit of each byte first. The last row
is padded with zero bits.

Tile header (first row of the record):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Tile number
   * - 23:16
     - Rows of the record, header included (18 to 241)
   * - 24
     - Fixed mode: the switch rule fired in this tile
   * - 27:25
     - Engine number
   * - 31:28
     - Zero
   * - 47:32
     - Coded length in bits
   * - 63:48
     - Index of the first coefficient coded in fixed mode, 4,096 if none
   * - 95:64
     - CRC-32 of the coded rows
   * - 111:96
     - Frame number (low 16 bits)
   * - 255:112
     - Zero

The CRC-32 is the IEEE 802.3 CRC (polynomial ``0x04C11DB7``, reflected, initial value and final XOR
``0xFFFFFFFF``) over every byte of the coded rows in memory order, padding included. It equals
``zlib.crc32`` of those bytes.

Transform
---------

Each pixel ``p`` (12 bits, unsigned) enters the transform as ``x = p - 2048``.

One level of the transform is a horizontal 5/3 lifting pass over each row, followed by a vertical 5/3
lifting pass over each column of the result. For a sequence ``x(0) .. x(2m-1)``:

- ``d(n) = x(2n+1) - floor((x(2n) + x(2n+2)) / 2)``
- ``s(n) = x(2n) + floor((d(n-1) + d(n) + 2) / 4)``

with symmetric extension at both ends: ``x(2m) = x(2m-2)`` and ``d(-1) = d(0)``. The ``s`` values form
the low band (L) and the ``d`` values the high band (H). Applied horizontally and then vertically, one
level gives four subbands named by the horizontal band first: LL, HL (horizontal high, vertical low),
LH and HH. Level 1 works on the 128 x 32 tile, level 2 on LL1 (64 x 16) and level 3 on LL2 (32 x 8).
The coded subbands are HL1, LH1, HH1, HL2, LH2, HH2, HL3, LH3, HH3 and LL3, numbered 0 to 9 in that
order.

.. list-table:: Coefficient widths
   :header-rows: 1

   * - Subbands
     - Coded width ``W``
     - Bound from the equivalent filters
   * - HL1, LH1, HH1
     - 14 bits
     - magnitude at most 8,191 (HH1)
   * - HL2, LH2, HH2
     - 15 bits
     - at most 12,803 (HH2)
   * - HL3, LH3, HH3, LL3
     - 16 bits
     - at most 15,515 (HH3)

The bound is the sum of the magnitudes of the equivalent filter's taps times 2,048, plus the
rounding of each lifting step. Level 3 is coded at 16 bits although 15 would hold it, which keeps the
fixed-mode cost of the coding bound below. The reference model checks every coefficient of every
generated tile against these widths.

Vertical state. The vertical pass keeps two values a column in the row buffers. After an even row
``2n`` a column holds ``x(2n)`` and ``d(n-1)``. When the odd row arrives they are replaced by
``A = 2 x(2n+1) - x(2n)`` and ``B = 4 x(2n) + d(n-1) + 2``. When the next even row arrives,
``d(n) = ceil((A - x(2n+2)) / 2)`` and ``s(n) = floor((B + d(n)) / 4)``, and ``x(2n+2)`` and ``d(n)``
are stored. Row 0 stores ``x(0)`` only, and row 2 uses ``B + d(0)`` in place of ``B`` (``d(-1) = d(0)``).
The last row of a level is odd: it reads ``x(2n)`` and ``d(n-1)``, computes ``d(n) = x(2n+1) - x(2n)``
and ``s(n) = x(2n) + floor((d(n-1) + d(n) + 2) / 4)`` directly, and stores ``d(n)``.

Row buffers. Two ``fakeregfile_64x64`` SRAMs hold the state, the first value of each column in SRAM 0
and the second in SRAM 1. Values are bit-packed in column order at 16, 18 and 20 bits for levels 1, 2
and 3 (the horizontal output widths 14, 16 and 18 bits plus two bits for ``B``), so a level occupies
whole words: words 0 to 31 (level 1, 128 columns), 32 to 49 (level 2, 64 columns) and 50 to 59
(level 3, 32 columns). Within a region the columns are interleaved: L column ``c`` is column ``2c``
and H column ``c`` is column ``2c+1``, and column ``j`` starts at bit ``j x width`` of the region. Values
are sign-extended to the packed width.

Transform schedule and coefficient order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coder receives the coefficients in one fixed order, which the decoder follows. The order is
defined on transform steps, not on clock cycles, so stalls do not change it.

Pixel pair ``c`` (pixels ``2c`` and ``2c+1``) of tile row ``r`` enters at step ``64 r + c``. A vertical
event of level 1 handles column pair ``c`` (L column ``c`` and H column ``c``) of row ``r`` at step
``64 r + c + 1``, because the horizontal pair ``c`` needs pixel ``2c+2``. Row 32 is a tail row with no
pixels: its events, at steps ``2049 + c``, only read and emit the stored ``d`` of the last row. Steps run
from 0 to 2,112.

A level-1 event produces one LL1 sample when it computes ``s`` of an L column. Level 2 treats LL1 row
``n`` exactly as level 1 treats a tile row: its horizontal pair ``k`` is complete when LL1 sample
``2k+2`` is produced (``k`` up to 30) or when sample 63 is produced (``k = 31``), and its vertical event
for pair ``k`` happens in that step. Level 3 follows from LL2 in the same way (pair ``j`` at LL2 sample
``2j+2``, ``j`` up to 14, and pair 15 at sample 31). In the tail row, level 2's event for pair ``k`` is
at the tail step of level-1 pair ``2k+2`` (``k`` up to 30) or 63, and level 3's event for pair ``j`` at
tail step ``4j+6`` (``j`` up to 14) or 63.

What each event emits depends on the row of its own level:

.. list-table::
   :header-rows: 1

   * - Row of the level
     - Emitted, in this order
   * - 0, 1
     - nothing
   * - even, from 2
     - HL (``s`` of the H column); LL3 (``s`` of the L column) at level 3
   * - odd, from 3, not the last
     - LH and HH (the stored ``d`` of the L and H columns)
   * - last (odd)
     - LH and HH of the stored ``d``, then HL of the new ``s``, then LL3 at level 3
   * - tail
     - LH and HH of the stored ``d``

``s`` of an L column below level 3 goes to the next level and is not coded. Within a step, level 1's
coefficients come first, then level 2's, then level 3's. Coefficient index ``i`` counts the coded
coefficients of a tile in this order from 0 to 4,095.

Coder
-----

Each of the ten subbands has one adaptive Golomb-Rice context ``(A, N)``, set to ``A = 4``, ``N = 1`` at
the start of each tile. For a coefficient ``v`` of subband ``b`` with width ``W`` and escape length
``Q = 32 - W``:

1. ``k`` is the smallest value from 0 to ``W - 6`` with ``N x 2^k >= A``, else ``W - 6``.
2. ``u = 2v`` for ``v >= 0`` and ``u = -2v - 1`` otherwise.
3. ``q = u >> k``. If ``q < Q`` the codeword is ``q`` one bits, a zero bit and the low ``k`` bits of
   ``u``. Otherwise it is ``Q`` one bits followed by ``v`` in ``W``-bit two's complement (the escape).
4. The context is updated with ``A = A + u`` and ``N = N + 1``. When ``N`` reaches 64, ``A`` and ``N``
   are halved (``A >> 1``, ``N = 32``).

Every codeword is at most 32 bits, so the packer never sees a longer one. Bits are written most
significant first. The cap on ``k`` makes a coefficient beyond about ``2^(W-3)`` in magnitude an escape,
which is rare in image content and common in noise. Full-scale noise therefore reaches the switch
rule below, and the coded size of a tile is bounded by that rule rather than by the adaptation.

Switch rule. Coded tiles are bounded at 240 data rows (61,440 bits). The coder keeps
``D = L - F``, where ``L`` is the coded length so far and ``F`` the sum of ``W`` over the coefficients
coded so far, both from 0. Before coding coefficient ``i`` in adaptive mode with codeword length
``len``, if ``D + len - W > 2,816`` the tile switches to fixed mode from coefficient ``i`` on. In fixed
mode each coefficient is written as ``v`` in ``W``-bit two's complement, without prefix, and the
context is no longer used. The all-fixed cost of a tile is 3,072 x 14 + 768 x 15 + 256 x 16 = 58,624
bits, and 58,624 + 2,816 = 61,440, so a coded tile never passes 240 rows. The header records the index
of the first fixed coefficient.

Two coefficients are coded a cycle. The two coefficients of a cycle always come from one step, so
they belong to different subbands and never share a context.

Packer and CRC
~~~~~~~~~~~~~~

The packer appends up to two codewords a cycle to the bit stream and emits each completed 128-bit
word, first bit in bit 127. A coded row is two packer words: the first forms bytes 0 to 15 of the
row and the second bytes 16 to 31, bit 127 of a word being the most significant bit of its lowest
byte. After the last coefficient the packer pads the stream with zeros to a whole row. The CRC unit
takes one packer word a cycle.

Engine partition
----------------

Ingress. The engine takes stream beats whose tag equals ``engine_id``. A command (``st_head`` with
``st_head_tag`` equal to ``engine_id``) fills the one-entry command register. The engine pulses
``st_cmd_credit`` when the register empties, and withholds that credit once 512 tiles of the current
frame have been accepted, until the next ``ctl_frame_start``. The top pulses ``ctl_frame_start`` when
a frame closes as well as when one opens, so that credit is back before the next frame. Pixel beats
fill a four-beat FIFO. Each pop pulses ``st_pix_credit``. A pixel beat that arrives while the engine owes no pixels to a tile
(after a flush, or with no command) is dropped, and its credit is returned all the same, so that the
reader's credits are always restored.

Tile buffer. Four single-port ``fakeram_256x64`` SRAMs side by side form 256 rows of 256 bits, used as
a circular buffer. Bank ``b`` holds bits ``64b+63:64b`` of a row. A tile takes one header row, written
when the tile ends, and its coded rows. The coder stalls while the buffer has no free row. Packer and
header writes win the banks: a drain read that meets a write in any bank waits a cycle and keeps its
credit.

Allocation and drain. When a tile is complete the engine raises ``al_req`` with ``al_rows`` (the
record's rows). The allocator answers with ``al_gnt`` and ``al_offset``. The engine then logs the index
entry and raises ``dr_req`` with ``dr_rows``. The AXI writer grants one engine at a time and returns
exactly ``dr_rows + 1`` drain credits to it, one for each free W-buffer entry. For each credit the
engine sends one beat on ``dr_data``: first the descriptor (``dr_desc`` high), then the record's rows in
order. The engine drops ``dr_req`` when the first credit arrives. Tiles of one engine are allocated and
drained in the order they were coded.

Descriptor beat: bits 23:0 offset, 31:24 rows, 43:32 tile number, 46:44 engine number, the rest zero.

SRAM enables. An SRAM is enabled only in a cycle in which it is read or written for one of the uses
below, and its enables are low in every other cycle, so that an idle SRAM draws no read power.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enabled for
   * - Tile-buffer banks 0 and 1
     - a packer word into the first half of a row (both banks at one address), a header write, a
       drain read
   * - Tile-buffer banks 2 and 3
     - a packer word into the second half of a row (both banks at one address), a header write, a
       drain read
   * - Index
     - an entry write, a read on ``ix_rd``
   * - Row buffers
     - the transform's reads (read port) and writes (write port) of a tile's state rows
   * - All seven
     - every cycle of a BIST run, from the BIST controller

A drain read takes a whole row, so it enables all four banks at one address and never coincides
with a write. After the engine has shown ``sts_idle`` for eight cycles with no command, pixel beat,
grant, drain credit, index read, flush, frame start or BIST start at its inputs, no SRAM is
enabled until one of these arrives. In scan mode no SRAM is enabled at all (see Test). The SRAM
models of the testbenches check these two rules at the pins of every SRAM.

Index. One ``fakeram_256x128`` SRAM holds two 64-bit entries a word, entry ``e`` in word ``e / 2`` at
bits ``64 (e mod 2)`` upwards. An entry holds bits 11:0 tile number, 35:12 offset, 43:36 rows, 44 valid,
the rest zero. Entries are logged in allocation order and counted on ``sts_entries`` from the frame's
``ctl_frame_start``.

A command that arrives in the cycle of ``ctl_frame_start`` counts in the new frame.

Flush. ``ctl_flush`` ends the frame early in an engine. Tiles that have an offset are drained as
usual. The tile being coded, a coded tile that has no offset yet, the command register and the pixel
FIFO are discarded, the FIFO's entries returning their credits, and the command credit is returned. A
command that arrives in the flush cycle is discarded too. The engine then shows ``sts_idle``.

Top level
---------

Dispatch. The input stage holds one command credit for each engine and dispatches a command only to
an enabled engine that holds one, choosing round robin from the engine after the last one chosen.
It counts the pixel beats each engine is still owed (256 for each dispatched command) and forwards a
beat only while its engine is owed one. Any other beat is dropped and counted in the header's dropped
count, and the input stage returns its pixel credit itself. A credit that the input stage returns in
the same cycle as one from the engine is delivered in a later cycle, so none is lost.

Allocator. Requests are served round robin. The running offset starts at ``T`` for each frame and
grows by each grant's rows. A grant returns within 8 cycles of the request when no other engine
requests.

AXI writer. Each tile record is written with INCR bursts of at most 16 beats that never cross a 4 KiB
boundary, from ``FRAME_BASE + 32 x offset``. The writer keeps a 12-beat W buffer and drain grants
pass on after the granted tile's last beat arrives. A two-beat register slice after the W buffer
drives the W channel, so that ``m_axi_wready`` meets only the slice's registers. Write responses are counted; a response other
than OKAY sets ``STATUS.AXI_ERROR`` and increments ``AXI_ERRORS``, and the frame goes on.

Frame control
~~~~~~~~~~~~~

Frames do not overlap. A frame opens when a command with ``cmd_first`` is accepted. It is then
active: commands are dispatched, and the frame stops dispatching when any of these happens:

- a command with ``cmd_last`` is accepted, or the frame's tile count of commands has been accepted;
- a command with ``cmd_first`` is offered (``cmd_ready`` stays low for it);
- ``CTRL.ABORT`` is written;
- for more than ``INACTIVITY`` cycles no pixel beat has been forwarded, some engine is owed beats, and the
  reader holds a pixel credit of every engine that is owed beats;
- every enabled engine has accepted 512 tiles of the frame (its index is full).

After an ordinary stop (the first two cases, and a full index) the frame waits until every dispatched tile has been
written, and closes. An abort or an inactivity time-out closes it at once: engines are flushed, the
input stage clears its owed counts, and tiles that already have an offset are written. Beats that
arrive while a frame is closing, or before the next frame opens, are dropped as above.

While no frame is open and ``CTRL.ENABLE`` is set, a command without ``cmd_first`` is accepted and discarded, with
``cmd_engine`` 0, and its beats are dropped as strays. The reader is never left waiting on
``cmd_ready``.

The merge unit then reads the eight indexes in tile order, writes the tile table and the frame header,
waits for every write response, and raises ``IRQ_STATUS.FRAME_DONE``. Only then is the next
``cmd_first`` accepted. In the same cycle the input stage sends a frame start down the stream, which
clears the engines' indexes and returns any command credit withheld at 512 tiles. The first command of
the next frame and the frame's copy of the registers are taken from the same register set. A tile
that no engine logged is marked missing; one logged by two engines is kept once, from the lower
engine, and marked duplicate. A tile logged twice by one engine keeps its
first entry and is not marked.

A lost command or a stray beat therefore costs at most one frame, and never stalls the encoder.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns (10 ns in the scan modes)
     - engines, stream, allocator, merge, AXI writer, BIST
   * - ``apb_clk``
     - 5.0 ns (10 ns in the scan modes)
     - APB registers
   * - ``tck``
     - 20 ns
     - TAP and its registers

The three clocks are asynchronous. Every crossing goes through a synchroniser, a handshake or held
data qualified by a synchronised flag. There are no clock muxes and no divided clocks.

Resets. Each reset is asserted asynchronously and released through a two-stage synchroniser in its own
domain. Apart from the TAP, all flip-flops are reset synchronously from the synchronised reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears alone
     - Minimum length
   * - ``rst_n``
     - every ``clk`` flip-flop of the top and the engines; the clk halves of the APB and TAP
       handshakes; BIST
     - 32 ``clk`` cycles
   * - ``apb_rst_n``
     - the APB registers and the apb_clk halves of the handshakes; registers return to their reset
       values, and the clk side keeps its last configuration
     - 8 ``apb_clk`` cycles
   * - ``trst_n``
     - the TAP controller, instruction register and MBIST_CTRL update stage, asynchronously; a
       running BIST stops and the engines go idle with ``MBIST_STATUS.ABORTED`` set
     - 1 ``tck`` cycle, or 20 ns with ``tck`` stopped

While ``rst_n`` is low, ``cmd_ready`` is low, no pixel credit is returned and no AXI request is made.
Beats that arrive in reset are ignored. The frame reader must withdraw ``cmd_valid`` while ``rst_n`` is
low and start again with a frame's first command after it. While ``apb_rst_n`` is low, ``apb_pready`` is low. The reader
must treat its pixel credits as reset to four an engine when ``rst_n`` is released.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` 1.0 ns, ``apb_clk`` 5 ns, ``tck`` 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk`` and ``apb_clk`` 10 ns, ``tck`` 20 ns
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``clk`` and ``apb_clk`` 10 ns, ``tck`` 20 ns
     - ``scan_mode`` 1, ``scan_en`` 0
   * - ``bist``
     - as ``func``
     - ``scan_mode`` 0, ``scan_en`` 0, collars in BIST

In capture, only one of ``clk`` and ``apb_clk`` is pulsed in each capture cycle, so a path between the
two domains never captures on a skewed pair of edges, and pattern generation must follow the same
rule. The capture constraints keep the asynchronous bound of ``func`` on the paths between the two
clocks (at most 1 ns, without a hold check).

Test
----

Scan. The encoder has 36 chains. Each engine has 72 / ``NUM_ENGINES`` chains (9 for eight engines),
balanced within one flip-flop and ordered by placement, each ending in a lockup latch. With ``C``
chains an engine (``C`` = 72 / ``NUM_ENGINES``), chain ``i`` runs from ``scan_in[i]`` through a segment
of the top's flip-flops, a lockup latch, chain ``i mod C`` of the north engine of column ``i / C``, and
the same chain of the south engine, to ``scan_out[i]``. The top's flip-flops form 36 segments of equal
length, cut by position from west to east, so a segment lies near its column only as far as the top's
flip-flops are spread like the columns. Within a segment the ``apb_clk`` flip-flops come first, then a
lockup latch and the ``clk`` flip-flops. A gate at the segment's end holds the north engine's scan
input low outside shift, and a buffer every 80 um carries the run from there to the engine pin. The TAP (the ``tck`` flip-flops) and the reset synchronisers
are not on chains. The chain definitions for pattern generation are written by ``make scan-handoff``. In scan mode each collar bypasses its SRAM so
that no unknown value reaches a flip-flop, and holds every enable of the SRAM low whatever the
logic in front of it requests. Clock gates are enabled by ``scan_en``.

Memory BIST. The TAP instruction MBIST_CTRL starts BIST in every engine, and only while the encoder
is idle; otherwise the request is refused and ``MBIST_STATUS.REFUSED`` is set. While BIST runs no
command is accepted and no pixel credit is returned. Every SRAM runs March C- through its collar at
the core clock, all seven of an engine's SRAMs at once:

``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``

The algorithm runs once with the data background all zeros and once with alternating bits
(``0x5555...``, inverted for the ``1`` operations). The collar registers the read data at the macro pins
and compares it in the next cycle. A March element takes one cycle an operation, so a 256-word SRAM
takes 10 x 256 = 2,560 cycles a background, and an engine's run takes 5,122 cycles from
``bist_start`` (5,120 operations and two cycles to compare the last read), under the 20,000 allowed. The two-port row-buffer SRAMs write on the write port and read the same
address on the read port. ``MBIST_STATUS`` holds one fail bit for each of the 56 SRAMs and one done bit
for each engine.

TAP. The TAP follows the controller, instruction register and data-register protocol of IEEE
1149.1, with a 4-bit instruction register that resets to IDCODE. The block has no boundary-scan
register, so the standard's SAMPLE/PRELOAD and EXTEST are absent and their codes select BYPASS, as
every unlisted code does. The TAP's copy of
MBIST_STATUS is renewed every 6 ``tck`` cycles while ``tck`` runs, so after a pause of ``tck`` you
clock at least 7 cycles (for example in Run-Test/Idle) before Capture-DR of MBIST_STATUS. Each
renewal is a request and acknowledge handshake with ``clk``. The ``clk`` side takes the status word
when the request arrives and holds it unchanged until the acknowledge has returned to ``tck`` and the
copy has been made, so ``tck`` never samples a word that is changing. A Capture-DR in the third
``tck`` cycle after a pause (straight from Run-Test/Idle) therefore shows the status from before the
pause, even when the status changed during it. After
``trst_n`` is released, the abort it caused stays asserted in the core until ``tck`` has given two
rising edges.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x15257001``
   * - MBIST_CTRL
     - ``0100``
     - 2 bits: bit 0 start, bit 1 clear the results
   * - MBIST_STATUS
     - ``0101``
     - 67 bits (see the interface description)
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit

Floorplan and clocking
----------------------

The die is a 1.6:1 rectangle. Two rows of four engines sit north and south of a central spine, the
south row mirrored about the x axis so that every engine faces the spine. Channels between engines
are at most 12 um. Every engine signal pin is on the spine-facing edge. A 40 x 40 um keep-out for
the thermal monitor is centred on the spine at two thirds of the die width from the west edge, and
blocks cells and M1 to M7 routing. Pixels and commands enter on the west edge at the spine, AXI4
leaves on the east edge, and APB, TAP, scan, ``clk`` and ``rst_n`` are on the south edge, ``clk`` in the
centre channel. Each chain's ``scan_in`` and ``scan_out`` lie in the south row's channel beside the
column that the chain passes (columns 0 and 1: between engines 4 and 5; columns 2 and 3: between
engines 6 and 7), so that their nets need not cross an engine and a chain's last run stays in its
column. ``scan_en`` and ``scan_mode`` lie in the channel between engines 6 and 7.

.. list-table:: Area estimate
   :header-rows: 1

   * - Item
     - Estimate
   * - Engine macros
     - 4 x 702 + 1,405 + 2 x 234 = 4,682 um2
   * - Engine cells
     - about 4,000 um2 at synthesis, 4,500 after scan and repair (first synthesis, in the run
       records), and 4,960 um2 with the clock tree, clones, hold buffers and taps in the final
       layout of engine run E14
   * - Engine core at 53% utilization
     - about 18,200 um2, which is (4,682 + 4,960) / 0.53. The outline is 140.076 x 133.11 um
       (2,594 sites by 493 rows, 18,646 um2, under the 18,700 um2 goal), with a core of
       138.024 x 130.95 um (18,074 um2) inside margins of 1.026 and 1.08 um
   * - Die
     - 603.936 x 377.46 um (1.6:1, 227,961 um2, under the 228,500 um2 goal). Across are four
       engines of 140.076 um, three channels of 11.988 um (222 sites) and margins of 3.888 and
       3.78 um. The height is the width over 1.6, which leaves a spine of 103.68 um between the
       two rows of 133.11 um and margins of 3.78 um

Inside an engine the tile buffer and index SRAMs stand along the spine-facing half, pins facing the
logic, with ingress and drain control beside the pins. The row buffers and the transform lie in the
far half. Engines route on M1 to M6 and end their grid in M6 straps, which are their supply pins. The
top routes on M1 to M7 and adds M7, M8 and M9 straps over the die.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each level has one clock tree for ``clk``, and every branch to a flip-flop, a clock gate or an SRAM
parts from it as close to the leaves as the placement allows. Clock gates are therefore not roots
of trees of their own. The engine's tree and the top's own tree are built by the same rules, and
the figures are in the table below.

- After placement, every clock gate is cloned so that each clone drives a group of flip-flops that
  lie together, and each clone is placed at the centre of its group. A gate behind another gate (the
  engine-wide gate in the engine controller feeds 29 inferred gates) is cloned as a pair, so that
  each second-level clone has a first-level clone of its own beside it. Clones keep the original's
  enable and test enable, so in shift every clone is opened by ``scan_en``. In capture ``scan_en``
  is 0, and pattern generation must model each clone with its functional enable.
- The tree is built over the ungated flip-flops and the clones' clock pins as one tree. The nets
  behind the clones are short and get no tree, and no delay chain is put at the root to balance
  them.
- Each SRAM clock pin is taken off the net before the tree is built and joins the nearest leaf of
  the register tree afterwards, through a buffer of its own beside the pin.
- After the tree, every leaf that reaches its flip-flops or SRAM pin early is brought up to the
  latest leaf by buffers in front of its driver, with arrivals read at the slow corner. An ungated
  leaf net that also feeds clones gets its buffers between the leaf and its own flip-flops, so that
  the clones behind it keep their arrival.
- ``scan_mode`` and ``scan_en`` are distributed by placed buffer trees, each buffer driving pins
  that lie together, before the clock tree and the repairs.

.. list-table:: Clock distribution figures
   :header-rows: 1

   * - Item
     - Value
   * - Flip-flops behind one clone
     - at most 24, within 24 um (width plus height)
   * - Clone cell
     - ``ICGx4``, and ``ICGx2`` for the first-level clone of a pair
   * - Buffer at an SRAM clock pin
     - ``BUFx4``
   * - Leaf balancing
     - a leaf more than 10 ps before the latest is raised, at the slow corner
   * - Test-net buffer
     - ``BUFx4``, at most 24 pins
   * - Engine insertion delay (aim)
     - at most 300 ps at the slow corner
   * - Spread of the engine's leaf arrivals (aim)
     - within 30 ps at the slow and at the fast corner
   * - Engine clock tree and hold buffers (aim)
     - within 10% of the placed cell area
   * - Top trunk
     - ``BUFx16f`` repeaters at most 150 um apart, nets at double spacing on M2 to M7
   * - Tap at each engine ``clk`` pin, as the flow builds it
     - ``BUFx8``, 3 um from the pin towards the spine
   * - Engines' flip-flops from the top's ``clk`` port (aim)
     - at most 650 ps at the slow corner
   * - Top's column registers against each engine's port registers
     - within 8 ps, in every mode at the slow and at the fast corner

The engine's timing views carry its insertion delay, which the top adds at each engine's ``clk``
pin.

At the top, the ``clk`` port lies in the centre channel of the south row. The trunk is built
before the tree. It climbs from the port to the line halfway between the south and the north
engines' ``clk`` pins and splits there into a binary tree along that line, so that every column
sees the same length of trunk, and a tap beside each engine pin ends it. Where the keep-out lies on
that line, the trunk runs 4 um north of the keep-out, and each column's branch drops to the middle
line through one more repeater. The north and the south engine of a column are therefore reached
over equal wire, and no trunk wire has to be routed round the keep-out. The top's own flip-flops
and clone clock pins hang on a buffer at the trunk's centre, whose net is the root of the top's
tree, and the branches to the engines stay off that net.

Balancing at the top counts each engine at its ``clk`` pin plus the largest clock-tree path of its
slow view, which belongs to the engine's latest register and not to its port registers, and brings
every leaf of the top up to the latest. Every engine port is registered next to its pin, so each
crossing between the levels is one short register-to-register path.

Column registers. The top's registers that launch into an engine or capture from it must stand
within 8 ps of that engine's port registers, in every mode at the slow and at the fast corner. Each
side is taken as the mean insertion of its registers, midway between the early and the late arrival,
without derates. Both levels' port budgets carry the 8 ps hold uncertainty, which the real crossing
needs only once, so an offset within 8 ps costs no hold margin. The engine writes its own figure for
each corner as a function of the slew at its ``clk`` pin. The trunk is mostly wire and the engine's
tree mostly cells, so the offset moves between the corners, and the balancing at placement, which
reads estimated wires at one corner, cannot hold it. After routing, the ECO stage therefore reads
every column at both corners. For each engine beyond 6 ps it tries a buffer in front of the engine's
``clk`` pin if the engine is late, and then every strength of the tap and of the trunk buffer above
the pin. An edit is kept only if it brings the worse corner nearer, leaves every other engine within
6 ps or no worse than before, and takes no engine pin's slew over 60 ps.

Shift. The ``apb_clk`` registers are not balanced to ``clk``, and in shift both clocks come from one
tester source. Hold from ``apb_clk`` into the ``clk`` copies of the APB settings and into the first
stages of the request synchronisers is therefore not timed in shift, because ``scan_en`` selects SI
on those flip-flops and their D pins capture nothing. Every chain crossing between the two clocks
keeps its lockup latch.

Static IR drop. The limit of 3% at 1.25 times the heavier of the two workloads is 2.4% at the
workload's own power, shared as 1.8% for the top and 0.6% for an engine. Bumps at 50 um pitch
alternate VDD and VSS, and each is modelled as several source points on the M9 straps under its pad.
