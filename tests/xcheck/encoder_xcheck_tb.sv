// Encoder reset X check

`timescale 1ns/1ps

module encoder_xcheck_tb;

  localparam int NUM_ENGINES = 8;

  // Minimum reset lengths, in edges of each own clock
  localparam int CLK_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 8;
  localparam int TCK_RESET_CYCLES = 1;

  localparam int SETTLE_CYCLES = 100;
  localparam int CHECK_CYCLES  = 1000;

  // One instance runs tck, the other keeps it stopped from power-up, so that phase (b) starts with the
  // TAP flip-flops unknown as after power-up rather than as phase (a) left them.
  localparam int RUNNING = 0;
  localparam int STOPPED = 1;

  // Clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tck_free = 1'b0;

  always #0.5 clk = !clk;
  always #2.5 apb_clk = !apb_clk;
  always #10.0 tck_free = !tck_free;

  // Resets and the TAP clock of each instance
  logic tck       [2];
  logic rst_n     [2];
  logic apb_rst_n [2];
  logic trst_n    [2];

  assign tck[RUNNING] = tck_free;
  assign tck[STOPPED] = 1'b0;

  initial begin
    for (int d = 0; d < 2; d++) begin
      rst_n[d]     = 1'b0;
      apb_rst_n[d] = 1'b0;
      trst_n[d]    = 1'b0;
    end
  end

  // Idle inputs, shared. The AXI ready inputs stay low, so that no handshake overwrites a register
  // that the reset left unknown.
  logic         cmd_valid = 1'b0;
  logic [11:0]  cmd_tile = '0;
  logic         cmd_first = 1'b0;
  logic         cmd_last = 1'b0;
  logic         pix_valid = 1'b0;
  logic [2:0]   pix_tag = '0;
  logic [191:0] pix_data = '0;
  logic         m_axi_awready = 1'b0;
  logic         m_axi_wready = 1'b0;
  logic         m_axi_bvalid = 1'b0;
  logic [1:0]   m_axi_bresp = 2'b00;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;

  // Checked outputs
  localparam int OUTPUTS = 14;

  function automatic string output_name(input int index);
    case (index)
      0:       return "cmd_ready";
      1:       return "cmd_engine";
      2:       return "pix_credit";
      3:       return "m_axi_awvalid";
      4:       return "m_axi_wvalid";
      5:       return "m_axi_wlast";
      6:       return "m_axi_bready";
      7:       return "apb_pready";
      8:       return "apb_pslverr";
      9:       return "apb_irq";
      10:      return "tdo";
      11:      return "scan_out";
      12:      return "m_axi_awaddr";
      default: return "m_axi_awlen";
    endcase
  endfunction

  // Unknown samples of each output while checking
  bit checking [2];
  int samples  [2];
  int unknown_count [2][OUTPUTS];

  initial begin
    for (int d = 0; d < 2; d++) begin
      checking[d] = 1'b0;
    end
  end

  // Count an unknown sample, and show the first of each output in a phase
  task automatic note(input int d, input int index, input logic unknown, input logic [63:0] value);
    if (unknown) begin
      if (unknown_count[d][index] == 0) begin
        $display("  %t: %s of instance %0d is unknown (%h)", $realtime, output_name(index), d, value);
      end
      unknown_count[d][index]++;
    end
  endtask

  for (genvar d = 0; d < 2; d++) begin : g_dut
    logic                   cmd_ready;
    logic [2:0]             cmd_engine;
    logic [NUM_ENGINES-1:0] pix_credit;
    logic                   m_axi_awvalid;
    logic [39:0]            m_axi_awaddr;
    logic [7:0]             m_axi_awlen;
    logic                   m_axi_wvalid;
    logic [255:0]           m_axi_wdata;
    logic                   m_axi_wlast;
    logic                   m_axi_bready;
    logic [31:0]            apb_prdata;
    logic                   apb_pready;
    logic                   apb_pslverr;
    logic                   apb_irq;
    logic                   tdo;
    logic [35:0]            scan_out;

    encoder u_encoder (
      .cmd_valid     (cmd_valid),
      .cmd_ready     (cmd_ready),
      .cmd_tile      (cmd_tile),
      .cmd_first     (cmd_first),
      .cmd_last      (cmd_last),
      .cmd_engine    (cmd_engine),
      .pix_valid     (pix_valid),
      .pix_tag       (pix_tag),
      .pix_data      (pix_data),
      .pix_credit    (pix_credit),
      .m_axi_awvalid (m_axi_awvalid),
      .m_axi_awready (m_axi_awready),
      .m_axi_awaddr  (m_axi_awaddr),
      .m_axi_awlen   (m_axi_awlen),
      .m_axi_wvalid  (m_axi_wvalid),
      .m_axi_wready  (m_axi_wready),
      .m_axi_wdata   (m_axi_wdata),
      .m_axi_wlast   (m_axi_wlast),
      .m_axi_bvalid  (m_axi_bvalid),
      .m_axi_bready  (m_axi_bready),
      .m_axi_bresp   (m_axi_bresp),
      .apb_clk       (apb_clk),
      .apb_rst_n     (apb_rst_n[d]),
      .apb_psel      (apb_psel),
      .apb_penable   (apb_penable),
      .apb_pwrite    (apb_pwrite),
      .apb_paddr     (apb_paddr),
      .apb_pwdata    (apb_pwdata),
      .apb_prdata    (apb_prdata),
      .apb_pready    (apb_pready),
      .apb_pslverr   (apb_pslverr),
      .apb_irq       (apb_irq),
      .tck           (tck[d]),
      .trst_n        (trst_n[d]),
      .tms           (tms),
      .tdi           (tdi),
      .tdo           (tdo),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .clk           (clk),
      .rst_n         (rst_n[d])
    );

    // Sample a quarter cycle after the clk edge, clear of every clock edge
    always @(posedge clk) begin
      #0.25;
      if (checking[d]) begin
        samples[d]++;
        note(d, 0, $isunknown(cmd_ready), 64'(cmd_ready));
        note(d, 1, $isunknown(cmd_engine), 64'(cmd_engine));
        note(d, 2, $isunknown(pix_credit), 64'(pix_credit));
        note(d, 3, $isunknown(m_axi_awvalid), 64'(m_axi_awvalid));
        note(d, 4, $isunknown(m_axi_wvalid), 64'(m_axi_wvalid));
        note(d, 5, $isunknown(m_axi_wlast), 64'(m_axi_wlast));
        note(d, 6, $isunknown(m_axi_bready), 64'(m_axi_bready));
        note(d, 7, $isunknown(apb_pready), 64'(apb_pready));
        note(d, 8, $isunknown(apb_pslverr), 64'(apb_pslverr));
        note(d, 9, $isunknown(apb_irq), 64'(apb_irq));
        note(d, 10, $isunknown(tdo), 64'(tdo));
        note(d, 11, $isunknown(scan_out), 64'(scan_out));
        if (m_axi_awvalid === 1'b1) begin
          note(d, 12, $isunknown(m_axi_awaddr), 64'(m_axi_awaddr));
          note(d, 13, $isunknown(m_axi_awlen), 64'(m_axi_awlen));
        end
      end
    end
  end

  // Phase bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic settle_and_check(input int d, input string phase);
    int unknown_total;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("%t: phase %s, checking instance %0d for %0d clk cycles", $realtime, phase, d, CHECK_CYCLES);
    samples[d] = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[d][i] = 0;
    end
    checking[d] = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking[d] = 1'b0;
    #0.5;

    // Sum up the phase
    unknown_total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[d][i] != 0) begin
        $display("  %s unknown in %0d of %0d samples", output_name(i), unknown_count[d][i], samples[d]);
      end
      unknown_total += unknown_count[d][i];
    end
    if (samples[d] == 0) begin
      $display("%t: phase %s FAILED, no sample taken", $realtime, phase);
      failed++;
    end else if (unknown_total == 0) begin
      $display("%t: phase %s passed, %0d samples", $realtime, phase, samples[d]);
      passed++;
    end else begin
      $display("%t: phase %s FAILED", $realtime, phase);
      failed++;
    end
  endtask

  // Release the core and APB resets of one instance after their minimum lengths
  task automatic release_core_and_apb(input int d);
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #0.25;
        rst_n[d] = 1'b1;
        $display("%t: rst_n of instance %0d released", $realtime, d);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #1.0;
        apb_rst_n[d] = 1'b1;
        $display("%t: apb_rst_n of instance %0d released", $realtime, d);
      end
    join
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    $display("encoder X check: clk 1 ns, apb_clk 5 ns, tck 20 ns, resets of %0d clk, %0d apb_clk, %0d tck cycles",
             CLK_RESET_CYCLES, APB_RESET_CYCLES, TCK_RESET_CYCLES);

    // Phase (a): every reset released, tck running
    fork
      release_core_and_apb(RUNNING);
      begin
        repeat (TCK_RESET_CYCLES) @(posedge tck_free);
        @(negedge tck_free);
        #5.0;
        trst_n[RUNNING] = 1'b1;
        $display("%t: trst_n of instance %0d released", $realtime, RUNNING);
      end
    join
    settle_and_check(RUNNING, "(a) all resets released, tck running");

    // Phase (b): core and APB out of reset, TAP held in reset with tck stopped since power-up
    release_core_and_apb(STOPPED);
    settle_and_check(STOPPED, "(b) trst_n low, tck stopped");

    // Phase (c): trst_n released, tck still stopped
    trst_n[STOPPED] = 1'b1;
    $display("%t: trst_n of instance %0d released, tck stopped", $realtime, STOPPED);
    settle_and_check(STOPPED, "(c) trst_n released, tck stopped");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "encoder X check failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $fatal(1, "encoder X check timed out");
  end

endmodule
