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

  // Eleven buffer slots and the W data register make the 12-beat W buffer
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
  logic                   out_valid;
  logic                   out_load;
  logic                   load_idle;
  logic                   load_pop;
  logic [3:0]             count_hold;
  logic [3:0]             count_take;
  logic                   w_end;
  logic                   w_start_idle;
  logic                   w_start_pop;
  logic                   out_clk;
  logic                   pop;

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

  // Count entries taken by credits in flight, buffered beats and the W data register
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

  // Move the oldest beat to the W data register
  // m_axi_wready arrives late, so every term below is prepared from flip-flops and the ready
  // only selects between them.
  assign pop       = m_axi_wvalid && m_axi_wready;
  assign load_idle = (count != '0) && !out_valid;
  assign load_pop  = (count != '0) && m_axi_wvalid;
  assign out_load  = load_idle || (load_pop && m_axi_wready);

  assign count_hold = count + {3'd0, commit};
  assign count_take = count + {3'd0, commit} - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= SLOTS'(1);
      head      <= SLOTS'(1);
      count     <= '0;
      out_valid <= 1'b0;
    end else begin
      if (commit) begin
        tail <= {tail[SLOTS-2:0], tail[SLOTS-1]};
      end
      if (out_load) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
      count <= out_load ? count_take : count_hold;
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Select the head slot with a one-hot pointer
  always_comb begin
    head_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_data = head_data | ({256{head[s]}} & slot_data[s]);
    end
  end

  always_ff @(posedge out_clk) begin
    m_axi_wdata <= head_data;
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

  // Prepare the burst start for both values of m_axi_wready
  assign w_end        = m_axi_wvalid && m_axi_wlast;
  assign w_start_idle = (burst_count != '0) && !w_active;
  assign w_start_pop  = (burst_count != '0) && (!w_active || w_end);
  assign w_start      = m_axi_wready ? w_start_pop : w_start_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_head  <= '0;
      burst_tail  <= '0;
      burst_count <= '0;
      w_active    <= 1'b0;
      w_left      <= '0;
      m_axi_wlast <= 1'b1;
    end else begin
      if (aw_fire) begin
        burst_tail <= burst_tail + 2'd1;
      end
      if (w_start) begin
        burst_head <= burst_head + 2'd1;
      end
      burst_count <= burst_count + {2'd0, aw_fire} - {2'd0, w_start};
      if (w_start) begin
        w_active    <= 1'b1;
        w_left      <= burst_len[burst_head];
        m_axi_wlast <= burst_len[burst_head] == '0;
      end else if (pop && m_axi_wlast) begin
        w_active <= 1'b0;
      end else if (pop) begin
        w_left      <= w_left - 4'd1;
        m_axi_wlast <= w_left == 4'd1;
      end
    end
  end

  // Register the W valid from the next values of out_valid and w_active
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
    end else if (m_axi_wready) begin
      m_axi_wvalid <= (load_idle || load_pop || (out_valid && !m_axi_wvalid))
                      && (w_start_pop || (w_active && !w_end));
    end else begin
      m_axi_wvalid <= (load_idle || out_valid) && (w_start_idle || w_active);
    end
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

  assign drained = (grant == GRANT_IDLE) && !plan_valid && (count == '0) && !out_valid
                   && !m_axi_awvalid && (burst_count == '0) && !w_active;
  assign quiet   = drained && (outstanding == '0);

endmodule
