// Input stage

module input_stage #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Tile commands
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [11:0]                 cmd_tile,
  input  logic                        cmd_first,
  input  logic                        cmd_last,
  output logic [2:0]                  cmd_engine,

  // Pixels
  input  logic                        pix_valid,
  input  logic [2:0]                  pix_tag,
  input  logic [191:0]                pix_data,
  output logic [NUM_ENGINES-1:0]      pix_credit,

  // Frame control
  input  logic                        open_en,
  input  logic                        dispatch_en,
  input  logic [NUM_ENGINES-1:0]      engine_en,
  input  logic [NUM_ENGINES-1:0]      cfg_engine_en,
  input  logic                        frame_end,
  input  logic                        flush,
  input  logic                        hold_credits,
  output logic                        acc_any,
  output logic                        acc_open,
  output logic                        acc_dispatch,
  output logic                        acc_last,
  output logic                        offered_first,
  output logic                        forwarded,
  output logic                        owed_any,
  output logic                        reader_waits,
  output logic                        all_full,

  // Dropped beats
  input  logic                        drop_clear,
  output logic [15:0]                 dropped_total,
  output logic [15:0]                 dropped_frame,

  // Stream to the first column stage
  output logic                        st_valid,
  output logic [2:0]                  st_tag,
  output logic [191:0]                st_data,
  output logic                        st_head,
  output logic [2:0]                  st_head_tag,
  output logic [11:0]                 st_head_tile,
  output logic                        st_frame_start,

  // Credits from the first column stage
  input  logic [NUM_ENGINES-1:0]      cmd_credit_in,
  input  logic [NUM_ENGINES-1:0]      pix_credit_in
);

  typedef enum logic [1:0] {
    MODE_DISCARD  = 2'd0,
    MODE_OPEN     = 2'd1,
    MODE_DISPATCH = 2'd2
  } mode_t;

  logic                             accept;
  logic                             cmd_valid_q;
  logic                             cmd_accept_q;
  logic [11:0]                      cmd_tile_q;
  logic                             cmd_first_q;
  logic                             cmd_last_q;
  logic [1:0]                       holdoff;
  mode_t                            mode_q;
  mode_t                            mode_next;
  logic [2:0]                       engine_q;
  logic                             ready_next;

  logic [NUM_ENGINES-1:0]           credit;
  logic [NUM_ENGINES-1:0]           spend;
  logic [12:0]                      dispatched;
  logic [3:0]                       enabled;
  logic [NUM_ENGINES-1:0]           avail;
  logic [2:0]                       last_engine;
  logic [2:0]                       pick;
  logic                             pick_found;

  logic                             pix_valid_q;
  logic [NUM_ENGINES-1:0]           pix_hit_q;
  logic [NUM_ENGINES-1:0][9:0]      owed;
  logic [NUM_ENGINES-1:0]           owed_nonzero;
  logic [NUM_ENGINES-1:0]           forward;
  logic [NUM_ENGINES-1:0]           drop_hit;
  logic                             drop;
  logic [NUM_ENGINES-1:0][2:0]      pending;
  logic [NUM_ENGINES-1:0]           send;
  logic [NUM_ENGINES-1:0][2:0]      held;
  logic [NUM_ENGINES-1:0]           starved;
  logic                             waits_q;

  // Register the command pins
  assign accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q  <= 1'b0;
      cmd_accept_q <= 1'b0;
    end else begin
      cmd_valid_q  <= cmd_valid;
      cmd_accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    cmd_tile_q  <= cmd_tile;
    cmd_first_q <= cmd_first;
    cmd_last_q  <= cmd_last;
  end

  // Pick round robin from the engine after the last one chosen
  // A frame's first command is picked from the live ENGINE_EN, which the frame control copies with
  // the same enable as the choice below, so the command and its frame follow one register set.
  assign avail = credit & (open_en ? cfg_engine_en : engine_en);

  always_comb begin
    pick       = last_engine;
    pick_found = 1'b0;
    for (int step = 1; step <= NUM_ENGINES; step++) begin
      if (!pick_found && avail[(int'(last_engine) + step) % NUM_ENGINES]) begin
        pick       = 3'((int'(last_engine) + step) % NUM_ENGINES);
        pick_found = 1'b1;
      end
    end
  end

  // Examine the offered command for the next cycle
  // cmd_ready is raised only for a command seen in the previous cycle, and stays low for two
  // cycles after an acceptance, so the decision always uses settled credits and frame state.
  always_comb begin
    ready_next = 1'b0;
    mode_next  = MODE_DISPATCH;
    if (open_en) begin
      ready_next = !cmd_first || pick_found;
      mode_next  = MODE_DISCARD;
      if (cmd_first) begin
        mode_next = MODE_OPEN;
      end
    end else if (dispatch_en) begin
      ready_next = !cmd_first && pick_found;
    end
    ready_next = ready_next && cmd_valid && !accept && (holdoff <= 2'd1);
  end

  // Hold the choice while cmd_ready is high
  // The enable is cmd_ready rather than the acceptance, which keeps cmd_valid off these paths.
  // cmd_ready is only raised from a cycle without acceptance, so the held choice is the one
  // offered, and it stays in place for the cycle after an acceptance.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready  <= 1'b0;
      cmd_engine <= '0;
      engine_q   <= '0;
      mode_q     <= MODE_DISCARD;
      holdoff    <= '0;
    end else begin
      cmd_ready <= ready_next;
      if (accept) begin
        holdoff <= 2'd2;
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 2'd1;
      end
      if (!cmd_ready) begin
        mode_q     <= mode_next;
        cmd_engine <= (mode_next == MODE_DISCARD) ? 3'd0 : pick;
        engine_q   <= pick;
      end
    end
  end

  // Act on the accepted command
  assign acc_any        = cmd_accept_q;
  assign acc_open       = cmd_accept_q && (mode_q == MODE_OPEN);
  assign acc_dispatch   = cmd_accept_q && (mode_q != MODE_DISCARD);
  assign acc_last       = cmd_last_q;
  assign offered_first  = cmd_valid_q && cmd_first_q && !cmd_accept_q;
  assign st_frame_start = acc_open || frame_end;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      spend[e] = acc_dispatch && (int'(engine_q) == e);
    end
  end

  // Send the command beat one cycle after the frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_head     <= 1'b0;
      last_engine <= 3'(NUM_ENGINES - 1);
    end else begin
      st_head <= acc_dispatch;
      if (acc_dispatch) begin
        last_engine <= engine_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    st_head_tag  <= engine_q;
    st_head_tile <= cmd_tile_q;
  end

  // Track command credits
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        credit[e] <= 1'b1;
      end else begin
        credit[e] <= cmd_credit_in[e] || (credit[e] && !spend[e]);
      end
    end
  end

  // Count tiles dispatched in the frame
  // No engine takes more than 512 tiles of a frame, so every enabled index is full exactly when
  // the count reaches 512 for each enabled engine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched <= '0;
    end else if (acc_open) begin
      dispatched <= 13'd1;
    end else if (acc_dispatch) begin
      dispatched <= dispatched + 13'd1;
    end
  end

  always_comb begin
    enabled = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      enabled = enabled + {3'd0, engine_en[e]};
    end
  end

  assign all_full = (dispatched[12:9] == enabled) && (dispatched[8:0] == '0);

  // Register the pixel pins
  // These registers run through reset. A beat in the first cycle after rst_n rises is still held
  // here on the last edge of the synchronised reset, and the reset values below count it as a drop,
  // because the reader already owns four credits again.
  always_ff @(posedge clk) begin
    pix_valid_q <= pix_valid;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      pix_hit_q[e] <= pix_valid && (int'(pix_tag) == e);
    end
  end

  always_ff @(posedge clk) begin
    st_tag  <= pix_tag;
    st_data <= pix_data;
  end

  // Forward a beat only while its engine is owed one
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      owed_nonzero[e] = |owed[e];
      forward[e]      = pix_hit_q[e] && owed_nonzero[e];
      drop_hit[e]     = pix_hit_q[e] && !owed_nonzero[e];
    end
  end

  assign st_valid = |forward;
  assign drop     = pix_valid_q && !st_valid;
  assign owed_any = |owed_nonzero;

  // Count the credits that the reader holds, four an engine after rst_n
  // A beat that arrives without a credit is not counted, so the count never wraps.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        held[e] <= 3'd4 - {2'd0, pix_hit_q[e]};
      end else begin
        held[e] <= held[e] + {2'd0, pix_credit[e]} - {2'd0, pix_hit_q[e] && (held[e] != '0)};
      end
    end
  end

  // Flag an owed engine of which the reader holds no credit
  // held lags the pins by a cycle for beats, so the beat in pix_hit_q is taken off here.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      starved[e] = owed_nonzero[e] && (held[e] <= {2'd0, pix_hit_q[e]});
    end
  end

  // Delay the flag to the time-out's view of the pins, where a forwarded beat appears two cycles late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waits_q      <= 1'b0;
      reader_waits <= 1'b0;
    end else begin
      waits_q      <= |starved;
      reader_waits <= waits_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n || flush) begin
        owed[e] <= '0;
      end else begin
        owed[e] <= owed[e] + (spend[e] ? 10'd256 : 10'd0) - (forward[e] ? 10'd1 : 10'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarded <= 1'b0;
    end else begin
      forwarded <= st_valid;
    end
  end

  // Count dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_total <= {15'd0, pix_valid_q};
      dropped_frame <= {15'd0, pix_valid_q};
    end else begin
      if (drop && (dropped_total != 16'hFFFF)) begin
        dropped_total <= dropped_total + 16'd1;
      end
      if (drop_clear) begin
        dropped_frame <= {15'd0, drop};
      end else if (drop && (dropped_frame != 16'hFFFF)) begin
        dropped_frame <= dropped_frame + 16'd1;
      end
    end
  end

  // Return pixel credits
  // A dropped beat's credit waits in pending when the engine returns one in the same cycle, and
  // every credit waits while BIST runs.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      send[e] = !hold_credits && (pix_credit_in[e] || (pending[e] != '0));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        pending[e]    <= {2'd0, pix_hit_q[e]};
        pix_credit[e] <= 1'b0;
      end else begin
        pending[e]    <= pending[e] + {2'd0, drop_hit[e]} + {2'd0, pix_credit_in[e]} - {2'd0, send[e]};
        pix_credit[e] <= send[e];
      end
    end
  end

endmodule
