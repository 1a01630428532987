// CRC-32 over packer words

module crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         enable,
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  logic [31:0] state_q;
  logic [31:0] state_next;

  // Take the bytes in memory order, each from its least significant bit
  always_comb begin
    state_next = state_q;
    for (int i = 0; i < 128; i++) begin
      state_next = {1'b0, state_next[31:1]} ^ ({32{state_next[0] ^ data[i]}} & POLYNOMIAL);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state_q <= '1;
    end else if (enable) begin
      state_q <= state_next;
    end
  end

  assign crc = ~state_q;

endmodule
