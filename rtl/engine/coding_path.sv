// Coding path

module coding_path (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic [1:0]        coef_valid,
  input  logic [1:0][15:0]  coef_value,
  input  logic [1:0][3:0]   coef_band,
  input  logic              coef_last,
  output logic              coef_ready,
  output logic              word_valid,
  output logic [127:0]      word_data,
  input  logic              word_ready,
  output logic              tile_done,
  output logic [15:0]       tile_bits,
  output logic              tile_fixed,
  output logic [12:0]       tile_first_fixed,
  output logic [31:0]       tile_crc,
  output logic [7:0]        tile_rows
);

  // Hold every stage while a word waits
  logic advance;

  assign advance = !word_valid || word_ready;

  // Decode the subbands one-hot, empty lanes to zero
  logic [1:0][9:0] band_decoded;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [9:0] decoded_lane;
      decoded_lane = '0;
      for (int b = 0; b < 10; b++) begin
        decoded_lane[b] = coef_valid[l] && (coef_band[l] == 4'(b));
      end
      band_decoded[l] = decoded_lane;
    end
  end

  // Take a bundle into the skid register when the pipeline holds, so that coef_ready can come
  // from a flip-flop. The input closes after the last bundle until the tile is done.
  logic             accept;
  logic             open_q;
  logic             skid_valid;
  logic             skid_second;
  logic             skid_last;
  logic [1:0][15:0] skid_value;
  logic [1:0][9:0]  skid_band;
  logic             skid_valid_next;
  logic             open_next;

  assign accept          = coef_ready && coef_valid[0];
  assign skid_valid_next = !advance && (skid_valid || accept);
  assign open_next       = tile_done || (open_q && !(accept && coef_last));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      skid_valid <= 1'b0;
      open_q     <= 1'b1;
      coef_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      open_q     <= open_next;
      coef_ready <= open_next && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && accept) begin
      skid_second <= coef_valid[1];
      skid_last   <= coef_last;
      skid_value  <= coef_value;
      skid_band   <= band_decoded;
    end
  end

  // Stage 0: registered bundle
  logic             s0_valid;
  logic             s0_second;
  logic             s0_last;
  logic [1:0][15:0] s0_value;
  logic [1:0][9:0]  s0_band;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        s0_second <= skid_second;
        s0_last   <= skid_last;
        s0_value  <= skid_value;
        s0_band   <= skid_band;
      end else begin
        s0_second <= coef_valid[1];
        s0_last   <= coef_last;
        s0_value  <= coef_value;
        s0_band   <= band_decoded;
      end
    end
  end

  // Coder
  logic             clear;
  logic             code_valid;
  logic             code_last;
  logic [1:0][31:0] code;
  logic [1:0][5:0]  code_length;

  assign clear = flush || tile_done;

  coder u_coder (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .advance     (advance),
    .in_valid    (s0_valid),
    .in_second   (s0_second),
    .in_last     (s0_last),
    .in_value    (s0_value),
    .in_band     (s0_band),
    .out_valid   (code_valid),
    .out_last    (code_last),
    .out_code    (code),
    .out_length  (code_length),
    .fixed       (tile_fixed),
    .first_fixed (tile_first_fixed)
  );

  // Packer
  packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .advance    (advance),
    .in_valid   (code_valid),
    .in_last    (code_last),
    .in_code    (code),
    .in_length  (code_length),
    .word_valid (word_valid),
    .word_data  (word_data),
    .tile_done  (tile_done),
    .tile_bits  (tile_bits),
    .tile_rows  (tile_rows)
  );

  // CRC of the coded rows
  crc32 u_crc32 (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .enable (word_valid && word_ready),
    .data   (word_data),
    .crc    (tile_crc)
  );

endmodule
