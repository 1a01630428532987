// Engine partition testbench

`timescale 1ns/1ps

module engine_tb;
  import test_data_pkg::*;

  localparam int SCAN_CHAINS = 72 / ENGINES;
  localparam int BIST_CYCLES = 5122;
  localparam int INDEX_ENTRIES = 512;

  // Clock and reset
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  real    clk_period = 1.0;
  longint cycle = 0;

  // Ports
  logic [2:0]             engine_id = 3'd0;
  logic                   st_valid = 1'b0;
  logic [2:0]             st_tag = '0;
  logic [191:0]           st_data = '0;
  logic                   st_head = 1'b0;
  logic [2:0]             st_head_tag = '0;
  logic [11:0]            st_head_tile = '0;
  logic                   st_cmd_credit;
  logic                   st_pix_credit;
  logic                   al_req;
  logic [7:0]             al_rows;
  logic                   al_gnt = 1'b0;
  logic [23:0]            al_offset = '0;
  logic                   dr_req;
  logic [7:0]             dr_rows;
  logic                   dr_credit = 1'b0;
  logic                   dr_valid;
  logic                   dr_desc;
  logic [255:0]           dr_data;
  logic                   ix_rd = 1'b0;
  logic [7:0]             ix_addr = '0;
  logic                   ix_valid;
  logic [127:0]           ix_data;
  logic                   ctl_frame_start = 1'b0;
  logic [15:0]            ctl_frame_num = '0;
  logic                   ctl_flush = 1'b0;
  logic                   sts_idle;
  logic [9:0]             sts_entries;
  logic                   bist_start = 1'b0;
  logic                   bist_abort = 1'b0;
  logic                   bist_busy;
  logic                   bist_done;
  logic [6:0]             bist_fail;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .engine_id       (engine_id),
    .st_valid        (st_valid),
    .st_tag          (st_tag),
    .st_data         (st_data),
    .st_head         (st_head),
    .st_head_tag     (st_head_tag),
    .st_head_tile    (st_head_tile),
    .st_cmd_credit   (st_cmd_credit),
    .st_pix_credit   (st_pix_credit),
    .al_req          (al_req),
    .al_rows         (al_rows),
    .al_gnt          (al_gnt),
    .al_offset       (al_offset),
    .dr_req          (dr_req),
    .dr_rows         (dr_rows),
    .dr_credit       (dr_credit),
    .dr_valid        (dr_valid),
    .dr_desc         (dr_desc),
    .dr_data         (dr_data),
    .ix_rd           (ix_rd),
    .ix_addr         (ix_addr),
    .ix_valid        (ix_valid),
    .ix_data         (ix_data),
    .ctl_frame_start (ctl_frame_start),
    .ctl_frame_num   (ctl_frame_num),
    .ctl_flush       (ctl_flush),
    .sts_idle        (sts_idle),
    .sts_entries     (sts_entries),
    .bist_start      (bist_start),
    .bist_abort      (bist_abort),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  typedef struct {
    int tile;
    int image;
    int beats;
  } command_t;

  typedef struct {
    int tile;
    int image;
    int beats;
    int sent;
  } job_t;

  typedef struct {
    int tile;
    int image;
    int rows;
    int offset;
    int frame;
  } tile_t;

  // Run control
  string  test_name = "images";
  int     seed = 1;
  real    watchdog_ns = 100000.0;
  int     frame_number = 0;

  // Stream source
  command_t commands [$];
  job_t     jobs [$];
  int       command_credits = 1;
  int       pixel_credits = 4;
  bit       commands_on = 1'b1;
  bit       pixels_on = 1'b1;
  int       foreign_pct = 5;
  int       foreign_command_pct = 5;
  int       commands_sent = 0;
  int       strays_pending = 0;
  longint   last_command_cycle = 0;

  // Tiles in coding order, then granted and draining
  tile_t    coding [$];
  tile_t    granted [$];
  tile_t    logged [$];
  int       running_offset = 0;
  int       grant_delay = -1;
  bit       grant_wait_low = 1'b0;
  int       grant_low_cycles = 0;
  int       tiles_drained = 0;

  // Drain
  bit       draining = 1'b0;
  int       drain_rows = 0;
  int       credits_given = 0;
  int       beats_seen = 0;
  int       drain_credit_pct = 70;
  int       request_low_cycles = 0;
  bit       expect_request_low = 1'b0;

  // BIST flag timing
  logic     bist_busy_last = 1'b0;
  longint   busy_rise_cycle = -1;
  longint   busy_fall_cycle = -1;
  bit       done_at_fall = 1'b0;
  bit       done_in_busy = 1'b0;

  // Index read-out
  int       index_reads [$];
  logic [127:0] index_words [256];
  bit       index_seen [256];
  int       index_pipe [3];

  // Index reads while tiles are logged
  bit       index_poll = 1'b0;
  int       poll_pipe [3];
  int       entries_history [4];
  int       poll_settled = 0;
  int       polled_reads = 0;
  int       polled_entries = 0;

  // Cycles in a row with the engine idle and no work offered
  int       quiet_cycles = 0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Watchdog and error limit
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  initial begin
    wait (error_count >= error_limit);
    $display("BENCH FAIL: %0d checks failed, stopping", error_count);
    $finish;
  end

  function automatic logic [191:0] random_beat();
    logic [191:0] value;
    for (int i = 0; i < 6; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic logic [2:0] other_tag();
    return engine_id + 3'(1 + random_range(6));
  endfunction

  // Send commands and pixel beats on credits, mixed with beats for other engines
  always @(posedge clk) begin
    st_head <= 1'b0;
    st_valid <= 1'b0;
    if (!rst_n) begin
      command_credits = 1;
      pixel_credits = 4;
    end else begin
      if (st_cmd_credit) begin
        command_credits++;
        if (command_credits > 1) begin
          fail("st_cmd_credit with the command register already credited");
          command_credits = 1;
        end
      end
      if (st_pix_credit) begin
        pixel_credits++;
        if (pixel_credits > 4) begin
          fail("st_pix_credit beyond the four pixel credits");
          pixel_credits = 4;
        end
      end

      // Command beat
      if (commands_on && command_credits > 0 && commands.size() > 0) begin
        job_t job;
        st_head <= 1'b1;
        st_head_tag <= engine_id;
        st_head_tile <= 12'(commands[0].tile);
        command_credits--;
        commands_sent++;
        last_command_cycle = cycle;
        if (commands[0].beats > 0) begin
          job.tile = commands[0].tile;
          job.image = commands[0].image;
          job.beats = commands[0].beats;
          job.sent = 0;
          jobs.push_back(job);
        end
        if (commands[0].beats == TILE_BEATS) begin
          coding.push_back('{tile: commands[0].tile, image: commands[0].image, rows: rows_of(commands[0].image),
                             offset: 0, frame: frame_number});
        end
        void'(commands.pop_front());
      end else if (foreign_command_pct > 0 && random_range(99) < foreign_command_pct) begin
        st_head <= 1'b1;
        st_head_tag <= other_tag();
        st_head_tile <= 12'(random32());
      end

      // Pixel beat
      if (pixels_on && pixel_credits > 0 && jobs.size() > 0 && jobs[0].sent < jobs[0].beats) begin
        st_valid <= 1'b1;
        st_tag <= engine_id;
        st_data <= beat_of(jobs[0].image, jobs[0].sent);
        pixel_credits--;
        jobs[0].sent++;
        if (jobs[0].sent == TILE_BEATS) begin
          void'(jobs.pop_front());
        end
      end else if (pixel_credits > 0 && jobs.size() == 0 && strays_pending > 0) begin
        st_valid <= 1'b1;
        st_tag <= engine_id;
        st_data <= random_beat();
        pixel_credits--;
        strays_pending--;
      end else if (foreign_pct > 0 && random_range(99) < foreign_pct) begin
        st_valid <= 1'b1;
        st_tag <= other_tag();
        st_data <= random_beat();
      end
    end
  end

  // Grant offsets within eight cycles
  always @(posedge clk) begin
    al_gnt <= 1'b0;
    if (!rst_n) begin
      grant_delay = -1;
      grant_wait_low = 1'b0;
    end else begin
      if (grant_wait_low) begin
        grant_low_cycles++;
        if (!al_req) begin
          grant_wait_low = 1'b0;
        end else if (grant_low_cycles > 4) begin
          fail("al_req still high four cycles after al_gnt");
          grant_wait_low = 1'b0;
        end
      end else if (grant_delay > 0) begin
        if (!al_req) begin
          fail("al_req dropped before al_gnt");
          grant_delay = -1;
        end else begin
          grant_delay--;
        end
      end else if (grant_delay == 0) begin
        tile_t tile;
        if (coding.size() == 0) begin
          fail($sformatf("al_req for %0d rows with no tile coded", al_rows));
        end else begin
          tile = coding.pop_front();
          if (int'(al_rows) != tile.rows) begin
            fail($sformatf("tile %0d (%s) requests %0d rows, expected %0d", tile.tile, image_names[tile.image],
                           al_rows, tile.rows));
          end
          tile.offset = running_offset;
          running_offset = (running_offset + int'(al_rows)) % (1 << 24);
          granted.push_back(tile);
          logged.push_back(tile);
          al_gnt <= 1'b1;
          al_offset <= 24'(tile.offset);
        end
        grant_delay = -1;
        grant_wait_low = 1'b1;
        grant_low_cycles = 0;
      end else if (al_req) begin
        grant_delay = random_range(6);
      end
    end
  end

  // Give drain credits for the descriptor and rows at a random pace
  always @(posedge clk) begin
    dr_credit <= 1'b0;
    if (!rst_n) begin
      draining = 1'b0;
      expect_request_low = 1'b0;
    end else begin
      // Take a beat
      if (dr_valid) begin
        if (!draining || beats_seen >= credits_given) begin
          fail("drain beat without a drain credit");
        end else begin
          check_drain_beat();
        end
        beats_seen++;
      end

      // Expect the request to fall after the first credit
      if (expect_request_low) begin
        request_low_cycles++;
        if (!dr_req) begin
          expect_request_low = 1'b0;
        end else if (request_low_cycles > 4) begin
          fail("dr_req still high four cycles after the first drain credit");
          expect_request_low = 1'b0;
        end
      end

      // Finish or start a drain
      if (draining && beats_seen == drain_rows + 1) begin
        draining = 1'b0;
        tiles_drained++;
        void'(granted.pop_front());
      end else if (!draining && dr_req && !expect_request_low) begin
        if (granted.size() == 0) begin
          fail("dr_req before any al_gnt");
        end else begin
          if (int'(dr_rows) != granted[0].rows) begin
            fail($sformatf("tile %0d drains %0d rows, granted %0d", granted[0].tile, dr_rows, granted[0].rows));
          end
          draining = 1'b1;
          drain_rows = granted[0].rows;
          credits_given = 0;
          beats_seen = 0;
        end
      end

      // Give a credit, at most twelve ahead of the beats
      if (draining && credits_given < drain_rows + 1 && credits_given - beats_seen < 12 &&
          random_range(99) < drain_credit_pct) begin
        dr_credit <= 1'b1;
        if (credits_given == 0) begin
          expect_request_low = 1'b1;
          request_low_cycles = 0;
        end
        credits_given++;
      end
    end
  end

  function automatic void check_drain_beat();
    tile_t tile;
    logic [255:0] expected;
    tile = granted[0];
    if (beats_seen == 0) begin
      expected = '0;
      expected[23:0] = 24'(tile.offset);
      expected[31:24] = 8'(tile.rows);
      expected[43:32] = 12'(tile.tile);
      expected[46:44] = engine_id;
      if (!dr_desc || dr_data !== expected) begin
        fail($sformatf("descriptor of tile %0d: desc %b data %h, expected %h", tile.tile, dr_desc, dr_data[63:0],
                       expected[63:0]));
      end
    end else begin
      expected = expected_row(tile.image, beats_seen - 1, tile.tile, int'(engine_id), tile.frame);
      if (dr_desc || dr_data !== expected) begin
        fail($sformatf("tile %0d (%s) row %0d: desc %b\n  expected %h\n  seen     %h", tile.tile,
                       image_names[tile.image], beats_seen - 1, dr_desc, expected, dr_data));
      end
    end
  endfunction

  // Collect index words three cycles after each read
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        index_pipe[i] = -1;
        poll_pipe[i] = -1;
      end
    end else begin
      if (index_pipe[2] >= 0) begin
        if (!ix_valid) begin
          fail($sformatf("ix_valid low three cycles after the read of word %0d", index_pipe[2]));
        end else begin
          index_words[index_pipe[2]] = ix_data;
          index_seen[index_pipe[2]] = 1'b1;
          if (poll_pipe[2] >= 0) begin
            check_polled_word(index_pipe[2], poll_pipe[2], ix_data);
          end
        end
      end else if (ix_valid) begin
        fail("ix_valid without a read three cycles before");
      end
      index_pipe[2] = index_pipe[1];
      index_pipe[1] = index_pipe[0];
      index_pipe[0] = ix_rd ? int'(ix_addr) : -1;
      poll_pipe[2] = poll_pipe[1];
      poll_pipe[1] = poll_pipe[0];
      poll_pipe[0] = (ix_rd && index_poll) ? poll_settled : -1;
    end
  end

  // Keep sts_entries of the last four cycles; an entry counted four cycles ago is in the SRAM
  always @(posedge clk) begin
    for (int i = 3; i > 0; i--) begin
      entries_history[i] = entries_history[i - 1];
    end
    entries_history[0] = rst_n ? int'(sts_entries) : 0;
  end

  // Read settled index words at random while the engine logs new entries
  always @(negedge clk) begin
    if (index_poll) begin
      poll_settled = entries_history[3];
      if (poll_settled > 0 && random_range(99) < 50) begin
        ix_rd = 1'b1;
        ix_addr = 8'(random_range((poll_settled - 1) / 2));
      end else begin
        ix_rd = 1'b0;
      end
    end
  end

  // Tell the SRAM models when no SRAM may be enabled: in scan mode, and once the engine has been idle,
  // with no input that starts work, for eight cycles
  always @(scan_mode) begin
    collar_checks_pkg::scan_held = scan_mode;
  end

  always @(posedge clk) begin
    if (rst_n && sts_idle && !bist_busy && !bist_start && !st_head && !st_valid && !ix_rd && !al_gnt &&
        !dr_credit && !ctl_flush && !ctl_frame_start) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
    end
  end

  always @(negedge clk) begin
    collar_checks_pkg::engine_quiet = quiet_cycles >= 8;
  end

  // Check the idle flag
  always @(posedge clk) begin
    if (rst_n && sts_idle && (coding.size() > 0 || granted.size() > 0) && cycle - last_command_cycle > 4) begin
      fail($sformatf("sts_idle high with %0d tiles coding and %0d to drain", coding.size(), granted.size()));
    end
  end

  // Check that bist_done stays low while BIST runs, and time the busy flag
  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_busy && !bist_busy_last) begin
        busy_rise_cycle = cycle;
        done_in_busy = 1'b0;
      end
      if (bist_busy && bist_done && !done_in_busy) begin
        fail($sformatf("bist_done high while bist_busy is high, %0d cycles into the run", cycle - busy_rise_cycle));
        done_in_busy = 1'b1;
      end
      if (!bist_busy && bist_busy_last) begin
        busy_fall_cycle = cycle;
        done_at_fall = bist_done;
      end
      bist_busy_last = bist_busy;
    end else begin
      bist_busy_last = 1'b0;
    end
  end

  // Helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    cycles(4);
    #(0.3 * clk_period);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end
    $finish;
  endtask

  task automatic reset_engine();
    rst_n = 1'b0;
    cycles(40);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    cycles(4);
  endtask

  task automatic start_frame(input int number);
    @(negedge clk);
    frame_number = number;
    ctl_frame_num = 16'(number);
    ctl_frame_start = 1'b1;
    @(negedge clk);
    ctl_frame_start = 1'b0;
    running_offset = 1 + random_range(1000);
    logged.delete();
  endtask

  task automatic push_command(input int tile, input int image, input int beats = TILE_BEATS);
    command_t command;
    command.tile = tile;
    command.image = image;
    command.beats = beats;
    commands.push_back(command);
  endtask

  // Wait until every command is sent, coded and drained
  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (commands.size() > 0 || jobs.size() > 0 || coding.size() > 0 || granted.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d commands, %0d pixel jobs, %0d coding and %0d draining after %0d cycles",
                       commands.size(), jobs.size(), coding.size(), granted.size(), limit));
        finish_run();
      end
    end
  endtask

  // Wait until the engine requests a drain and every tile sent so far is granted
  task automatic wait_drain_request(input int limit);
    int waited;
    waited = 0;
    while (!dr_req || commands.size() > 0 || jobs.size() > 0 || coding.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no drain request within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(input int limit = 200);
    int waited;
    waited = 0;
    while (!sts_idle) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("sts_idle low %0d cycles after the work ended", limit));
        return;
      end
    end
  endtask

  function automatic logic [63:0] expected_entry(input int e);
    logic [63:0] expected;
    expected = '0;
    expected[11:0] = 12'(logged[e].tile);
    expected[35:12] = 24'(logged[e].offset);
    expected[43:36] = 8'(logged[e].rows);
    expected[44] = 1'b1;
    return expected;
  endfunction

  // Compare the settled entries of a word read during logging
  function automatic void check_polled_word(input int word, input int settled, input logic [127:0] data);
    polled_reads++;
    for (int e = 2 * word; e < 2 * word + 2; e++) begin
      if (e < settled && e < logged.size()) begin
        polled_entries++;
        if (data[64 * (e % 2) +: 64] !== expected_entry(e)) begin
          fail($sformatf("index entry %0d read during logging is %h, expected %h", e, data[64 * (e % 2) +: 64],
                         expected_entry(e)));
        end
      end
    end
  endfunction

  // Read the index words of the logged entries and compare them
  task automatic check_index();
    int words;
    int count;
    logic [63:0] entry;
    logic [63:0] expected;
    count = logged.size();
    if (int'(sts_entries) != count) begin
      fail($sformatf("sts_entries is %0d, expected %0d", sts_entries, count));
    end
    words = (count + 1) / 2;
    for (int w = 0; w < 256; w++) begin
      index_seen[w] = 1'b0;
    end
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      ix_rd = 1'b1;
      ix_addr = 8'(w);
      if (random_range(3) == 0) begin
        @(negedge clk);
        ix_rd = 1'b0;
      end
    end
    @(negedge clk);
    ix_rd = 1'b0;
    cycles(6);
    for (int e = 0; e < count; e++) begin
      if (!index_seen[e / 2]) begin
        fail($sformatf("index word %0d never returned", e / 2));
        continue;
      end
      entry = index_words[e / 2][64 * (e % 2) +: 64];
      expected = expected_entry(e);
      if (entry !== expected) begin
        fail($sformatf("index entry %0d is %h, expected %h", e, entry, expected));
      end
    end
    $display("[%0.1f ns] index: %0d entries checked", $realtime, count);
  endtask

  // Tests

  // Every test image through the engine, a flush, strays and beats for other engines
  task automatic test_images();
    int order [$];
    int tile;
    watchdog_ns = 1000.0 + real'(image_count + 4) * 4000.0 * clk_period;

    reset_engine();
    start_frame(random_range(65535));
    for (int i = 0; i < image_count; i++) begin
      order.push_back(i);
    end
    shuffle(order);
    tile = random_range(100);

    // Code the first half with a slow drain
    drain_credit_pct = 30;
    for (int i = 0; i < order.size() / 2; i++) begin
      push_command(tile++, order[i]);
    end
    wait_drained(40000 + 4000 * order.size());
    wait_idle();

    // Send a beat with no tile
    $display("[%0.1f ns] engine: stray beat", $realtime);
    strays_pending = 1;
    cycles(30);
    if (pixel_credits != 4) begin
      fail("stray beat was not credited");
    end

    // Hold scan mode while a coded record waits for its drain, and read the index meanwhile. The collars
    // bypass the SRAMs, so the record and the entries must survive.
    $display("[%0.1f ns] engine: scan mode with a record waiting", $realtime);
    drain_credit_pct = 0;
    push_command(tile++, order[order.size() - 1]);
    wait_drain_request(20000);
    cycles(20);
    @(negedge clk);
    scan_mode = 1'b1;
    for (int i = 0; i < 64; i++) begin
      ix_rd = random_range(1);
      ix_addr = 8'(random_range(logged.size() / 2));
      @(negedge clk);
      if (!dr_req || al_req || dr_valid || int'(dr_rows) != granted[0].rows) begin
        fail($sformatf("in scan mode dr_req %b al_req %b dr_valid %b dr_rows %0d, expected the request held with %0d rows",
                       dr_req, al_req, dr_valid, dr_rows, granted[0].rows));
        break;
      end
    end
    ix_rd = 1'b0;
    scan_mode = 1'b0;
    cycles(4);

    // Drain the record and compare it with the model
    drain_credit_pct = 30;
    wait_drained(10000);
    wait_idle();

    // Flush a part-sent tile
    $display("[%0.1f ns] engine: flush", $realtime);
    push_command(tile++, order[0], 90);
    while (commands.size() > 0 || jobs[0].sent < 90) begin
      @(posedge clk);
    end
    cycles(300);
    @(negedge clk);
    ctl_flush = 1'b1;
    @(negedge clk);
    ctl_flush = 1'b0;
    jobs.delete();
    wait_idle();
    cycles(20);
    if (pixel_credits != 4 || command_credits != 1) begin
      fail($sformatf("after the flush the reader holds %0d pixel and %0d command credits", pixel_credits,
                     command_credits));
    end

    // Code the second half with a fast drain, reading the index while entries are logged
    drain_credit_pct = 100;
    for (int i = order.size() / 2; i < order.size(); i++) begin
      push_command(tile++, order[i]);
    end
    index_poll = 1'b1;
    wait_drained(40000 + 4000 * order.size());
    index_poll = 1'b0;
    @(negedge clk);
    ix_rd = 1'b0;
    wait_idle();
    cycles(4);
    $display("[%0.1f ns] engine: %0d tiles drained, %0d index reads during logging, %0d entries compared", $realtime,
             tiles_drained, polled_reads, polled_entries);
    if (polled_entries == 0) begin
      fail("no settled index entry was read during logging");
    end
    check_index();
  endtask

  // Send more than 512 tiles in one frame
  task automatic test_index_full();
    int flat;
    int tiles;
    watchdog_ns = 1000.0 + 3500.0 * real'(INDEX_ENTRIES + 2) * clk_period;

    flat = need_image("flat");
    tiles = INDEX_ENTRIES + 1;
    foreign_pct = 0;
    foreign_command_pct = 0;
    drain_credit_pct = 100;
    reset_engine();
    start_frame(16'h7A5C);
    for (int t = 0; t < tiles; t++) begin
      push_command(t, flat);
    end

    // Wait for 512 tiles and check that the last one stays out
    while (tiles_drained < INDEX_ENTRIES) begin
      @(posedge clk);
      if (cycle % 100000 == 0) begin
        $display("[%0.1f ns] engine: %0d tiles drained, %0d commands sent", $realtime, tiles_drained,
                 commands_sent);
      end
    end
    cycles(3000);
    if (commands_sent != INDEX_ENTRIES || commands.size() != 1) begin
      fail($sformatf("%0d commands accepted in one frame, expected %0d", commands_sent, INDEX_ENTRIES));
    end
    wait_idle();
    check_index();

    // Start the next frame to get the credit back
    start_frame(16'h7A5D);
    cycles(20);
    if (commands_sent != INDEX_ENTRIES + 1) begin
      fail("no command credit after the next frame start");
    end
    wait_drained(5000);
    wait_idle();
    check_index();
  endtask

  // Fill the tile buffer against a stopped drain, then reset in the middle of a fixed-mode tile
  task automatic test_stalls();
    int tile;
    int adversarial;
    int big [$];
    watchdog_ns = 150000.0 * clk_period;

    adversarial = need_image("advers");
    big = '{need_image("uniform", random_range(count_images("uniform") - 1)), need_image("natural"),
            need_image("uniform", random_range(count_images("uniform") - 1)), need_image("dark_hot")};
    reset_engine();
    start_frame(random_range(65535));
    tile = random_range(1000);

    // Hold every drain credit while four large tiles are sent
    $display("[%0.1f ns] engine: drain stopped", $realtime);
    drain_credit_pct = 0;
    foreach (big[i]) begin
      push_command(tile++, big[i]);
    end
    cycles(8000);

    // Check that the first record fills the buffer and holds back the second tile
    if (granted.size() != 1 || coding.size() + commands.size() != big.size() - 1) begin
      fail($sformatf("with the drain stopped, %0d tiles allocated and %0d waiting, expected 1 and %0d",
                     granted.size(), coding.size() + commands.size(), big.size() - 1));
    end
    if (jobs.size() == 0) begin
      fail("every pixel beat taken while the tile buffer is full");
    end

    // Drain a row now and then, so the coder stops and starts on single rows
    $display("[%0.1f ns] engine: slow drain", $realtime);
    drain_credit_pct = 4;
    while (tiles_drained < 2) begin
      @(posedge clk);
    end
    drain_credit_pct = 100;
    wait_drained(40000);
    wait_idle();
    check_index();

    // Reset the engine after a tile has switched to fixed mode and before it ends
    $display("[%0.1f ns] engine: reset in a fixed-mode tile", $realtime);
    drain_credit_pct = 70;
    push_command(tile++, adversarial);
    while (jobs.size() == 0 || jobs[0].sent < 160) begin
      @(posedge clk);
    end
    rst_n = 1'b0;
    cycles(40);
    commands.delete();
    jobs.delete();
    coding.delete();
    granted.delete();
    strays_pending = 0;
    #(0.3 * clk_period);
    rst_n = 1'b1;
    cycles(4);

    // Code the next tiles from a clean coder
    start_frame(random_range(65535));
    push_command(tile++, need_image("natural", 1));
    push_command(tile++, need_image("gradient"));
    push_command(tile++, adversarial);
    push_command(tile++, need_image("flat"));
    wait_drained(20000);
    wait_idle();
    check_index();
  endtask

  // Noise tiles back to back, with the stream full and every drain credit given at once
  task automatic test_noise();
    int tiles;
    int tile;
    int noise;
    longint first_cycle;
    realtime first_ns;
    real per_tile;
    tiles = 12;
    void'($value$plusargs("tiles=%d", tiles));
    if (tiles < 4) begin
      fail($sformatf("+tiles=%0d, at least 4 are needed", tiles));
      tiles = 4;
    end
    watchdog_ns = 1000.0 + real'(tiles + 2) * 4000.0 * clk_period;

    noise = count_images("uniform");
    foreign_pct = 100;
    foreign_command_pct = 1;
    drain_credit_pct = 100;
    reset_engine();
    start_frame(random_range(65535));
    tile = random_range(1000);
    for (int t = 0; t < tiles; t++) begin
      push_command(tile++, need_image("uniform", random_range(noise - 1)));
    end

    // Time the tiles between the first drain and the last but one, where coding and draining overlap
    while (tiles_drained < 1) begin
      @(posedge clk);
    end
    first_cycle = cycle;
    first_ns = $realtime;
    while (tiles_drained < tiles - 1) begin
      @(posedge clk);
    end
    per_tile = real'(cycle - first_cycle) / real'(tiles - 2);
    $display("[%0.1f ns] engine: %0d noise tiles, %0.1f cycles a tile in steady state", $realtime, tiles, per_tile);
    $display("FIGURE tile_cycles %0.1f", per_tile);
    $display("FIGURE power_start_ns %0.1f", first_ns);
    $display("FIGURE power_end_ns %0.1f", $realtime);

    // Eight engines at this pace must carry the 8.9 pixels a cycle of 4K at 1,000 frames a second
    if (per_tile > 8.0 * 4096.0 / 8.9) begin
      fail($sformatf("%0.1f cycles a noise tile, above the %0.1f that eight engines may take", per_tile,
                     8.0 * 4096.0 / 8.9));
    end
    wait_drained(5000);
    wait_idle();
    check_index();
  endtask

  // Start BIST and check its length, flags and result
  task automatic run_bist(input string label, input logic [6:0] expected, input int restart = 0,
                          input bit window = 1'b0);
    longint started;
    realtime start_ns;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    started = cycle;
    start_ns = $realtime;
    busy_rise_cycle = -1;
    busy_fall_cycle = -1;
    cycles(4);
    if (!bist_busy || busy_rise_cycle < 0) begin
      fail($sformatf("%s: bist_busy low four cycles after bist_start", label));
    end

    // Pulse bist_start again inside the run, which must ignore it and keep its length
    if (restart > 0) begin
      cycles(restart);
      $display("[%0.1f ns] %s: bist_start again %0d cycles into the run", $realtime, label, cycle - started);
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
    end
    while (busy_fall_cycle < 0) begin
      @(posedge clk);
      if (cycle - started > 2 * BIST_CYCLES) begin
        fail($sformatf("%s: BIST still busy %0d cycles after bist_start", label, cycle - started));
        return;
      end
    end
    $display("[%0.1f ns] %s: BIST busy for %0d cycles, fail %b done %b", $realtime, label,
             busy_fall_cycle - busy_rise_cycle, bist_fail, bist_done);

    // Mark the run as the window for power
    if (window) begin
      $display("FIGURE power_start_ns %0.1f", start_ns);
      $display("FIGURE power_end_ns %0.1f", $realtime);
    end

    // 5,120 March operations and two cycles to compare the last read
    if (busy_fall_cycle - busy_rise_cycle != BIST_CYCLES) begin
      fail($sformatf("%s: bist_busy high for %0d cycles, expected %0d", label, busy_fall_cycle - busy_rise_cycle,
                     BIST_CYCLES));
    end
    if (!done_at_fall) begin
      fail($sformatf("%s: bist_done low in the cycle bist_busy fell", label));
    end
    if (bist_fail !== expected) begin
      fail($sformatf("%s: BIST fail %b, expected %b", label, bist_fail, expected));
    end
    cycles(20);
    if (!bist_done || bist_busy || bist_fail !== expected) begin
      fail($sformatf("%s: 20 cycles after the run busy %b done %b fail %b, expected fail %b", label, bist_busy,
                     bist_done, bist_fail, expected));
    end
  endtask

  // March C- on all seven macros, a stuck-at fault if one is given, an abort and a run after it
  task automatic test_bist();
    string fault;
    string macros [7];
    logic [6:0] expected;
    watchdog_ns = 30000.0 * clk_period;

    macros = '{"u_tb0", "u_tb1", "u_tb2", "u_tb3", "u_ix", "u_rb0", "u_rb1"};
    fault = "";
    expected = '0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      foreach (macros[m]) begin
        for (int i = 0; i + macros[m].len() <= fault.len(); i++) begin
          if (fault.substr(i, i + macros[m].len() - 1) == macros[m]) begin
            expected[m] = 1'b1;
          end
        end
      end
      if (expected == '0) begin
        fail($sformatf("+sram_fault=%s names no macro of the bench's list", fault));
      end
    end

    reset_engine();
    if (bist_done || bist_busy) begin
      fail($sformatf("after reset: bist_busy %b bist_done %b", bist_busy, bist_done));
    end
    run_bist("first run", expected, 0, 1'b1);

    // Abort a second run; an aborted run never shows done
    $display("[%0.1f ns] engine: abort a BIST run", $realtime);
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles(2000);
    if (!bist_busy || bist_done) begin
      fail($sformatf("second run: busy %b done %b", bist_busy, bist_done));
    end
    @(negedge clk);
    bist_abort = 1'b1;
    cycles(8);
    if (bist_busy) begin
      fail("bist_busy high eight cycles after bist_abort");
    end
    @(negedge clk);
    bist_abort = 1'b0;
    cycles(40);
    if (bist_busy || bist_done) begin
      fail($sformatf("after the abort: busy %b done %b", bist_busy, bist_done));
    end
    wait_idle();

    // Run again in full after the abort, with a second start after the row buffers' shorter run
    run_bist("run after the abort", expected, 3900 + random_range(1000));

    // Code a tile after BIST when the macros are sound
    if (expected == '0) begin
      start_frame(3);
      push_command(9, need_image("natural"));
      wait_drained(6000);
      wait_idle();
      check_index();
    end
  endtask

  // Run the test named by +test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    load();
    engine_id = 3'(random_range(7));
    $display("engine test %s, seed %0d, engine %0d, clk period %0.3f ns", test_name, seed, engine_id, clk_period);
    #1;
    case (test_name)
      "images":      test_images();
      "index_full":  test_index_full();
      "bist":        test_bist();
      "stalls":      test_stalls();
      "noise":       test_noise();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    $display("engine test %s done at %0.1f ns", test_name, $realtime);
    finish_run();
  end

endmodule
