// AXI writer

module axi_writer #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [39:12]                frame_base,

  // Drain requests and credits, through the column stages
  input  logic [NUM_ENGINES-1:0]      dr_req,
  input  logic [NUM_ENGINES-1:0][7:0] dr_rows,
  output logic                        dr_credit,
  output logic [2:0]                  dr_credit_engine,
  input  logic                        dr_valid,
  input  logic                        dr_desc,
  input  logic [255:0]                dr_data,

  // Merge unit port
  input  logic                        rec_start,
  input  logic                        rec_header,
  input  logic [10:0]                 rec_beats,
  input  logic                        lane_valid,
  input  logic [63:0]                 lane_data,
  output logic                        rec_ready,
  output logic                        space,
  output logic                        drained,
  output logic                        quiet,

  // Write responses
  output logic                        axi_error,
  output logic [15:0]                 axi_errors,

  // AXI4 write master
  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,
  output logic [39:0]                 m_axi_awaddr,
  output logic [7:0]                  m_axi_awlen,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,
  output logic [255:0]                m_axi_wdata,
  output logic                        m_axi_wlast,
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,
  input  logic [1:0]                  m_axi_bresp
);

  // Eleven buffer slots and the stage register make the 12-beat W buffer
  localparam int SLOTS      = 11;
  localparam int ENTRIES    = SLOTS + 1;
  localparam int BURSTS     = 4;
  localparam int OUTSTANDING = 16;

  typedef enum logic [1:0] {
    GRANT_IDLE   = 2'd0,
    GRANT_LOAD   = 2'd1,
    GRANT_ENGINE = 2'd2,
    GRANT_MERGE  = 2'd3
  } grant_t;

  grant_t                 grant;
  logic [2:0]             grant_engine;
  logic [2:0]             last_engine;
  logic [2:0]             pick;
  logic                   pick_found;
  logic [8:0]             credits_left;
  logic [10:0]            beats_left;
  logic [1:0]             lane;
  logic [3:0]             used;
  logic                   issue;
  logic                   desc_in;
  logic                   drain_write;
  logic                   merge_write;
  logic                   commit;
  logic                   record_end;

  logic [SLOTS-1:0]       tail;
  logic [SLOTS-1:0]       head;
  logic [255:0]           head_data;
  logic [3:0]             count;
  logic [SLOTS-1:0][255:0] slot_data;
  logic [4*SLOTS-1:0]     slot_write;
  logic [SLOTS-1:0][3:0]  slot_clk;
  logic [3:0][63:0]       lane_in;
  logic [255:0]           stage_data;
  logic                   stage_valid;
  logic                   stage_load;
  logic                   stage_clk;
  logic [3:0]             count_hold;
  logic [3:0]             count_take;
  logic                   pop;

  logic                   slice_take;
  logic                   wdata_load;
  logic                   wdata_clk;
  logic                   skid_valid;
  logic                   skid_load;
  logic                   skid_clk;
  logic [255:0]           skid_data;
  logic                   skid_last;

  logic                   plan_valid;
  logic [23:0]            plan_offset;
  logic [10:0]            plan_left;
  logic [4:0]             plan_room;
  logic [4:0]             plan_len;
  logic                   plan_len_ok;
  logic                   aw_load;
  logic                   aw_fire;
  logic [4:0]             outstanding;
  logic                   b_fire;

  logic [BURSTS-1:0][3:0] burst_len;
  logic [1:0]             burst_head;
  logic [1:0]             burst_tail;
  logic [2:0]             burst_count;
  logic                   w_active;
  logic [3:0]             w_left;
  logic                   w_start;
  logic [3:0]             beat_rest;
  logic                   beat_last;

  // Pick the next drain request round robin
  always_comb begin
    pick       = last_engine;
    pick_found = 1'b0;
    for (int step = 1; step <= NUM_ENGINES; step++) begin
      if (!pick_found && dr_req[(int'(last_engine) + step) % NUM_ENGINES]) begin
        pick       = 3'((int'(last_engine) + step) % NUM_ENGINES);
        pick_found = 1'b1;
      end
    end
  end

  // Beats arriving for the granted record
  assign desc_in     = (grant == GRANT_ENGINE) && dr_valid && dr_desc;
  assign drain_write = (grant == GRANT_ENGINE) && dr_valid && !dr_desc;
  assign merge_write = (grant == GRANT_MERGE) && lane_valid;
  assign commit      = drain_write || (merge_write && (lane == 2'd3));
  assign record_end  = (commit && (beats_left == 11'd1)) || (desc_in && (beats_left == '0));
  assign issue       = (grant == GRANT_ENGINE) && (credits_left != '1) && (used != 4'(ENTRIES));

  // Grant one record at a time
  // A new record waits for the planner to finish the last one, because the planner holds one
  // record and the next descriptor can arrive one credit loop after the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= GRANT_IDLE;
      grant_engine <= '0;
      last_engine  <= 3'(NUM_ENGINES - 1);
      credits_left <= '1;
      beats_left   <= '0;
      lane         <= '0;
    end else begin
      case (grant)
        GRANT_IDLE: begin
          lane <= '0;
          if (rec_start) begin
            grant      <= GRANT_MERGE;
            beats_left <= rec_header ? 11'd1 : rec_beats;
          end else if (pick_found && !plan_valid) begin
            grant        <= GRANT_LOAD;
            grant_engine <= pick;
            last_engine  <= pick;
          end
        end
        // Load the rows without the extra descriptor credit, which the count to minus one adds
        GRANT_LOAD: begin
          grant        <= GRANT_ENGINE;
          credits_left <= {1'b0, dr_rows[grant_engine]};
          beats_left   <= {3'd0, dr_rows[grant_engine]};
        end
        default: begin
          if (issue) begin
            credits_left <= credits_left - 9'd1;
          end
          if (merge_write) begin
            lane <= lane + 2'd1;
          end
          if (commit) begin
            beats_left <= beats_left - 11'd1;
          end
          if (record_end) begin
            grant <= GRANT_IDLE;
          end
        end
      endcase
    end
  end

  assign rec_ready = (grant == GRANT_IDLE) && !plan_valid;

  // Send drain credits, one for each free entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_credit <= 1'b0;
    end else begin
      dr_credit <= issue;
    end
  end

  always_ff @(posedge clk) begin
    dr_credit_engine <= grant_engine;
  end

  // Count entries taken by credits in flight, buffered beats and the stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + {3'd0, issue} - {3'd0, desc_in} + {3'd0, merge_write && (lane == 2'd3)} - {3'd0, pop};
    end
  end

  assign space = (used <= 4'(ENTRIES - 4));

  // Write buffer slots, one clock gate a 64-bit lane
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_in[j] = (grant == GRANT_MERGE) ? lane_data : dr_data[64*j +: 64];
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 4; j++) begin
        slot_write[4*s+j] = tail[s] && (drain_write || (merge_write && (int'(lane) == j)));
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar j = 0; j < 4; j++) begin : g_lane
      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[4*s+j]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[s][j])
      );

      logic [63:0] data;

      always_ff @(posedge slot_clk[s][j]) begin
        data <= lane_in[j];
      end

      assign slot_data[s][64*j +: 64] = data;
    end
  end

  // Move the oldest beat to the stage register
  assign stage_load = (count != '0) && (!stage_valid || pop);

  assign count_hold = count + {3'd0, commit};
  assign count_take = count + {3'd0, commit} - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail        <= SLOTS'(1);
      head        <= SLOTS'(1);
      count       <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (commit) begin
        tail <= {tail[SLOTS-2:0], tail[SLOTS-1]};
      end
      if (stage_load) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
      count <= stage_load ? count_take : count_hold;
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (pop) begin
        stage_valid <= 1'b0;
      end
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Select the head slot with a one-hot pointer
  always_comb begin
    head_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_data = head_data | ({256{head[s]}} & slot_data[s]);
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data <= head_data;
  end

  // Plan bursts of at most 16 beats inside 512-byte blocks, so no burst crosses 4 KiB
  assign plan_room = 5'd16 - {1'b0, plan_offset[3:0]};

  always_ff @(posedge clk) begin
    plan_len <= (plan_left < {6'd0, plan_room}) ? plan_left[4:0] : plan_room;
  end

  assign aw_fire = m_axi_awvalid && m_axi_awready;
  assign aw_load = plan_valid && plan_len_ok && (!m_axi_awvalid || m_axi_awready)
                   && (outstanding != 5'(OUTSTANDING))
                   && ({1'b0, burst_count} + {3'd0, m_axi_awvalid} < 4'(BURSTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid    <= 1'b0;
      plan_len_ok   <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_awlen   <= '0;
    end else begin
      plan_len_ok <= plan_valid && !aw_load;
      if (grant == GRANT_IDLE && rec_start) begin
        plan_valid <= 1'b1;
      end else if (desc_in) begin
        plan_valid <= beats_left != '0;
      end else if (aw_load) begin
        plan_valid <= plan_left != {6'd0, plan_len};
      end
      if (aw_load) begin
        m_axi_awvalid <= 1'b1;
        m_axi_awlen   <= {4'd0, plan_len[3:0] - 4'd1};
      end else if (aw_fire) begin
        m_axi_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant == GRANT_IDLE && rec_start) begin
      plan_offset <= rec_header ? 24'd0 : 24'd1;
      plan_left   <= rec_header ? 11'd1 : rec_beats;
    end else if (desc_in) begin
      plan_offset <= dr_data[23:0];
      plan_left   <= beats_left;
    end else if (aw_load) begin
      plan_offset <= plan_offset + {19'd0, plan_len};
      plan_left   <= plan_left - {6'd0, plan_len};
    end
    if (aw_load) begin
      m_axi_awaddr <= {frame_base + {11'd0, plan_offset[23:7]}, plan_offset[6:0], 5'd0};
    end
  end

  // Queue burst lengths for the W channel at each AW handshake
  always_ff @(posedge clk) begin
    if (aw_fire) begin
      burst_len[burst_tail] <= m_axi_awlen[3:0];
    end
  end

  // Pass the stage beat to the W slice once its AW is accepted
  // The pop uses only the slice's registered room, so m_axi_wready never reaches the buffer.
  assign pop       = stage_valid && !skid_valid && (w_active || (burst_count != '0));
  assign w_start   = pop && !w_active;
  assign beat_rest = w_active ? w_left : burst_len[burst_head];
  assign beat_last = beat_rest == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_head  <= '0;
      burst_tail  <= '0;
      burst_count <= '0;
      w_active    <= 1'b0;
      w_left      <= '0;
    end else begin
      if (aw_fire) begin
        burst_tail <= burst_tail + 2'd1;
      end
      if (w_start) begin
        burst_head <= burst_head + 2'd1;
      end
      burst_count <= burst_count + {2'd0, aw_fire} - {2'd0, w_start};
      if (pop) begin
        w_active <= !beat_last;
        w_left   <= beat_rest - 4'd1;
      end
    end
  end

  // Slice the W channel with an output and a skid register
  // m_axi_wready arrives late, so it only enables these registers.
  assign slice_take = !m_axi_wvalid || m_axi_wready;
  assign wdata_load = slice_take && (skid_valid || pop);
  assign skid_load  = pop && !slice_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (slice_take) begin
      m_axi_wvalid <= skid_valid || pop;
      skid_valid   <= 1'b0;
    end else begin
      skid_valid   <= skid_valid || pop;
    end
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge wdata_clk) begin
    m_axi_wdata <= skid_valid ? skid_data : stage_data;
  end

  // Reset WLAST, unlike the data, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wlast <= 1'b0;
    end else if (wdata_load) begin
      m_axi_wlast <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= stage_data;
    skid_last <= beat_last;
  end

  // Count responses and errors
  assign b_fire = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      outstanding  <= '0;
      axi_error    <= 1'b0;
      axi_errors   <= '0;
    end else begin
      m_axi_bready <= 1'b1;
      outstanding  <= outstanding + {4'd0, aw_load} - {4'd0, b_fire};
      axi_error    <= b_fire && (m_axi_bresp != 2'b00);
      if (axi_error && (axi_errors != 16'hFFFF)) begin
        axi_errors <= axi_errors + 16'd1;
      end
    end
  end

  assign drained = (grant == GRANT_IDLE) && !plan_valid && (count == '0) && !stage_valid
                   && !m_axi_awvalid && (burst_count == '0) && !w_active && !m_axi_wvalid;
  assign quiet   = drained && (outstanding == '0);

endmodule
