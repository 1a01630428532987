// Engine control

module engine_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic [15:0]  frame_num,
  input  logic         flush,

  // command register and tile sequencing
  input  logic         cmd_valid,
  input  logic [11:0]  cmd_tile,
  output logic         tile_start,
  input  logic         busy,
  input  logic         tile_done,

  // header fields of the tile that ends
  output logic [11:0]  header_tile,
  output logic [15:0]  header_frame,

  // status
  input  logic         ingress_idle,
  input  logic         drain_idle,
  output logic         sts_idle,

  // BIST status from the memories
  input  logic         bist_busy_in,
  input  logic         bist_done_in,
  input  logic [6:0]   bist_fail_in,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [6:0]   bist_fail,

  // clock of the transform and coding path
  output logic         gated_clk
);

  logic [11:0] tiles [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  in_progress;
  logic        enable;

  // Start a tile when a command waits and the transform is idle
  assign tile_start = cmd_valid & ~busy & ~flush;

  // Keep the tile numbers from start to header, at most one in the transform and one in the coder
  always_ff @(posedge clk) begin
    if (tile_start) begin
      tiles[write_slot] <= cmd_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      in_progress <= '0;
    end else begin
      write_slot  <= write_slot ^ tile_start;
      read_slot   <= read_slot ^ tile_done;
      in_progress <= in_progress + {1'b0, tile_start} - {1'b0, tile_done};
    end
  end

  assign header_tile = tiles[read_slot];

  // Keep the frame number for the headers
  always_ff @(posedge clk) begin
    if (frame_start) begin
      header_frame <= frame_num;
    end
  end

  // Report idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= ingress_idle & drain_idle & ~busy & (in_progress == '0);
    end
  end

  // Register the BIST status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_busy <= bist_busy_in;
      bist_done <= bist_done_in;
      bist_fail <= bist_fail_in;
    end
  end

  // Clock the transform and coding path in reset, at a start and until the tile's header; a
  // flush needs no term of its own because it only acts while a tile is in progress
  assign enable = ~rst_n | tile_start | busy | (in_progress != '0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
