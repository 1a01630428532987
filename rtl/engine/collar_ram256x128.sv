// Collar of a 256 x 128 single-port SRAM

module collar_ram256x128 (
  input  logic         clk,
  input  logic         rst_n,
  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  // BIST
  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  input  logic [1:0]   bist_check_pattern,
  output logic         bist_fail,
  // test
  input  logic         scan_mode
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic [127:0] captured;

  // Select the macro inputs
  assign macro_ce = !scan_mode && (bist_active || ce);
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {64{bist_pattern}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Register the read data at the pins, or the write data in scan mode so that no unknown
  // value from the macro reaches a flip-flop
  always_ff @(posedge clk) begin
    captured <= scan_mode ? macro_wdata : macro_rdata;
  end

  assign rdata = scan_mode ? captured : macro_rdata;

  // Compare a cycle after the capture
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (captured != {64{bist_check_pattern}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
