// Index log

module index_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,

  // entries from the drain control
  input  logic         log_valid,
  input  logic [11:0]  log_tile,
  input  logic [23:0]  log_offset,
  input  logic [7:0]   log_rows,
  output logic         log_ready,

  // read-out, registered at the pins
  input  logic         ix_rd,
  input  logic [7:0]   ix_addr,
  output logic         ix_valid,
  output logic [127:0] ix_data,

  output logic [9:0]   entries,

  // index SRAM
  output logic         ix_ce,
  output logic         ix_we,
  output logic [7:0]   ix_mem_addr,
  output logic [127:0] ix_wdata,
  input  logic [127:0] ix_rdata
);

  logic        log_fire;
  logic        read_pending;
  logic [43:0] entry;
  logic [43:0] even_entry;

  // Give the SRAM to reads, whose latency is fixed; a log waits
  assign log_ready = ~ix_rd;
  assign log_fire  = log_valid & log_ready;

  assign entry = {log_rows, log_offset, log_tile};

  // Write whole words; an odd entry rewrites its even partner from a copy
  always_ff @(posedge clk) begin
    if (log_fire) begin
      even_entry <= entry;
    end
  end

  assign ix_ce       = ix_rd | log_fire;
  assign ix_we       = log_fire;
  assign ix_mem_addr = ix_rd ? ix_addr : entries[8:1];
  assign ix_wdata[63:0]   = {20'd1, entries[0] ? even_entry : entry};
  assign ix_wdata[127:64] = {19'd0, entries[0], entries[0] ? entry : 44'd0};

  // Count entries of the frame
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      entries <= '0;
    end else begin
      entries <= entries + {9'd0, log_fire};
    end
  end

  // Register the read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      ix_valid     <= 1'b0;
    end else begin
      read_pending <= ix_rd;
      ix_valid     <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    ix_data <= ix_rdata;
  end

endmodule
