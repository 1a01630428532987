// Collar of a 64 x 64 two-port register file

module collar_rf64x64 (
  input  logic        clk,
  input  logic        rst_n,
  // functional ports
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  // BIST
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_check,
  input  logic [1:0]  bist_check_pattern,
  output logic        bist_fail,
  // test
  input  logic        scan_mode
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] captured;

  // Select the macro inputs, reading and writing the same BIST address on the two ports
  assign macro_ren = !scan_mode && (bist_active ? !bist_write : rd_en);
  assign macro_raddr = bist_active ? bist_addr : rd_addr;
  assign macro_wen = !scan_mode && (bist_active ? bist_write : wr_en);
  assign macro_waddr = bist_active ? bist_addr : wr_addr;
  assign macro_wdata = bist_active ? {32{bist_pattern}} : wr_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Register the read data at the pins, or the write data in scan mode so that no unknown
  // value from the macro reaches a flip-flop
  always_ff @(posedge clk) begin
    captured <= scan_mode ? macro_wdata : macro_rdata;
  end

  assign rd_data = scan_mode ? captured : macro_rdata;

  // Compare a cycle after the capture
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (captured != {32{bist_check_pattern}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
