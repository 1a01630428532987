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

  // Build the taps of each state bit over {data, state} by running the serial CRC on masks, so
  // that every next-state bit is one balanced XOR tree
  typedef logic [31:0][159:0] taps_t;

  function automatic taps_t build_taps();
    taps_t term;
    logic [159:0] feedback;
    for (int j = 0; j < 32; j++) begin
      term[j] = 160'd1 << j;
    end
    for (int i = 0; i < 128; i++) begin
      feedback = term[0] ^ (160'd1 << (32 + i));
      for (int j = 0; j < 31; j++) begin
        term[j] = term[j + 1] ^ (POLYNOMIAL[j] ? feedback : 160'd0);
      end
      term[31] = POLYNOMIAL[31] ? feedback : 160'd0;
    end
    return term;
  endfunction

  taps_t TAPS;

  assign TAPS = build_taps();

  logic [31:0]  state_q;
  logic [31:0]  state_next;
  logic [159:0] source;

  // Take the bytes in memory order, each from its least significant bit
  assign source = {data, state_q};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      state_next[j] = ^(source & TAPS[j]);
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
