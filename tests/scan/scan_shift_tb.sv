// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 36;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int                run_length [CHAINS];
  int                run_left [CHAINS];
  int                cycles;
  string             trace_path;
  int                trace;

  // Shift mode: clk and apb_clk from one source, TAP held in reset with tck stopped
  encoder u_encoder (
    .clk       (clk),
    .rst_n     (1'b1),
    .apb_clk   (clk),
    .apb_rst_n (1'b1),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N missing");
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "scan_shift_tb: +trace=FILE missing");
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_path);
    end

    // Walk each chain with runs that grow by one cycle each, the first run (chain + 2 cycles) naming
    // the chain. No shift of such a stream matches itself, and its few edges keep the simulation quick.
    for (int chain = 0; chain < CHAINS; chain++) begin
      run_length[chain] = chain + 2;
      run_left[chain] = chain + 2;
    end
    clk = 1'b0;
    scan_in = '1;
    $display("scan_shift_tb: shifting %0d cycles through %0d chains", cycles, CHAINS);
    $fflush();

    // Change scan_in after each falling edge, and sample scan_out just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2 - 1.0);
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, scan_out);
      #1.0;
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        run_left[chain]--;
        if (run_left[chain] == 0) begin
          scan_in[chain] = !scan_in[chain];
          run_length[chain]++;
          run_left[chain] = run_length[chain];
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: %0d cycles", cycle + 1);
        $fflush();
      end
    end
    $fclose(trace);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
