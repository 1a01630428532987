// Engine SRAMs with their collars and BIST

module engine_memories (
  input  logic              clk,
  input  logic              rst_n,
  // row buffers
  input  logic [1:0]        rb_rd_en,
  input  logic [1:0][5:0]   rb_rd_addr,
  output logic [1:0][63:0]  rb_rd_data,
  input  logic [1:0]        rb_wr_en,
  input  logic [1:0][5:0]   rb_wr_addr,
  input  logic [1:0][63:0]  rb_wr_data,
  // tile buffer banks
  input  logic [3:0]        tb_ce,
  input  logic [3:0]        tb_we,
  input  logic [3:0][7:0]   tb_addr,
  input  logic [3:0][63:0]  tb_wdata,
  output logic [3:0][63:0]  tb_rdata,
  // index
  input  logic              ix_ce,
  input  logic              ix_we,
  input  logic [7:0]        ix_addr,
  input  logic [127:0]      ix_wdata,
  output logic [127:0]      ix_rdata,
  // BIST
  input  logic              bist_start,
  input  logic              bist_abort,
  output logic              bist_busy,
  output logic              bist_done,
  output logic [6:0]        bist_fail,
  // test
  input  logic              scan_mode
);

  logic             start_run;

  logic             ram_busy;
  logic             ram_done;
  logic             ram_active;
  logic             ram_clear;
  logic             ram_write;
  logic [7:0]       ram_addr;
  logic [1:0]       ram_pattern;
  logic             ram_check;
  logic [1:0]       ram_check_pattern;

  logic             rf_busy;
  logic             rf_done;
  logic             rf_active;
  logic             rf_clear;
  logic             rf_write;
  logic [5:0]       rf_addr;
  logic [1:0]       rf_pattern;
  logic             rf_check;
  logic [1:0]       rf_check_pattern;

  // Ignore a start while either group still runs
  assign start_run = bist_start && !bist_busy;

  // Sequence the 256-word SRAMs and the 64-word register files separately, so the
  // register files finish early
  bist_controller #(
    .ADDR_WIDTH (8)
  ) u_bist_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_run),
    .abort         (bist_abort),
    .busy          (ram_busy),
    .done          (ram_done),
    .active        (ram_active),
    .clear         (ram_clear),
    .op_write      (ram_write),
    .op_addr       (ram_addr),
    .op_pattern    (ram_pattern),
    .check         (ram_check),
    .check_pattern (ram_check_pattern)
  );

  bist_controller #(
    .ADDR_WIDTH (6)
  ) u_bist_rf (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_run),
    .abort         (bist_abort),
    .busy          (rf_busy),
    .done          (rf_done),
    .active        (rf_active),
    .clear         (rf_clear),
    .op_write      (rf_write),
    .op_addr       (rf_addr),
    .op_pattern    (rf_pattern),
    .check         (rf_check),
    .check_pattern (rf_check_pattern)
  );

  assign bist_busy = ram_busy || rf_busy;
  assign bist_done = ram_done && rf_done;

  // Tile buffer banks
  collar_ram256x64 u_tb0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ce                 (tb_ce[0]),
    .we                 (tb_we[0]),
    .addr               (tb_addr[0]),
    .wdata              (tb_wdata[0]),
    .rdata              (tb_rdata[0]),
    .bist_active        (ram_active),
    .bist_clear         (ram_clear),
    .bist_write         (ram_write),
    .bist_addr          (ram_addr),
    .bist_pattern       (ram_pattern),
    .bist_check         (ram_check),
    .bist_check_pattern (ram_check_pattern),
    .bist_fail          (bist_fail[0]),
    .scan_mode          (scan_mode)
  );

  collar_ram256x64 u_tb1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ce                 (tb_ce[1]),
    .we                 (tb_we[1]),
    .addr               (tb_addr[1]),
    .wdata              (tb_wdata[1]),
    .rdata              (tb_rdata[1]),
    .bist_active        (ram_active),
    .bist_clear         (ram_clear),
    .bist_write         (ram_write),
    .bist_addr          (ram_addr),
    .bist_pattern       (ram_pattern),
    .bist_check         (ram_check),
    .bist_check_pattern (ram_check_pattern),
    .bist_fail          (bist_fail[1]),
    .scan_mode          (scan_mode)
  );

  collar_ram256x64 u_tb2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ce                 (tb_ce[2]),
    .we                 (tb_we[2]),
    .addr               (tb_addr[2]),
    .wdata              (tb_wdata[2]),
    .rdata              (tb_rdata[2]),
    .bist_active        (ram_active),
    .bist_clear         (ram_clear),
    .bist_write         (ram_write),
    .bist_addr          (ram_addr),
    .bist_pattern       (ram_pattern),
    .bist_check         (ram_check),
    .bist_check_pattern (ram_check_pattern),
    .bist_fail          (bist_fail[2]),
    .scan_mode          (scan_mode)
  );

  collar_ram256x64 u_tb3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ce                 (tb_ce[3]),
    .we                 (tb_we[3]),
    .addr               (tb_addr[3]),
    .wdata              (tb_wdata[3]),
    .rdata              (tb_rdata[3]),
    .bist_active        (ram_active),
    .bist_clear         (ram_clear),
    .bist_write         (ram_write),
    .bist_addr          (ram_addr),
    .bist_pattern       (ram_pattern),
    .bist_check         (ram_check),
    .bist_check_pattern (ram_check_pattern),
    .bist_fail          (bist_fail[3]),
    .scan_mode          (scan_mode)
  );

  // Index
  collar_ram256x128 u_ix (
    .clk                (clk),
    .rst_n              (rst_n),
    .ce                 (ix_ce),
    .we                 (ix_we),
    .addr               (ix_addr),
    .wdata              (ix_wdata),
    .rdata              (ix_rdata),
    .bist_active        (ram_active),
    .bist_clear         (ram_clear),
    .bist_write         (ram_write),
    .bist_addr          (ram_addr),
    .bist_pattern       (ram_pattern),
    .bist_check         (ram_check),
    .bist_check_pattern (ram_check_pattern),
    .bist_fail          (bist_fail[4]),
    .scan_mode          (scan_mode)
  );

  // Row buffers
  collar_rf64x64 u_rb0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_en              (rb_rd_en[0]),
    .rd_addr            (rb_rd_addr[0]),
    .rd_data            (rb_rd_data[0]),
    .wr_en              (rb_wr_en[0]),
    .wr_addr            (rb_wr_addr[0]),
    .wr_data            (rb_wr_data[0]),
    .bist_active        (rf_active),
    .bist_clear         (rf_clear),
    .bist_write         (rf_write),
    .bist_addr          (rf_addr),
    .bist_pattern       (rf_pattern),
    .bist_check         (rf_check),
    .bist_check_pattern (rf_check_pattern),
    .bist_fail          (bist_fail[5]),
    .scan_mode          (scan_mode)
  );

  collar_rf64x64 u_rb1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_en              (rb_rd_en[1]),
    .rd_addr            (rb_rd_addr[1]),
    .rd_data            (rb_rd_data[1]),
    .wr_en              (rb_wr_en[1]),
    .wr_addr            (rb_wr_addr[1]),
    .wr_data            (rb_wr_data[1]),
    .bist_active        (rf_active),
    .bist_clear         (rf_clear),
    .bist_write         (rf_write),
    .bist_addr          (rf_addr),
    .bist_pattern       (rf_pattern),
    .bist_check         (rf_check),
    .bist_check_pattern (rf_check_pattern),
    .bist_fail          (bist_fail[6]),
    .scan_mode          (scan_mode)
  );

endmodule
