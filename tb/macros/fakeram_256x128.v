// Simulation model of fakeram_256x128

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0]  wd_in,
  output reg  [127:0]  rd_out
);

  localparam int WORDS = 256;
  localparam int BITS = 128;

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

  // Write replaces the word, read updates the output, otherwise the output holds
  always @(posedge clk) begin
    reg [BITS-1:0] word;
    word = wd_in;
    if (fault_active && addr_in == fault_address[7:0]) begin
      word[fault_bit] = fault_value;
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= word;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Check the enable against the testbench's flags. The collar holds it low in scan mode, and an idle
  // engine has no access to make.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && collar_checks_pkg::scan_held) begin
      $error("%m: SRAM enabled while scan_mode is high (we_in %b, addr_in %0d)", we_in, addr_in);
    end
    if (ce_in === 1'b1 && collar_checks_pkg::engine_quiet) begin
      $error("%m: SRAM enabled while its engine is idle (we_in %b, addr_in %0d)", we_in, addr_in);
    end
  end

endmodule
