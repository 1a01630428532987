// Tile buffer

module tile_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // packer words
  input  logic                word_valid,
  input  logic [127:0]        word_data,
  output logic                word_ready,

  // tile summary and header fields
  input  logic                tile_done,
  input  logic [15:0]         tile_bits,
  input  logic                tile_fixed,
  input  logic [12:0]         tile_first_fixed,
  input  logic [31:0]         tile_crc,
  input  logic [7:0]          tile_rows,
  input  logic [11:0]         tile_number,
  input  logic [15:0]         frame_number,
  input  logic [2:0]          engine_id,

  // drain reads
  input  logic                read_req,
  input  logic [7:0]          read_row,
  input  logic                read_free,
  output logic                read_grant,

  // rows kept over a flush
  input  logic [7:0]          keep_end,
  input  logic [7:0]          keep_rows,

  // banks
  output logic [3:0]          tb_ce,
  output logic [3:0]          tb_we,
  output logic [3:0][7:0]     tb_addr,
  output logic [3:0][63:0]    tb_wdata
);

  logic         header_reserved;
  logic         room;
  logic         upper_half;
  logic         word_fire;
  logic         reserve;
  logic         row_taken;
  logic         row_done;
  logic         row_freed;
  logic         writing;
  logic [7:0]   write_row;
  logic [7:0]   header_row;
  logic [8:0]   used;
  logic [127:0] header;
  logic [127:0] low_data;
  logic [127:0] high_data;
  logic [7:0]   address;
  logic         low_write;
  logic         high_write;

  // Accept word 0 of a row only into a free row, and no word while the header is written
  assign room       = ~used[8];
  assign word_ready = header_reserved & (upper_half | room) & ~tile_done;
  assign word_fire  = word_valid & word_ready;

  // Reserve the header row of the next tile once the previous header is written
  assign reserve   = ~header_reserved & room;
  assign row_taken = reserve | (word_fire & ~upper_half);
  assign row_done  = reserve | (word_fire & upper_half);
  assign row_freed = read_grant & read_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_reserved <= 1'b0;
      upper_half      <= 1'b0;
      write_row       <= '0;
      used            <= '0;
    end else if (flush) begin
      header_reserved <= 1'b0;
      upper_half      <= 1'b0;
      write_row       <= keep_end;
      used            <= {1'b0, keep_rows} - {8'd0, row_freed};
    end else begin
      header_reserved <= (header_reserved & ~tile_done) | reserve;
      upper_half      <= upper_half ^ word_fire;
      write_row       <= write_row + {7'd0, row_done};
      used            <= used + {8'd0, row_taken} - {8'd0, row_freed};
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      header_row <= write_row;
    end
  end

  // Assemble the header row
  assign header = {16'd0,
                   frame_number,
                   tile_crc,
                   3'd0, tile_first_fixed,
                   tile_bits,
                   4'd0, engine_id, tile_fixed, tile_rows,
                   4'd0, tile_number};

  // Give the banks to writes; a drain read waits for a cycle without one
  assign writing    = word_fire | tile_done;
  assign read_grant = read_req & ~writing;

  assign address   = tile_done ? header_row : (read_grant ? read_row : write_row);
  assign low_data  = tile_done ? header : word_data;
  assign high_data = tile_done ? '0 : word_data;

  assign low_write  = tile_done | (word_fire & ~upper_half);
  assign high_write = tile_done | (word_fire & upper_half);

  assign tb_we    = {high_write, high_write, low_write, low_write};
  assign tb_ce    = tb_we | {4{read_grant}};
  assign tb_addr  = {4{address}};
  assign tb_wdata = {high_data, low_data};

endmodule
