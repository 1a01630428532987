// Frame image checker

`timescale 1ns/1ps

module frame_checker
  import test_data_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dispatch_valid,
  input  logic [11:0]  dispatch_tile,
  input  logic [2:0]   dispatch_engine,
  input  logic         dispatch_first,
  input  logic         dispatch_last,
  input  int           dispatch_image,
  input  int           dispatch_beats,
  input  logic         stray_valid,
  input  logic [2:0]   stray_engine,

  input  logic         wr_valid,
  input  logic [39:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  int           responses_owed
);

  typedef struct {
    int tile;
    int engine;
    int image;
    int beats;
    bit matched;
  } dispatch_t;

  typedef struct {
    int tile;
    int engine;
    int offset;
    int rows;
  } record_t;

  typedef struct {
    logic [39:0] base;
    int          across;
    int          down;
    logic [7:0]  mask;
  } setup_t;

  // Configuration and expectations for the next frame, set by the test
  setup_t       next_setup = '{base: 40'h0, across: 32, down: 68, mask: 8'hFF};
  int           next_reason = 1;
  bit           next_complete = 1'b1;

  // Frame in progress
  bit           open = 1'b0;
  bit           stopped = 1'b0;
  int           number = 0;
  setup_t       setup = '{base: 40'h0, across: 32, down: 68, mask: 8'hFF};
  int           reason = 1;
  bit           complete = 1'b1;
  int           accepted = 0;
  int           previous_engine = 0;
  dispatch_t    dispatches [$];
  logic [255:0] memory [int];
  int           writes [int];

  // Counts since rst_n
  int           frames_opened = 0;
  int           frames_checked = 0;
  int           frames_done = 0;
  int           strays_window = 0;
  int           strays_total = 0;
  longint       tiles_checked = 0;
  longint       cycle = 0;
  longint       last_check_cycle = 0;

  // Results of the last checked frame
  int           last_missing = 0;
  int           last_duplicate = 0;
  int           last_end = 0;
  int           last_reason = 0;
  int           last_records = 0;
  int           last_engine_records [ENGINES];

  bit           in_reset = 1'b0;

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      last_engine_records[e] = 0;
    end
  end

  // Set the configuration that the next frame will take at its opening
  function automatic void set_next(input logic [39:0] base, input int across, input int down,
                                   input logic [7:0] mask);
    next_setup.base = base;
    next_setup.across = across;
    next_setup.down = down;
    next_setup.mask = mask;
  endfunction

  // Set the close reason of the next frame, and whether every sent tile must be written
  function automatic void expect_next(input int close_reason, input bit every_tile);
    next_reason = close_reason;
    next_complete = every_tile;
  endfunction

  // Change the expectation of the open frame
  function automatic void expect_current(input int close_reason, input bit every_tile);
    reason = close_reason;
    complete = every_tile;
  endfunction

  function automatic void forget_frame();
    open = 1'b0;
    stopped = 1'b0;
    dispatches.delete();
    memory.delete();
    writes.delete();
  endfunction

  // Open frames and note dispatched tiles
  function automatic void take_dispatch();
    int engine;
    engine = int'(dispatch_engine);

    if (dispatch_first) begin
      if (open) begin
        fail($sformatf("cmd_first accepted while frame %0d has no header yet", number));
      end
      if (responses_owed != 0) begin
        fail($sformatf("cmd_first accepted with %0d write responses outstanding", responses_owed));
      end
      forget_frame();
      open = 1'b1;
      number = frames_opened;
      frames_opened++;
      setup = next_setup;
      reason = next_reason;
      complete = next_complete;
      next_reason = 1;
      next_complete = 1'b1;
      accepted = 0;
      $display("[%0.1f ns] frame %0d opens: %0d x %0d tiles at %h, engines %b", $realtime, number,
               setup.across, setup.down, setup.base, setup.mask);
    end else if (!open) begin
      // Outside a frame the command is discarded and its beats are strays
      if (engine != 0) begin
        fail($sformatf("command for tile %0d outside a frame returned engine %0d", dispatch_tile, engine));
      end
      strays_window += dispatch_beats;
      strays_total += dispatch_beats;
      return;
    end else if (stopped) begin
      fail($sformatf("tile %0d accepted after frame %0d stopped dispatching", dispatch_tile, number));
    end

    if (!setup.mask[engine]) begin
      fail($sformatf("tile %0d dispatched to disabled engine %0d (mask %b)", dispatch_tile, engine, setup.mask));
    end

    // Every engine holds its credit when a frame opens, so its first commands go round robin
    if (accepted > 0 && accepted < $countones(setup.mask)) begin
      int expected;
      expected = (previous_engine + 1) % ENGINES;
      while (!setup.mask[expected]) begin
        expected = (expected + 1) % ENGINES;
      end
      if (engine != expected) begin
        fail($sformatf("command %0d of frame %0d went to engine %0d, round robin gives %0d", accepted, number,
                       engine, expected));
      end
    end
    previous_engine = engine;
    dispatches.push_back('{tile: int'(dispatch_tile), engine: engine, image: dispatch_image,
                           beats: dispatch_beats, matched: 1'b0});
    accepted++;
    if (dispatch_last || accepted == setup.across * setup.down) begin
      stopped = 1'b1;
    end
  endfunction

  // Store one written beat
  function automatic void take_write();
    logic [39:0] distance;
    int offset;
    if (!open) begin
      fail($sformatf("AXI write to %h with no frame open", wr_addr));
      return;
    end
    if (wr_addr < setup.base || wr_addr - setup.base >= 40'(32 * (1 << 24))) begin
      fail($sformatf("AXI write to %h outside frame %0d at %h", wr_addr, number, setup.base));
      return;
    end
    distance = (wr_addr - setup.base) >> 5;
    offset = int'(distance);
    memory[offset] = wr_data;
    if (writes.exists(offset)) begin
      writes[offset]++;
    end else begin
      writes[offset] = 1;
    end
    if (offset == 0) begin
      check_frame();
    end
  endfunction

  function automatic void compare_field(input string name, input longint seen, input longint expected);
    if (seen != expected) begin
      fail($sformatf("frame %0d: %s is %0d, expected %0d", number, name, seen, expected));
    end
  endfunction

  // Check the frame once its header is written
  function automatic void check_frame();
    logic [255:0] header;
    logic [255:0] row;
    logic [255:0] expected;
    logic [63:0]  entry;
    record_t      found [$];
    int count;
    int table_end;
    int end_offset;
    int offset;
    int rows;
    int tile;
    int engine;
    int match;
    int image;
    int missing;
    int duplicate;
    int copies;
    logic [ENGINES-1:0] engines;
    bit several;
    int best;
    int errors_before;

    errors_before = error_count;
    header = memory[0];
    count = setup.across * setup.down;
    table_end = 1 + (count + 3) / 4;
    end_offset = int'(header[151:128]);

    // Check the header
    compare_field("magic", header[31:0], FRAME_MAGIC);
    compare_field("frame number", header[47:32], 16'(number));
    compare_field("tiles across", header[55:48], setup.across);
    compare_field("tiles down", header[63:56], setup.down);
    compare_field("tile count", header[79:64], count);
    compare_field("dropped beats", header[127:112], (strays_window > 65535) ? 65535 : strays_window);
    compare_field("close reason", header[159:152], reason);
    if (header[255:160] != '0) begin
      fail($sformatf("frame %0d: header bits 255:160 are %h", number, header[255:160]));
    end
    if (end_offset < table_end) begin
      fail($sformatf("frame %0d: end offset %0d inside the tile table", number, end_offset));
    end

    // Check that every beat is written once, inside the frame
    foreach (writes[beat]) begin
      if (writes[beat] != 1) begin
        fail($sformatf("frame %0d: beat %0d written %0d times", number, beat, writes[beat]));
      end
      if (beat >= end_offset) begin
        fail($sformatf("frame %0d: beat %0d written beyond the end offset %0d", number, beat, end_offset));
      end
    end
    for (int beat = 1; beat < table_end; beat++) begin
      if (!memory.exists(beat)) begin
        fail($sformatf("frame %0d: table beat %0d not written before the header", number, beat));
        memory[beat] = '0;
      end
    end

    // Walk the records from the table to the end offset
    offset = table_end;
    while (offset < end_offset) begin
      if (!memory.exists(offset)) begin
        fail($sformatf("frame %0d: no record at beat %0d before the end offset %0d", number, offset, end_offset));
        break;
      end
      row = memory[offset];
      rows = int'(row[23:16]);
      tile = int'(row[15:0]);
      engine = int'(row[27:25]);
      if (rows < 17 || rows > RECORD_ROWS || offset + rows > end_offset) begin
        fail($sformatf("frame %0d: record at beat %0d has %0d rows (end offset %0d)", number, offset, rows, end_offset));
        break;
      end
      match = -1;
      foreach (dispatches[i]) begin
        if (match < 0 && !dispatches[i].matched && dispatches[i].tile == tile && dispatches[i].engine == engine) begin
          match = i;
        end
      end
      if (match < 0) begin
        fail($sformatf("frame %0d: record at beat %0d holds tile %0d of engine %0d, which was not dispatched there",
                       number, offset, tile, engine));
      end else begin
        dispatches[match].matched = 1'b1;
        image = dispatches[match].image;
        if (dispatches[match].beats != TILE_BEATS) begin
          fail($sformatf("frame %0d: tile %0d written although only %0d beats were sent", number, tile,
                         dispatches[match].beats));
        end else if (rows != rows_of(image)) begin
          fail($sformatf("frame %0d: tile %0d (engine %0d, image %0d %s) has %0d rows, expected %0d", number,
                         tile, engine, image, image_names[image], rows, rows_of(image)));
        end else begin
          for (int r = 0; r < rows; r++) begin
            expected = expected_row(image, r, tile, engine, number);
            if (!memory.exists(offset + r) || memory[offset + r] !== expected) begin
              fail($sformatf("frame %0d: tile %0d (engine %0d, image %s) row %0d at beat %0d\n  expected %h\n  seen     %h",
                             number, tile, engine, image_names[image], r, offset + r, expected,
                             memory.exists(offset + r) ? memory[offset + r] : 256'hx));
              break;
            end
          end
        end
      end
      if (tile >= count) begin
        fail($sformatf("frame %0d: record of tile %0d beyond the tile count %0d", number, tile, count));
      end
      found.push_back('{tile: tile, engine: engine, offset: offset, rows: rows});
      offset += rows;
    end

    // Compare the tile table with the records
    missing = 0;
    duplicate = 0;
    for (int t = 0; t < count; t++) begin
      entry = memory[1 + t / 4][64 * (t % 4) +: 64];
      copies = 0;
      engines = '0;
      best = -1;
      foreach (found[i]) begin
        if (found[i].tile == t) begin
          copies++;
          engines[found[i].engine] = 1'b1;
          if (best < 0 || found[i].engine < found[best].engine) begin
            best = i;
          end
        end
      end

      // The duplicate flag means more than one engine, so a tile coded twice by one engine has no flag
      several = $countones(engines) > 1;
      if (entry[63:37] != '0) begin
        fail($sformatf("frame %0d: table entry %0d has bits 63:37 set: %h", number, t, entry));
      end
      if (copies == 0) begin
        missing++;
        if (!entry[35] || entry[36] || entry[31:0] != '0) begin
          fail($sformatf("frame %0d: table entry %0d is %h, expected missing", number, t, entry));
        end
      end else begin
        if (several) begin
          duplicate++;
        end
        if (entry[35] || entry[36] != several || int'(entry[23:0]) != found[best].offset ||
            int'(entry[31:24]) != found[best].rows || int'(entry[34:32]) != found[best].engine) begin
          fail($sformatf("frame %0d: table entry %0d is %h, expected offset %0d rows %0d engine %0d duplicate %0d",
                         number, t, entry, found[best].offset, found[best].rows, found[best].engine, several));
        end
      end
    end
    for (int t = count; t < 4 * (table_end - 1); t++) begin
      entry = memory[1 + t / 4][64 * (t % 4) +: 64];
      if (entry != '0) begin
        fail($sformatf("frame %0d: unused table entry %0d is %h", number, t, entry));
      end
    end
    compare_field("missing tiles", header[95:80], missing);
    compare_field("duplicate tiles", header[111:96], duplicate);

    // Expect every fully sent tile after an ordinary stop
    if (complete) begin
      foreach (dispatches[i]) begin
        if (!dispatches[i].matched && dispatches[i].beats == TILE_BEATS) begin
          fail($sformatf("frame %0d: tile %0d of engine %0d was sent in full but not written", number,
                         dispatches[i].tile, dispatches[i].engine));
        end
      end
    end

    // Keep the results for the register checks
    last_missing = missing;
    last_duplicate = duplicate;
    last_end = end_offset;
    last_reason = int'(header[159:152]);
    last_records = found.size();
    for (int e = 0; e < ENGINES; e++) begin
      last_engine_records[e] = 0;
    end
    foreach (found[i]) begin
      last_engine_records[found[i].engine]++;
    end
    tiles_checked += found.size();
    frames_checked++;
    frames_done++;
    last_check_cycle = cycle;
    $display("[%0.1f ns] frame %0d %s: %0d records, %0d missing, %0d duplicate, %0d dropped, end %0d, reason %0d",
             $realtime, number, (error_count == errors_before) ? "checked" : "FAILED", found.size(), missing,
             duplicate, int'(header[127:112]), end_offset, int'(header[159:152]));
    strays_window = 0;
    forget_frame();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!in_reset && open) begin
        $display("[%0.1f ns] frame %0d abandoned by rst_n", $realtime, number);
      end
      in_reset = 1'b1;
      forget_frame();
      frames_opened = 0;
      frames_checked = 0;
      strays_window = 0;
      strays_total = 0;
    end else begin
      in_reset = 1'b0;
      if (stray_valid) begin
        strays_window++;
        strays_total++;
      end
      if (wr_valid) begin
        if (dispatch_valid && dispatch_first && open && wr_addr == setup.base) begin
          fail("cmd_first accepted in the cycle of the frame header write");
        end
        take_write();
      end
      if (dispatch_valid) begin
        take_dispatch();
      end
    end
  end

endmodule
