// Simulation model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [5:0]   raddr_in,
  output reg  [63:0]  rdata_out,
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [5:0]   waddr_in,
  input  wire [63:0]  wdata_in,
  input  wire [63:0]  wmask_in
);

  localparam int WORDS = 64;
  localparam int BITS = 64;

  reg [BITS-1:0] memory [0:WORDS-1];

  // Stuck-at fault from +sram_fault=<instance path substring>:<address>:<bit>:<value>
  bit fault_active;
  int fault_address;
  int fault_bit;
  bit fault_value;

  initial begin : fault_setup
    string argument;
    string target;
    string path;
    int colon;
    int value;
    fault_active = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", argument)) begin
      // split off the instance part at the first colon
      colon = -1;
      for (int i = argument.len() - 1; i >= 0; i--) begin
        if (argument[i] == ":") begin
          colon = i;
        end
      end
      if (colon < 1) begin
        $fatal(1, "%m: bad +sram_fault=%s", argument);
      end
      target = argument.substr(0, colon - 1);
      if ($sscanf(argument.substr(colon + 1, argument.len() - 1), "%d:%d:%d", fault_address, fault_bit, value) != 3) begin
        $fatal(1, "%m: bad +sram_fault=%s", argument);
      end

      // match the instance path
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          fault_active = 1'b1;
        end
      end
      if (fault_active) begin
        fault_value = value != 0;
        if (fault_address < 0 || fault_address >= WORDS || fault_bit < 0 || fault_bit >= BITS) begin
          $fatal(1, "%m: fault outside the array: %s", argument);
        end
        memory[fault_address][fault_bit] = fault_value;
        $display("%m: stuck-at-%0d at address %0d bit %0d", fault_value, fault_address, fault_bit);
      end
    end
  end

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    reg [BITS-1:0] word;
    word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (fault_active && waddr_in == fault_address[5:0]) begin
      word[fault_bit] = fault_value;
    end
    if (wen_in) begin
      memory[waddr_in] <= word;
    end
  end

  // Read on its own clock, holding the output while not reading
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Check the enables against the testbench's flags. The collar holds them low in scan mode, and an
  // idle engine has no access to make.
  always @(posedge rclk) begin
    if ((ren_in === 1'b1 || wen_in === 1'b1) && collar_checks_pkg::scan_held) begin
      $error("%m: SRAM enabled while scan_mode is high (ren_in %b, wen_in %b)", ren_in, wen_in);
    end
    if ((ren_in === 1'b1 || wen_in === 1'b1) && collar_checks_pkg::engine_quiet) begin
      $error("%m: SRAM enabled while its engine is idle (ren_in %b, wen_in %b)", ren_in, wen_in);
    end
  end

endmodule
