// Bit packer

module packer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              advance,
  input  logic              in_valid,
  input  logic              in_last,
  input  logic [1:0][31:0]  in_code,
  input  logic [1:0][5:0]   in_length,
  output logic              word_valid,
  output logic [127:0]      word_data,
  output logic              tile_done,
  output logic [15:0]       tile_bits,
  output logic [7:0]        tile_rows
);

  // Merge the two codewords
  logic [63:0] merged;
  logic [6:0]  merged_length;

  assign merged        = {in_code[0], 32'd0} | ({in_code[1], 32'd0} >> in_length[0]);
  assign merged_length = {1'b0, in_length[0]} + {1'b0, in_length[1]};

  logic        pair_valid;
  logic        pair_last;
  logic [63:0] pair_code;
  logic [6:0]  pair_length;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pair_last   <= in_last;
      pair_code   <= merged;
      pair_length <= merged_length;
    end
  end

  // Window state: fill bits from bit 127 down. When emit_q is set, bits 127:64 are a finished
  // 64-bit chunk and the bits left over sit from bit 63 down.
  logic [127:0] window_q;
  logic         emit_q;
  logic [5:0]   fill_q;
  logic         keep_q;
  logic [9:0]   chunks_q;
  logic         padding_q;
  logic         half_q;
  logic [63:0]  first_q;

  logic         take;
  logic         move;
  logic         stay;
  logic [63:0]  pair_code_gated;
  logic [6:0]   pair_length_gated;
  logic [127:0] placed;
  logic [127:0] window;
  logic [6:0]   fill_sum;
  logic         pad;
  logic         emit;
  logic [9:0]   chunks_next;
  logic         finish;

  always_comb begin
    // Hold the window while a word waits, with no separate hold multiplexer
    take = pair_valid && advance;
    move = keep_q && emit_q && advance;
    stay = (keep_q && !emit_q) || !advance;

    pair_code_gated   = pair_code & {64{take}};
    pair_length_gated = pair_length & {7{pair_valid}};

    // Shift and merge; this is the one-cycle loop through fill_q
    placed          = {pair_code_gated, 64'd0} >> fill_q;
    window[127:64]  = (window_q[63:0] & {64{move}}) | (window_q[127:64] & {64{stay}})
                      | placed[127:64];
    window[63:0]    = (window_q[63:0] & {64{!advance}}) | placed[63:0];

    fill_sum = {1'b0, fill_q} + pair_length_gated;

    // Pad to a whole row of four chunks after the last codeword
    pad         = padding_q && (fill_q != 6'd0 || chunks_q[1:0] != 2'd0);
    emit        = fill_sum[6] || pad;
    chunks_next = chunks_q + {9'd0, emit};
    finish      = padding_q && !pad;
  end

  always_ff @(posedge clk) begin
    window_q <= window;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      emit_q    <= 1'b0;
      fill_q    <= '0;
      keep_q    <= 1'b0;
      chunks_q  <= '0;
      padding_q <= 1'b0;
      half_q    <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= advance && finish;
      if (tile_done) begin
        chunks_q <= '0;
      end else if (advance) begin
        chunks_q <= chunks_next;
      end
      if (advance) begin
        emit_q <= emit;
        fill_q <= pad ? 6'd0 : fill_sum[5:0];
        keep_q <= 1'b1;
        if (emit_q) begin
          half_q <= !half_q;
        end
        if (pair_valid && pair_last) begin
          padding_q <= 1'b1;
        end else if (finish) begin
          padding_q <= 1'b0;
        end
      end
    end
  end

  // Keep the first chunk of a word
  always_ff @(posedge clk) begin
    if (advance && emit_q && !half_q) begin
      first_q <= window_q[127:64];
    end
  end

  // Record the unpadded length when the last pair goes in
  always_ff @(posedge clk) begin
    if (advance && pair_valid && pair_last) begin
      tile_bits <= {chunks_next, fill_sum[5:0]};
    end
  end

  assign tile_rows = chunks_q[9:2] + 8'd1;

  // Put the stream in memory byte order, first bit in bit 7 of byte 0
  logic [127:0] stream;

  assign word_valid = emit_q && half_q;
  assign stream     = {first_q, window_q[127:64]};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int b = 0; b < 8; b++) begin
        word_data[8 * j + 7 - b] = stream[127 - 8 * j - b];
      end
    end
  end

endmodule
