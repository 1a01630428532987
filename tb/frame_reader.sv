// Frame reader model

`timescale 1ns/1ps

module frame_reader
  import test_data_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic [11:0]        cmd_tile,
  output logic               cmd_first,
  output logic               cmd_last,
  input  logic [2:0]         cmd_engine,

  output logic               pix_valid,
  output logic [2:0]         pix_tag,
  output logic [191:0]       pix_data,
  input  logic [ENGINES-1:0] pix_credit,

  output logic               dispatch_valid,
  output logic [11:0]        dispatch_tile,
  output logic [2:0]         dispatch_engine,
  output logic               dispatch_first,
  output logic               dispatch_last,
  output int                 dispatch_image,
  output int                 dispatch_beats,
  output logic               stray_valid,
  output logic [2:0]         stray_engine
);

  typedef struct {
    int tile;
    bit first;
    bit last;
    int image;
    int beats;
  } command_t;

  typedef struct {
    int tile;
    int image;
    int beats;
    int sent;
  } job_t;

  command_t commands [$];
  job_t     jobs [ENGINES][$];
  int       credits [ENGINES];
  int       strays [ENGINES];
  int       last_engine = ENGINES - 1;

  // Controls set by the test
  bit       commands_on = 1'b1;
  bit       pixels_on = 1'b1;
  int       pixel_idle_pct = 0;
  int       command_gap_max = 0;
  bit       offer_at_release = 1'b0;
  bit       withdraw = 1'b0;
  int       stray_at_release = -1;

  // Statistics read by the test
  longint   cycle = 0;
  longint   first_offer_cycle = -1;
  real      first_offer_ns = 0.0;
  longint   accepted = 0;
  longint   beats_sent = 0;
  longint   strays_sent = 0;
  int       engine_use [ENGINES];

  int       reset_edges = 0;
  int       gap = 0;

  initial begin
    cmd_valid = 1'b0;
    cmd_tile = '0;
    cmd_first = 1'b0;
    cmd_last = 1'b0;
    pix_valid = 1'b0;
    pix_tag = '0;
    pix_data = '0;
    dispatch_valid = 1'b0;
    dispatch_tile = '0;
    dispatch_engine = '0;
    dispatch_first = 1'b0;
    dispatch_last = 1'b0;
    dispatch_image = 0;
    dispatch_beats = 0;
    stray_valid = 1'b0;
    stray_engine = '0;
    for (int e = 0; e < ENGINES; e++) begin
      credits[e] = 4;
      strays[e] = 0;
      engine_use[e] = 0;
    end
  end

  // Queue one tile command
  function automatic void push_command(input int tile, input bit first, input bit last,
                                       input int image, input int beats = TILE_BEATS);
    command_t command;
    command.tile = tile;
    command.first = first;
    command.last = last;
    command.image = image;
    command.beats = beats;
    commands.push_back(command);
  endfunction

  // Queue stray beats for an engine
  function automatic void push_strays(input int engine, input int count);
    strays[engine] += count;
  endfunction

  // Forget every beat not yet sent
  function automatic void drop_pending();
    for (int e = 0; e < ENGINES; e++) begin
      jobs[e].delete();
      strays[e] = 0;
    end
  endfunction

  // Forget queued commands
  function automatic void drop_commands();
    commands.delete();
  endfunction

  // Count beats still to send
  function automatic int beats_pending();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++) begin
      count += strays[e];
      foreach (jobs[e][j]) begin
        count += jobs[e][j].beats - jobs[e][j].sent;
      end
    end
    return count;
  endfunction

  // Check that every credit is back
  function automatic bit credits_home();
    for (int e = 0; e < ENGINES; e++) begin
      if (credits[e] != 4) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [191:0] random_beat();
    logic [191:0] value;
    for (int i = 0; i < 6; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // Offer the head command
  function automatic void offer_head();
    cmd_valid <= 1'b1;
    cmd_tile <= 12'(commands[0].tile);
    cmd_first <= commands[0].first;
    cmd_last <= commands[0].last;
    if (first_offer_cycle < 0) begin
      first_offer_cycle = cycle;
      first_offer_ns = $realtime;
    end
  endfunction

  // Forget the tiles of the engines when reset starts
  always @(negedge rst_n) begin
    drop_pending();
  end

  // Drive the first cycle after the reset release
  always @(posedge rst_n) begin
    for (int e = 0; e < ENGINES; e++) begin
      credits[e] = 4;
    end
    if (offer_at_release && commands_on && commands.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_tile = 12'(commands[0].tile);
      cmd_first = commands[0].first;
      cmd_last = commands[0].last;
      if (first_offer_cycle < 0) begin
        first_offer_cycle = cycle;
        first_offer_ns = $realtime;
      end
    end
    if (stray_at_release >= 0) begin
      credits[stray_at_release]--;
      pix_valid = 1'b1;
      pix_tag = 3'(stray_at_release);
      pix_data = random_beat();
      stray_valid = 1'b1;
      stray_engine = 3'(stray_at_release);
      strays_sent++;
      stray_at_release = -1;
    end
  end

  always @(posedge clk) begin
    int pick;
    int engine;
    cycle++;
    dispatch_valid <= 1'b0;
    stray_valid <= 1'b0;

    if (!rst_n) begin
      // Hold in reset
      if (reset_edges >= 1 && cmd_ready) begin
        fail("cmd_ready high while rst_n is low");
      end
      if (reset_edges >= 1 && pix_credit != '0) begin
        fail($sformatf("pix_credit %b while rst_n is low", pix_credit));
      end
      reset_edges++;
      for (int e = 0; e < ENGINES; e++) begin
        credits[e] = 4;
      end
      // Withdraw the command in reset and offer it again at the release
      pix_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      reset_edges = 0;

      // Take returned credits
      for (int e = 0; e < ENGINES; e++) begin
        if (pix_credit[e]) begin
          credits[e]++;
          if (credits[e] > 4) begin
            fail($sformatf("engine %0d returned a pixel credit that the reader does not owe", e));
            credits[e] = 4;
          end
        end
      end

      // Complete the command handshake
      if (cmd_valid && cmd_ready) begin
        engine = int'(cmd_engine);
        if (commands.size() == 0) begin
          fail("command accepted with an empty queue");
        end else begin
          if (jobs[engine].size() >= 2) begin
            fail($sformatf("tile %0d dispatched to engine %0d, which still holds two tiles with beats owed",
                           commands[0].tile, engine));
          end
          if (commands[0].beats > 0) begin
            job_t job;
            job.tile = commands[0].tile;
            job.image = commands[0].image;
            job.beats = commands[0].beats;
            job.sent = 0;
            jobs[engine].push_back(job);
          end
          dispatch_valid <= 1'b1;
          dispatch_tile <= 12'(commands[0].tile);
          dispatch_engine <= 3'(engine);
          dispatch_first <= commands[0].first;
          dispatch_last <= commands[0].last;
          dispatch_image <= commands[0].image;
          dispatch_beats <= commands[0].beats;
          engine_use[engine]++;
          accepted++;
          void'(commands.pop_front());
        end
        cmd_valid <= 1'b0;
        gap = (command_gap_max > 0) ? random_range(command_gap_max) : 0;
        if (commands_on && commands.size() > 0 && gap == 0) begin
          offer_head();
        end
      end else if (withdraw) begin
        cmd_valid <= 1'b0;
      end else if (!cmd_valid) begin
        if (gap > 0) begin
          gap--;
        end else if (commands_on && commands.size() > 0) begin
          offer_head();
        end
      end

      // Pick the next beat, round robin over engines with a credit
      pick = -1;
      if (pixels_on && (pixel_idle_pct == 0 || random_range(99) >= pixel_idle_pct)) begin
        for (int i = 1; i <= ENGINES; i++) begin
          engine = (last_engine + i) % ENGINES;
          if (credits[engine] > 0) begin
            if (jobs[engine].size() > 0) begin
              if (jobs[engine][0].sent < jobs[engine][0].beats) begin
                pick = engine;
                break;
              end
            end else if (strays[engine] > 0) begin
              pick = engine;
              break;
            end
          end
        end
      end

      // Send it
      if (pick >= 0) begin
        last_engine = pick;
        credits[pick]--;
        pix_valid <= 1'b1;
        pix_tag <= 3'(pick);
        if (jobs[pick].size() > 0) begin
          pix_data <= beat_of(jobs[pick][0].image, jobs[pick][0].sent);
          jobs[pick][0].sent++;
          beats_sent++;
          if (jobs[pick][0].sent == TILE_BEATS) begin
            void'(jobs[pick].pop_front());
          end
        end else begin
          pix_data <= random_beat();
          strays[pick]--;
          strays_sent++;
          stray_valid <= 1'b1;
          stray_engine <= 3'(pick);
        end
      end else begin
        pix_valid <= 1'b0;
      end
    end
  end

endmodule
