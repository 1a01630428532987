// Engine ingress

module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   engine_id,

  // stream beats, registered at the pins
  input  logic         st_valid,
  input  logic [2:0]   st_tag,
  input  logic [191:0] st_data,
  input  logic         st_head,
  input  logic [2:0]   st_head_tag,
  input  logic [11:0]  st_head_tile,
  output logic         st_cmd_credit,
  output logic         st_pix_credit,

  input  logic         frame_start,
  input  logic         flush,

  // command register
  output logic         cmd_valid,
  output logic [11:0]  cmd_tile,
  input  logic         cmd_take,

  // pixel FIFO head
  output logic         pix_valid,
  output logic [191:0] pix_data,
  input  logic         pix_pop,

  output logic         idle
);

  localparam int unsigned TILE_LIMIT = 512;

  logic         cmd_arrive;
  logic         beat_arrive;
  logic         beat_owed;
  logic         push;
  logic         drop;
  logic         emptied;
  logic         limit;
  logic [9:0]   owed;
  logic [9:0]   accepted;
  logic         withheld;
  logic [2:0]   credits_due;
  logic [2:0]   credits_back;
  logic [191:0] fifo [4];
  logic [3:0]   entry_clk;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   fifo_count;

  // Decode beats for this engine
  assign cmd_arrive  = st_head & (st_head_tag == engine_id);
  assign beat_arrive = st_valid & (st_tag == engine_id);

  // Accept a beat only while pixels are owed; a command in the same cycle counts first
  assign beat_owed = (owed != '0) | cmd_arrive;
  assign push      = beat_arrive & beat_owed & ~flush;
  assign drop      = beat_arrive & ~push;

  // Count owed beats
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      owed <= '0;
    end else begin
      owed <= owed + {1'b0, cmd_arrive, 8'd0} - {9'd0, push};
    end
  end

  // Clock each FIFO entry only when it is written, which saves a hold multiplexer on every bit
  for (genvar e = 0; e < 4; e++) begin : g_entry
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [191:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= st_data;
    end

    assign fifo[e] = entry;
  end

  // Step the FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fifo_count <= '0;
    end else begin
      write_ptr  <= write_ptr + {1'b0, push};
      read_ptr   <= read_ptr + {1'b0, pix_pop};
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pix_pop};
    end
  end

  assign pix_valid = fifo_count != '0;
  assign pix_data  = fifo[read_ptr];

  // Return pixel credits one a cycle; a flush returns one for every discarded entry
  always_comb begin
    credits_back = {2'd0, pix_pop} + {2'd0, drop};
    if (flush) begin
      credits_back = fifo_count + {2'd0, drop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_due   <= '0;
      st_pix_credit <= 1'b0;
    end else begin
      credits_due   <= credits_due + credits_back - {2'd0, credits_due != '0};
      st_pix_credit <= credits_due != '0;
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cmd_valid <= 1'b0;
    end else if (cmd_arrive) begin
      cmd_valid <= 1'b1;
    end else if (cmd_take) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_arrive) begin
      cmd_tile <= st_head_tile;
    end
  end

  // Count accepted tiles of the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else if (frame_start) begin
      accepted <= {9'd0, cmd_arrive};
    end else begin
      accepted <= accepted + {9'd0, cmd_arrive};
    end
  end

  assign limit   = accepted >= 10'(TILE_LIMIT);
  assign emptied = cmd_take | (flush & (cmd_valid | cmd_arrive));

  // Return the command credit, or hold it from the tile limit until the next frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withheld      <= 1'b0;
      st_cmd_credit <= 1'b0;
    end else begin
      withheld      <= (withheld | (emptied & limit)) & ~frame_start;
      st_cmd_credit <= (emptied & (~limit | frame_start)) | (withheld & frame_start);
    end
  end

  assign idle = ~cmd_valid & ~cmd_arrive & (fifo_count == '0) & (owed == '0) & (credits_due == '0);

endmodule
