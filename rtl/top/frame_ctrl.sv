// Frame control

module frame_ctrl #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Configuration from the registers
  input  logic                        cfg_enable,
  input  logic [7:0]                  cfg_engine_en,
  input  logic [39:12]                cfg_frame_base,
  input  logic [5:0]                  cfg_tiles_across,
  input  logic [6:0]                  cfg_tiles_down,
  input  logic [23:0]                 cfg_inactivity,
  input  logic                        ctl_abort,

  // Copy taken when a frame opens
  output logic [NUM_ENGINES-1:0]      engine_en,
  output logic [39:12]                frame_base,
  output logic [5:0]                  tiles_across,
  output logic [6:0]                  tiles_down,
  output logic [12:0]                 tiles,
  output logic [10:0]                 table_beats,
  output logic [15:0]                 frame_num,
  output logic [2:0]                  reason,

  // Input stage
  output logic                        open_en,
  output logic                        dispatch_en,
  output logic                        flush,
  output logic                        hold_credits,
  input  logic                        acc_any,
  input  logic                        acc_open,
  input  logic                        acc_dispatch,
  input  logic                        acc_last,
  input  logic                        offered_first,
  input  logic                        forwarded,
  input  logic                        owed_any,
  input  logic                        reader_waits,
  input  logic                        choice_held,
  input  logic                        all_full,

  // Engines, allocator, writer and merge unit
  input  logic [NUM_ENGINES-1:0]      engines_idle,
  output logic                        alloc_en,
  output logic                        alloc_load,
  output logic [23:0]                 alloc_start,
  input  logic [23:0]                 end_offset,
  input  logic                        drained,
  output logic                        merge_start,
  input  logic                        merge_table_done,
  input  logic                        merge_done,
  input  logic [12:0]                 merge_missing,
  input  logic [12:0]                 merge_duplicate,

  // Memory BIST
  input  logic                        bist_start_req,
  input  logic                        bist_clear_req,
  input  logic                        bist_abort_req,
  output logic                        bist_start,
  input  logic [NUM_ENGINES-1:0]      bist_busy,
  input  logic [NUM_ENGINES-1:0]      bist_done,
  input  logic [NUM_ENGINES-1:0][6:0] bist_fail,
  output logic [66:0]                 bist_status,

  // Status
  output logic [2:0]                  sts_frame_state,
  output logic                        sts_bist_busy,
  output logic                        evt_frame_done,
  output logic                        evt_bist_done,
  output logic [15:0]                 sts_frame_count,
  output logic [15:0]                 sts_last_missing,
  output logic [15:0]                 sts_last_duplicate,
  output logic [23:0]                 sts_last_end,
  output logic [7:0]                  sts_last_reason
);

  typedef enum logic [2:0] {
    FRAME_IDLE     = 3'd0,
    FRAME_ACTIVE   = 3'd1,
    FRAME_STOPPING = 3'd2,
    FRAME_FLUSHING = 3'd3,
    FRAME_MERGING  = 3'd4,
    FRAME_HEADER   = 3'd5
  } state_t;

  localparam logic [2:0] REASON_DONE       = 3'd1;
  localparam logic [2:0] REASON_FIRST      = 3'd2;
  localparam logic [2:0] REASON_ABORT      = 3'd3;
  localparam logic [2:0] REASON_INACTIVITY = 3'd4;
  localparam logic [2:0] REASON_FULL       = 3'd5;

  state_t      state;
  logic [23:0] inactivity;
  logic [6:0]  rows_left;
  logic        counting;
  logic [5:0]  column;
  logic [6:0]  row;
  logic [5:0]  column_now;
  logic [6:0]  row_now;
  logic        last_position;
  logic [23:0] quiet_cycles;
  logic        counting_quiet;
  logic        timeout;
  logic        stop_now;
  logic [4:0]  settle;
  logic        all_idle;

  logic        bist_claim;
  logic        bist_running;
  logic [3:0]  bist_settle;
  logic        bist_refused;
  logic        bist_aborted;
  logic        bist_masked;
  logic        bist_ok;

  assign all_idle = &engines_idle;

  // Copy the frame registers while no frame is open
  // The copy stops with the input stage's choice of engine (choice_held is its cmd_ready), so a
  // frame keeps the set from which its first command's engine was picked.
  always_ff @(posedge clk) begin
    if ((state == FRAME_IDLE) && !acc_open && !choice_held) begin
      engine_en    <= cfg_engine_en[NUM_ENGINES-1:0];
      frame_base   <= cfg_frame_base;
      tiles_across <= cfg_tiles_across;
      tiles_down   <= cfg_tiles_down;
      inactivity   <= cfg_inactivity;
    end
  end

  // Count the frame's tiles, one tile row a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles      <= '0;
      rows_left  <= '0;
      counting   <= 1'b0;
      alloc_load <= 1'b0;
    end else begin
      alloc_load <= counting && (rows_left == '0);
      if (acc_open) begin
        tiles     <= '0;
        rows_left <= tiles_down;
        counting  <= 1'b1;
      end else if (rows_left != '0) begin
        tiles     <= tiles + {7'd0, tiles_across};
        rows_left <= rows_left - 7'd1;
      end else begin
        counting <= 1'b0;
      end
    end
  end

  assign table_beats = 11'((tiles + 13'd3) >> 2);
  assign alloc_start = {13'd0, table_beats} + 24'd1;

  // Follow the tile position to find the frame's last command
  assign column_now    = acc_open ? 6'd0 : column;
  assign row_now       = acc_open ? 7'd0 : row;
  assign last_position = (column_now == tiles_across - 6'd1) && (row_now == tiles_down - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row    <= '0;
    end else if (acc_dispatch) begin
      if (column_now == tiles_across - 6'd1) begin
        column <= '0;
        row    <= row_now + 7'd1;
      end else begin
        column <= column_now + 6'd1;
        row    <= row_now;
      end
    end
  end

  // Time out when no beat is forwarded while beats are owed
  // A cycle counts only while the reader holds a credit of every owed engine, so an engine stalled
  // behind the AXI writer, which keeps the reader's credits, never times a frame out.
  assign counting_quiet = ((state == FRAME_ACTIVE) || (state == FRAME_STOPPING)) && owed_any && !forwarded &&
                          !reader_waits;

  always_ff @(posedge clk) begin
    if (!rst_n || !counting_quiet) begin
      quiet_cycles <= '0;
    end else begin
      quiet_cycles <= quiet_cycles + 24'd1;
    end
  end

  assign timeout  = counting_quiet && (inactivity != '0) && (quiet_cycles == inactivity);
  assign stop_now = ctl_abort || timeout || offered_first || all_full;

  // Gate command acceptance
  assign open_en     = (state == FRAME_IDLE) && cfg_enable && !bist_running && !bist_claim && !bist_start_req;
  assign dispatch_en = (state == FRAME_ACTIVE) && cfg_enable && !stop_now;
  assign alloc_en    = ((state == FRAME_ACTIVE) || (state == FRAME_STOPPING)) && !counting;

  // Run the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= FRAME_IDLE;
      reason         <= '0;
      settle         <= '0;
      flush          <= 1'b0;
      merge_start    <= 1'b0;
      evt_frame_done <= 1'b0;
      frame_num      <= '0;
    end else begin
      flush          <= 1'b0;
      merge_start    <= 1'b0;
      evt_frame_done <= 1'b0;
      case (state)
        FRAME_IDLE: begin
          if (acc_open) begin
            state <= FRAME_ACTIVE;
          end
          if (acc_open && acc_last) begin
            state  <= FRAME_STOPPING;
            reason <= REASON_DONE;
          end else if (acc_open && last_position) begin
            state  <= FRAME_STOPPING;
            reason <= REASON_DONE;
          end
        end
        FRAME_ACTIVE: begin
          if (ctl_abort) begin
            state  <= FRAME_FLUSHING;
            reason <= REASON_ABORT;
          end else if (timeout) begin
            state  <= FRAME_FLUSHING;
            reason <= REASON_INACTIVITY;
          end else if (acc_dispatch && (acc_last || last_position)) begin
            state  <= FRAME_STOPPING;
            reason <= REASON_DONE;
          end else if (offered_first) begin
            state  <= FRAME_STOPPING;
            reason <= REASON_FIRST;
          end else if (all_full) begin
            state  <= FRAME_STOPPING;
            reason <= REASON_FULL;
          end
          settle <= '0;
        end
        FRAME_STOPPING: begin
          if (ctl_abort) begin
            state  <= FRAME_FLUSHING;
            reason <= REASON_ABORT;
          end else if (timeout) begin
            state  <= FRAME_FLUSHING;
            reason <= REASON_INACTIVITY;
          end else if (!owed_any && all_idle && drained && !counting) begin
            state       <= FRAME_MERGING;
            merge_start <= 1'b1;
          end
          settle <= '0;
        end
        FRAME_FLUSHING: begin
          // Flush one cycle after the allocator stops, so every grant reaches its engine first
          flush <= (settle == '0);
          if (settle != '1) begin
            settle <= settle + 5'd1;
          end else if (all_idle && drained && !counting) begin
            state       <= FRAME_MERGING;
            merge_start <= 1'b1;
          end
        end
        FRAME_MERGING: begin
          if (merge_table_done) begin
            state <= FRAME_HEADER;
          end
        end
        FRAME_HEADER: begin
          if (merge_done) begin
            state          <= FRAME_IDLE;
            evt_frame_done <= 1'b1;
            frame_num      <= frame_num + 16'd1;
          end
        end
        default: begin
          state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // Keep the last closed frame's results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_last_missing   <= '0;
      sts_last_duplicate <= '0;
      sts_last_end       <= '0;
      sts_last_reason    <= '0;
    end else if ((state == FRAME_HEADER) && merge_done) begin
      sts_last_missing   <= {3'd0, merge_missing};
      sts_last_duplicate <= {3'd0, merge_duplicate};
      sts_last_end       <= end_offset;
      sts_last_reason    <= {5'd0, reason};
    end
  end

  assign sts_frame_state = state;
  assign sts_frame_count = frame_num;

  // Start BIST only while the encoder is idle
  // The request first holds cmd_ready low for a cycle, so a command accepted in the request's own
  // cycle is seen before the decision and the start is refused.
  assign bist_ok = (state == FRAME_IDLE) && !acc_any && all_idle && drained && !bist_abort_req && !bist_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_claim    <= 1'b0;
      bist_start    <= 1'b0;
      bist_running  <= 1'b0;
      bist_settle   <= '0;
      bist_refused  <= 1'b0;
      bist_aborted  <= 1'b0;
      bist_masked   <= 1'b0;
      evt_bist_done <= 1'b0;
    end else begin
      bist_claim    <= bist_start_req;
      bist_start    <= 1'b0;
      evt_bist_done <= 1'b0;
      if (bist_clear_req) begin
        bist_refused <= 1'b0;
        bist_aborted <= 1'b0;
        bist_masked  <= 1'b1;
      end
      if (bist_claim) begin
        if (bist_ok) begin
          bist_start   <= 1'b1;
          bist_running <= 1'b1;
          bist_settle  <= '0;
          bist_refused <= 1'b0;
          bist_aborted <= 1'b0;
          bist_masked  <= 1'b0;
        end else begin
          bist_refused <= 1'b1;
        end
      end else if (bist_running) begin
        // Wait for the engines' busy flags to arrive before watching them fall
        if (bist_settle != '1) begin
          bist_settle <= bist_settle + 4'd1;
        end else if (!(|bist_busy)) begin
          bist_running  <= 1'b0;
          evt_bist_done <= 1'b1;
        end
        if (bist_abort_req) begin
          bist_aborted <= 1'b1;
        end
      end
    end
  end

  assign hold_credits  = bist_running;
  assign sts_bist_busy = bist_running;

  // Assemble MBIST_STATUS
  always_comb begin
    bist_status = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      bist_status[7*e +: 7] = bist_masked ? 7'd0 : bist_fail[e];
      bist_status[56 + e]   = bist_done[e] && !bist_masked;
    end
    bist_status[64] = bist_running;
    bist_status[65] = bist_refused;
    bist_status[66] = bist_aborted;
  end

endmodule
