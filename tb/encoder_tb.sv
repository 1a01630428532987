// Encoder top-level testbench

`timescale 1ns/1ps

module encoder_tb;
  import test_data_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_ENGINE_EN     = 12'h00C;
  localparam logic [11:0] REG_FRAME_BASE_LO = 12'h010;
  localparam logic [11:0] REG_FRAME_BASE_HI = 12'h014;
  localparam logic [11:0] REG_FRAME_SIZE    = 12'h018;
  localparam logic [11:0] REG_INACTIVITY    = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT   = 12'h024;
  localparam logic [11:0] REG_LAST_FRAME    = 12'h028;
  localparam logic [11:0] REG_DROPPED       = 12'h02C;
  localparam logic [11:0] REG_AXI_ERRORS    = 12'h030;
  localparam logic [11:0] REG_LAST_END      = 12'h034;

  localparam logic [31:0] CTRL_ENABLE        = 32'h0000_0001;
  localparam logic [31:0] CTRL_ABORT         = 32'h0000_0002;
  localparam logic [31:0] CTRL_FRAME_DONE_IE = 32'h0000_0100;
  localparam logic [31:0] CTRL_AXI_ERROR_IE  = 32'h0000_0200;
  localparam logic [31:0] CTRL_BIST_DONE_IE  = 32'h0000_0400;

  localparam logic [31:0] IRQ_FRAME_DONE = 32'h1;
  localparam logic [31:0] IRQ_AXI_ERROR  = 32'h2;
  localparam logic [31:0] IRQ_BIST_DONE  = 32'h4;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE          = 32'h1525_7001;

  localparam int BIST_CYCLES = 5122;
  localparam int BIST_LATENCY = 64;
  localparam int BIST_LIMIT = 20000;
  localparam int SWEEP_CYCLES = 32;
  localparam int TIMEOUT_FIRST = 12;
  localparam int TIMEOUT_STEPS = 16;
  localparam int TIMEOUT_DROP = 5;
  localparam int STATUS_PERIOD = 6;

  // Clocks and resets
  logic   clk = 1'b0;
  logic   apb_clk = 1'b0;
  logic   tck = 1'b0;
  logic   rst_n = 1'b0;
  logic   apb_rst_n = 1'b0;
  logic   trst_n = 1'b0;
  real    clk_period = 1.0;
  real    apb_period = 5.0;
  real    tck_period = 20.0;
  bit     tck_running = 1'b1;
  longint cycle = 0;

  // Ports
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [11:0]          cmd_tile;
  logic                 cmd_first;
  logic                 cmd_last;
  logic [2:0]           cmd_engine;
  logic                 pix_valid;
  logic [2:0]           pix_tag;
  logic [191:0]         pix_data;
  logic [ENGINES-1:0]   pix_credit;
  logic                 m_axi_awvalid;
  logic                 m_axi_awready;
  logic [39:0]          m_axi_awaddr;
  logic [7:0]           m_axi_awlen;
  logic                 m_axi_wvalid;
  logic                 m_axi_wready;
  logic [255:0]         m_axi_wdata;
  logic                 m_axi_wlast;
  logic                 m_axi_bvalid;
  logic                 m_axi_bready;
  logic [1:0]           m_axi_bresp;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 apb_irq;
  logic                 tms;
  logic                 tdi;
  logic                 tdo;
  logic                 scan_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [35:0]          scan_in = '0;
  logic [35:0]          scan_out;

  // Events between the models
  logic                 dispatch_valid;
  logic [11:0]          dispatch_tile;
  logic [2:0]           dispatch_engine;
  logic                 dispatch_first;
  logic                 dispatch_last;
  int                   dispatch_image;
  int                   dispatch_beats;
  logic                 stray_valid;
  logic [2:0]           stray_engine;
  logic                 wr_valid;
  logic [39:0]          wr_addr;
  logic [255:0]         wr_data;

  encoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  frame_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_tile        (cmd_tile),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_engine      (cmd_engine),
    .pix_valid       (pix_valid),
    .pix_tag         (pix_tag),
    .pix_data        (pix_data),
    .pix_credit      (pix_credit),
    .dispatch_valid  (dispatch_valid),
    .dispatch_tile   (dispatch_tile),
    .dispatch_engine (dispatch_engine),
    .dispatch_first  (dispatch_first),
    .dispatch_last   (dispatch_last),
    .dispatch_image  (dispatch_image),
    .dispatch_beats  (dispatch_beats),
    .stray_valid     (stray_valid),
    .stray_engine    (stray_engine)
  );

  axi_slave_model u_axi (
    .clk      (clk),
    .rst_n    (rst_n),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .wdata    (m_axi_wdata),
    .wlast    (m_axi_wlast),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .bresp    (m_axi_bresp),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data)
  );

  frame_checker u_checker (
    .clk             (clk),
    .rst_n           (rst_n),
    .dispatch_valid  (dispatch_valid),
    .dispatch_tile   (dispatch_tile),
    .dispatch_engine (dispatch_engine),
    .dispatch_first  (dispatch_first),
    .dispatch_last   (dispatch_last),
    .dispatch_image  (dispatch_image),
    .dispatch_beats  (dispatch_beats),
    .stray_valid     (stray_valid),
    .stray_engine    (stray_engine),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .responses_owed  (u_axi.outstanding)
  );

  apb_master u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // Run control
  string  test_name = "workload";
  int     seed = 1;
  real    watchdog_ns = 200000.0;

  // Configuration written last
  logic [39:0] frame_base = '0;
  int          tiles_across = 32;
  int          tiles_down = 68;
  logic [7:0]  engine_mask = 8'hFF;
  logic [31:0] ctrl_value = '0;

  // Images by kind
  int          noise_images [$];

  // Background traffic
  bit          traffic_stop = 1'b0;
  int          traffic_running = 0;

  // Commands accepted at the ports
  typedef struct {
    int  tile;
    bit  first;
    int  engine;
    real time_ns;
  } acceptance_t;

  acceptance_t acceptances [$];

  // Clock generators with random phases
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    #(0.37 + 0.9 * real'(seed % 7));
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  initial begin
    #(1.13 + 1.7 * real'(seed % 5));
    forever begin
      #(tck_period / 2.0);
      if (tck_running || tck) begin
        tck = ~tck;
      end
    end
  end

  // Count tck edges since trst_n, which fix the phase of the TAP's status handshake
  longint tck_edges = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tck_edges <= 0;
    end else begin
      tck_edges <= tck_edges + 1;
    end
  end

  // Log every accepted command with its engine
  always @(posedge clk) begin
    if (rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      acceptances.push_back('{tile: int'(cmd_tile), first: cmd_first, engine: int'(cmd_engine), time_ns: $realtime});
    end
  end

  // Tell the SRAM models when no SRAM may be enabled
  always @(scan_mode) begin
    collar_checks_pkg::scan_held = scan_mode;
  end

  // Watchdog and error limit
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  initial begin
    wait (error_count >= error_limit);
    $display("BENCH FAIL: %0d checks failed, stopping", error_count);
    $finish;
  end

  // Helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic finish_run();
    cycles(4);
    #(0.3 * clk_period);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end
    $finish;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    u_apb.access(1'b1, address, data, unused, error);
    if (!u_apb.aborted && error) begin
      fail($sformatf("pslverr on a write to register %h", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.access(1'b0, address, '0, data, error);
    if (!u_apb.aborted && error) begin
      fail($sformatf("pslverr on a read of register %h", address));
    end
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
    end
  endtask

  // Poll a status register, whose copy lags the core
  task automatic await_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input int limit = 100);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      read_register(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s reads %h, expected %h under mask %h after %0d reads", name, value, expected, mask, limit));
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    ctrl_value = value;
    write_register(REG_CTRL, value);
  endtask

  function automatic logic [39:0] random_base();
    return {1'b0, 7'(random32()), 20'(random32()), 12'h000};
  endfunction

  // Write the frame registers and tell the checker
  task automatic configure(input logic [39:0] base, input int across, input int down, input logic [7:0] mask);
    write_register(REG_FRAME_BASE_LO, {base[31:12], 12'h000});
    write_register(REG_FRAME_BASE_HI, {24'h0, base[39:32]});
    write_register(REG_FRAME_SIZE, {17'h0, 7'(down), 2'b00, 6'(across)});
    write_register(REG_ENGINE_EN, {24'h0, mask});
    frame_base = base;
    tiles_across = across;
    tiles_down = down;
    engine_mask = mask;
    u_checker.set_next(base, across, down, mask);
  endtask

  // Move the next frame and change its size, leaving ENGINE_EN as it is
  task automatic place_frame(input logic [39:0] base, input int across, input int down);
    write_register(REG_FRAME_BASE_LO, {base[31:12], 12'h000});
    write_register(REG_FRAME_BASE_HI, {24'h0, base[39:32]});
    write_register(REG_FRAME_SIZE, {17'h0, 7'(down), 2'b00, 6'(across)});
    frame_base = base;
    tiles_across = across;
    tiles_down = down;
    u_checker.set_next(base, across, down, engine_mask);
  endtask

  // Wait for a cmd_first accepted after entry from_index of the log, at most limit cycles after a given time
  task automatic await_first(input string name, input int from_index, input real from_ns, input int limit);
    int seen;
    seen = from_index;
    forever begin
      for (int i = seen; i < acceptances.size(); i++) begin
        if (acceptances[i].first) begin
          $display("[%0.1f ns] %s: cmd_first accepted %0d cycles after %0.1f ns, engine %0d", acceptances[i].time_ns,
                   name, int'((acceptances[i].time_ns - from_ns) / clk_period), from_ns, acceptances[i].engine);
          return;
        end
      end
      seen = acceptances.size();
      if ($realtime - from_ns > real'(limit) * clk_period) begin
        fail($sformatf("%s: cmd_first offered with ENGINE_EN %b not accepted within %0d cycles after %0.1f ns (cmd_ready %b)",
                       name, engine_mask, limit, from_ns, cmd_ready));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // Give the core time to see register writes before a frame opens
  task automatic settle();
    apb_cycles(20);
  endtask

  // Queue a frame of tiles 0 to count - 1
  function automatic void queue_frame(input int count, input int images [$], input bit with_last);
    for (int t = 0; t < count; t++) begin
      u_reader.push_command(t, t == 0, with_last && t == count - 1, images[random_range(images.size() - 1)]);
    end
  endfunction

  task automatic wait_frames(input int target, input int limit = 200000);
    int waited;
    waited = 0;
    while (u_checker.frames_done < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame %0d not written within %0d cycles", target - 1, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_opened(input int target, input int limit = 100000);
    int waited;
    waited = 0;
    while (u_checker.frames_opened < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame %0d did not open within %0d cycles", target - 1, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input longint target, input int limit = 100000);
    int waited;
    waited = 0;
    while (u_reader.accepted < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d commands accepted within %0d cycles", u_reader.accepted, target, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_sent(input int limit = 100000);
    int waited;
    waited = 0;
    while (u_reader.beats_pending() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d beats not sent within %0d cycles", u_reader.beats_pending(), limit));
        finish_run();
      end
    end
  endtask

  // Wait until the reader holds every pixel credit again
  task automatic wait_credits_home(input int limit = 5000);
    int waited;
    waited = 0;
    while (!u_reader.credits_home()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pixel credits not restored within %0d cycles: %0d %0d %0d %0d %0d %0d %0d %0d", limit,
                       u_reader.credits[0], u_reader.credits[1], u_reader.credits[2], u_reader.credits[3],
                       u_reader.credits[4], u_reader.credits[5], u_reader.credits[6], u_reader.credits[7]));
        return;
      end
    end
  endtask

  // Check the registers that describe the last frame
  task automatic check_last_frame_registers();
    await_register("FRAME_COUNT", REG_FRAME_COUNT, 32'(u_checker.frames_checked), 32'h0000_FFFF);
    expect_register("LAST_FRAME", REG_LAST_FRAME,
                    {16'(u_checker.last_duplicate), 16'(u_checker.last_missing)});
    expect_register("LAST_END", REG_LAST_END, {8'(u_checker.last_reason), 24'(u_checker.last_end)});
    expect_register("DROPPED", REG_DROPPED, 32'(u_checker.strays_total), 32'h0000_FFFF);
  endtask

  // Reset every domain and bring the encoder up
  task automatic bring_up();
    real hold;
    hold = 40.0 * clk_period;
    if (hold < 60.0) begin
      hold = 60.0;
    end
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    #(hold + real'(random_range(1000)) / 100.0 + 0.013);
    trst_n = 1'b1;
    #(real'(random_range(1000)) / 100.0 + 0.013);
    apb_rst_n = 1'b1;
    #(real'(random_range(1000)) / 100.0 + 0.013);
    rst_n = 1'b1;
    apb_cycles(4);
    cycles(8);
  endtask

  // TAP operations

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.load_instruction(code, captured);
  endtask

  task automatic read_idcode(input string when);
    logic [127:0] data_out;
    u_tap.scan_data(32, '0, data_out);
    if (!u_tap.cancel && data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %s reads %h, expected %h", when, data_out[31:0], IDCODE));
    end
  endtask

  task automatic read_mbist(output logic [66:0] status);
    logic [127:0] data_out;
    tap_instruction(IR_MBIST_STATUS);
    u_tap.scan_data(67, '0, data_out);
    status = data_out[66:0];
  endtask

  task automatic write_mbist_ctrl(input logic [1:0] value);
    logic [127:0] data_out;
    tap_instruction(IR_MBIST_CTRL);
    u_tap.scan_data(2, 128'(value), data_out);
  endtask

  // Idle in Run-Test/Idle until a core cycle, stop tck after an edge of the given phase of the status
  // handshake, and leave it stopped until a later core cycle
  task automatic pause_tck(input int phase, input longint from_cycle, input longint until_cycle);
    forever begin
      #1.0;
      if (u_tap.state.name() == "RUN_TEST_IDLE" && cycle >= from_cycle && tck_edges % STATUS_PERIOD == phase) begin
        break;
      end
      u_tap.step(1'b0);
    end
    tck_running = 1'b0;
    $display("[%0.1f ns] tck stopped after edge %0d (phase %0d of %0d)", $realtime, tck_edges, phase,
             STATUS_PERIOD);
    while (cycle < until_cycle) begin
      @(posedge clk);
    end
  endtask

  // Restart tck straight into a scan of MBIST_STATUS, so that Capture-DR comes in the third cycle
  task automatic restart_read_mbist(output logic [66:0] status);
    logic [127:0] data_out;
    u_tap.tms = 1'b1;
    tck_running = 1'b1;
    @(posedge tck);
    u_tap.step(1'b0);
    u_tap.step(1'b0);
    data_out = '0;
    for (int i = 0; i < 67; i++) begin
      @(negedge tck);
      u_tap.tdi = 1'b0;
      u_tap.tms = (i == 66);
      @(posedge tck);
      data_out[i] = tdo;
    end
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    status = data_out[66:0];
  endtask

  // Poll MBIST_STATUS until BUSY falls
  task automatic await_bist(input longint started, output logic [66:0] status);
    forever begin
      read_mbist(status);
      if (!status[64]) begin
        break;
      end
      if (cycle - started > BIST_LIMIT) begin
        fail($sformatf("BIST still busy %0d cycles after its start", cycle - started));
        break;
      end
    end
    $display("[%0.1f ns] BIST idle %0d cycles after the start request: fail %h done %b refused %b aborted %b",
             $realtime, cycle - started, status[55:0], status[63:56], status[65], status[66]);
  endtask

  // Background register and TAP traffic until traffic_stop
  task automatic start_traffic();
    traffic_stop = 1'b0;
    traffic_running = 2;
    fork
      begin
        logic [31:0] value;
        while (!traffic_stop) begin
          read_register(REG_STATUS, value);
        end
        traffic_running--;
      end
      begin
        logic [127:0] data_out;
        while (!traffic_stop) begin
          u_tap.scan_data(32, '0, data_out);
        end
        traffic_running--;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    u_tap.cancel = 1'b1;
    wait (traffic_running == 0);
    u_tap.cancel = 1'b0;
  endtask

  // Tests

  // Sustained noise frames at full input rate
  task automatic test_workload();
    int frames;
    longint used;
    real rate;
    frames = 3;
    void'($value$plusargs("frames=%d", frames));
    watchdog_ns = 1000.0 + real'(frames) * 30000.0 * clk_period;

    bring_up();
    configure(random_base(), 6, 8, 8'hFF);
    set_ctrl(CTRL_ENABLE | CTRL_FRAME_DONE_IE);
    settle();
    for (int f = 0; f < frames; f++) begin
      queue_frame(48, noise_images, 1'b1);
    end

    // Move the next frame while this one runs
    for (int f = 0; f < frames; f++) begin
      wait_opened(f + 1);
      if (f + 1 < frames) begin
        configure(random_base(), 6, 8, 8'hFF);
      end
    end
    wait_frames(frames);
    while (u_axi.outstanding != 0) begin
      @(posedge clk);
    end

    used = u_axi.last_response_cycle - u_reader.first_offer_cycle;
    rate = real'(frames * 48 * 4096) / real'(used);
    $display("workload: %0d frames of 48 noise tiles in %0d cycles, peak %0d bursts outstanding", frames, used,
             u_axi.peak_outstanding);
    $display("FIGURE pixels_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", used);
    $display("FIGURE workload_start_ns %0.1f", u_reader.first_offer_ns);
    $display("FIGURE workload_end_ns %0.1f", u_axi.last_response_ns);
    $display("FIGURE power_start_ns %0.1f", u_reader.first_offer_ns);
    $display("FIGURE power_end_ns %0.1f", u_axi.last_response_ns);
    if (rate < 8.9) begin
      fail($sformatf("sustained rate %0.2f pixels a cycle, below 8.9", rate));
    end
    check_last_frame_registers();
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_FRAME_DONE);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with FRAME_DONE set and enabled");
    end
  endtask

  // Smooth, natural, hot-pixel, adversarial, flat and checkerboard tiles, and a partial engine mask
  task automatic test_content();
    int images [$];
    int mixed [$];
    int adversarial;
    int hot;
    watchdog_ns = 60000.0 * clk_period;

    adversarial = need_image("advers");
    hot = need_image("dark_hot");
    if (rows_of(adversarial) != RECORD_ROWS) begin
      fail($sformatf("adversarial test tile codes to %0d rows, not %0d", rows_of(adversarial), RECORD_ROWS));
    end

    // Collect the other images
    for (int i = 0; i < image_count; i++) begin
      if (find_prefix(i, "uniform") || find_prefix(i, "graded") || find_prefix(i, "advers") ||
          find_prefix(i, "dark_hot")) begin
        continue;
      end
      images.push_back(i);
    end
    shuffle(images);

    bring_up();
    configure(random_base(), 4, 4, 8'hFF);
    set_ctrl(CTRL_ENABLE);
    settle();

    // Put large tiles at 0 and 8, which usually meet in one engine, so one drains while the next codes
    for (int t = 0; t < 16; t++) begin
      int image;
      case (t)
        0, 8, 13:  image = adversarial;
        1, 9, 14:  image = need_image("dark_hot", t % count_images("dark_hot"));
        default:   image = images[t % images.size()];
      endcase
      u_reader.push_command(t, t == 0, t == 15, image);
    end
    wait_frames(1);

    // Enable engines 1, 3, 4 and 6 only
    configure(random_base(), 4, 2, 8'h5A);
    settle();
    mixed = '{images[0], images[1], hot, adversarial, noise_images[0]};
    queue_frame(8, mixed, 1'b1);
    wait_frames(2);
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_mask[e] && u_checker.last_engine_records[e] != 0) begin
        fail($sformatf("disabled engine %0d wrote %0d tiles", e, u_checker.last_engine_records[e]));
      end
    end
    check_last_frame_registers();
  endtask

  // Record lengths from 17 to 241 rows under AXI back-pressure, one error response, one free engine
  task automatic test_lengths();
    int images [$];
    int count;
    int engine;
    int big [$];
    watchdog_ns = 150000.0 * clk_period;

    count = count_images("graded");
    for (int i = 0; i < count; i++) begin
      images.push_back(need_image("graded", i));
    end
    images.push_back(need_image("flat"));
    images.push_back(need_image("advers"));

    bring_up();
    u_axi.aw_ready_pct = 40;
    u_axi.w_ready_pct = 55;
    u_axi.b_delay_max = 40;
    u_axi.error_on_burst(random_range(5));

    configure(random_base(), 6, (images.size() + 5) / 6, 8'hFF);
    set_ctrl(CTRL_ENABLE | CTRL_AXI_ERROR_IE);
    settle();
    for (int t = 0; t < tiles_across * tiles_down; t++) begin
      u_reader.push_command(t, t == 0, t == tiles_across * tiles_down - 1, images[t % images.size()]);
    end
    wait_frames(1);
    while (u_axi.outstanding != 0) begin
      @(posedge clk);
    end
    if (u_axi.errors_sent != 1) begin
      fail($sformatf("bench sent %0d error responses, expected 1", u_axi.errors_sent));
    end

    // Check the error report
    await_register("AXI_ERRORS", REG_AXI_ERRORS, 32'h1, 32'h0000_FFFF);
    await_register("STATUS.AXI_ERROR", REG_STATUS, 32'h20, 32'h20);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_AXI_ERROR, IRQ_AXI_ERROR);
    apb_cycles(2);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with AXI_ERROR set and enabled");
    end
    write_register(REG_IRQ_STATUS, IRQ_AXI_ERROR);
    expect_register("IRQ_STATUS after W1C", REG_IRQ_STATUS, 32'h0, IRQ_AXI_ERROR);
    apb_cycles(2);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after AXI_ERROR was cleared");
    end
    await_register("STATUS.AXI_ERROR after W1C", REG_STATUS, 32'h0, 32'h20);
    check_last_frame_registers();

    // Send commands back to back to one enabled engine
    engine = random_range(ENGINES - 1);
    big = '{need_image("advers"), noise_images[0]};
    configure(random_base(), 6, 1, 8'(1 << engine));
    settle();
    queue_frame(6, big, 1'b1);
    wait_frames(2);
    if (u_checker.last_engine_records[engine] != 6) begin
      fail($sformatf("engine %0d wrote %0d of 6 tiles", engine, u_checker.last_engine_records[engine]));
    end
    expect_register("AXI_ERRORS", REG_AXI_ERRORS, 32'h1, 32'h0000_FFFF);

    // Hold the W channel while every engine codes two large tiles, so that every tile buffer fills
    $display("lengths: W channel stopped");
    big = '{need_image("advers"), noise_images[random_range(noise_images.size() - 1)]};
    configure(random_base(), 8, 2, 8'hFF);
    settle();
    u_axi.w_ready_pct = 0;
    queue_frame(16, big, 1'b1);
    wait_accepted(u_reader.accepted + 16);
    cycles(8000);
    if (u_reader.beats_pending() == 0) begin
      fail("every pixel beat taken while the W channel was stopped");
    end
    $display("lengths: W channel restarted with %0d beats to send", u_reader.beats_pending());
    u_axi.w_ready_pct = 55;
    wait_frames(3);
    for (int e = 0; e < ENGINES; e++) begin
      if (u_checker.last_engine_records[e] != 2) begin
        fail($sformatf("engine %0d wrote %0d of 2 tiles", e, u_checker.last_engine_records[e]));
      end
    end

    // Queue a checkerboard, a flat and a noise tile on every engine behind a slow W channel, so that an
    // engine reads the header of its flat tile while it codes the noise tile
    $display("lengths: checkerboard, flat and noise tiles on every engine behind a slow W channel");
    configure(random_base(), 8, 3, 8'hFF);
    settle();
    u_axi.w_ready_pct = 25;
    for (int t = 0; t < 24; t++) begin
      int image;
      case (t / 8)
        0:       image = need_image("checker");
        1:       image = need_image("flat");
        default: image = noise_images[t % noise_images.size()];
      endcase
      u_reader.push_command(t, t == 0, t == 23, image);
    end
    wait_frames(4);
    u_axi.w_ready_pct = 55;
    for (int e = 0; e < ENGINES; e++) begin
      if (u_checker.last_engine_records[e] != 3) begin
        fail($sformatf("engine %0d wrote %0d of 3 tiles", e, u_checker.last_engine_records[e]));
      end
    end
  endtask

  // Lost cmd_last, duplicate, missing and stray beats, each followed by a good frame
  task automatic test_recovery();
    int images [$];
    int done;
    int engine;
    watchdog_ns = 80000.0 * clk_period;

    images = '{noise_images[0], need_image("natural"), need_image("gradient")};
    bring_up();
    configure(random_base(), 4, 2, 8'hFF);
    set_ctrl(CTRL_ENABLE);
    settle();
    done = 0;

    // Drop cmd_last so that the tile count closes the frame
    $display("recovery: frame without cmd_last");
    queue_frame(8, images, 1'b0);
    wait_frames(++done);
    queue_frame(8, images, 1'b1);
    wait_frames(++done);

    // Send tile 2 twice and tile 3 never
    $display("recovery: duplicate and missing tile");
    for (int t = 0; t < 8; t++) begin
      u_reader.push_command((t == 3) ? 2 : t, t == 0, t == 7, images[t % images.size()]);
    end
    wait_frames(++done);
    if (u_checker.last_missing != 1 || u_checker.last_duplicate != 1) begin
      fail($sformatf("duplicate frame shows %0d missing and %0d duplicate, expected 1 and 1",
                     u_checker.last_missing, u_checker.last_duplicate));
    end
    check_last_frame_registers();
    queue_frame(8, images, 1'b1);
    wait_frames(++done);

    // Send seven tiles without cmd_last and offer the next cmd_first at once
    $display("recovery: missing tile closed by the next cmd_first");
    for (int t = 0; t < 7; t++) begin
      u_reader.push_command(t, t == 0, 1'b0, images[t % images.size()]);
    end
    u_checker.expect_next(2, 1'b1);
    queue_frame(8, images, 1'b1);
    wait_frames(++done);
    if (u_checker.last_missing != 1 || u_checker.last_records != 7) begin
      fail($sformatf("frame closed by cmd_first has %0d records and %0d missing, expected 7 and 1",
                     u_checker.last_records, u_checker.last_missing));
    end
    wait_frames(++done);

    // Send stray beats to disabled engine 7 and to engines owed nothing
    $display("recovery: stray beats");
    configure(random_base(), 4, 2, 8'h7F);
    settle();
    u_reader.push_strays(7, 3);
    queue_frame(8, images, 1'b1);
    wait_accepted(u_reader.accepted + 8);
    wait_sent();
    u_reader.push_strays(0, 1);
    u_reader.push_strays(1, 1);
    wait_frames(++done);
    if (u_checker.last_engine_records[7] != 0) begin
      fail("disabled engine 7 wrote a tile");
    end
    check_last_frame_registers();

    // Send more strays to engine 7 between frames, then use it
    u_reader.push_strays(7, 3);
    wait_sent();
    wait_credits_home();
    configure(random_base(), 4, 2, 8'hFF);
    settle();
    queue_frame(8, images, 1'b1);
    wait_frames(++done);
    if (u_checker.last_engine_records[7] == 0) begin
      fail("engine 7 wrote no tile after its stray beats");
    end
    check_last_frame_registers();
    wait_credits_home();

    // Close a frame of one tile on its tile count
    $display("recovery: one-tile frame without cmd_last");
    configure(random_base(), 1, 1, 8'hFF);
    settle();
    queue_frame(1, images, 1'b0);
    wait_frames(++done);
    if (u_checker.last_records != 1 || u_checker.last_missing != 0 || u_checker.last_reason != 1) begin
      fail($sformatf("one-tile frame has %0d records, %0d missing and reason %0d, expected 1, 0 and 1",
                     u_checker.last_records, u_checker.last_missing, u_checker.last_reason));
    end

    // Send tile 1 twice to the only enabled engine and tile 4 never
    $display("recovery: tile sent twice to one engine");
    engine = random_range(ENGINES - 1);
    configure(random_base(), 5, 1, 8'(1 << engine));
    settle();
    for (int t = 0; t < 5; t++) begin
      u_reader.push_command((t < 2) ? t : t - 1, t == 0, 1'b0, images[t % images.size()]);
    end
    wait_frames(++done);
    if (u_checker.last_records != 5 || u_checker.last_missing != 1 || u_checker.last_duplicate != 0) begin
      fail($sformatf("frame with tile 1 twice in engine %0d has %0d records, %0d missing and %0d duplicate, expected 5, 1 and 0",
                     engine, u_checker.last_records, u_checker.last_missing, u_checker.last_duplicate));
    end
    check_last_frame_registers();
    configure(random_base(), 4, 2, 8'hFF);
    settle();
    queue_frame(8, images, 1'b1);
    wait_frames(++done);
    check_last_frame_registers();
  endtask

  // APB abort with part-coded tiles and the inactivity limit, each followed by a good frame
  task automatic test_abort();
    int images [$];
    int done;
    int engine;
    int written;
    int latency;
    int limit;
    bit seen_missing;
    bit seen_written;
    watchdog_ns = 250000.0 * clk_period;

    images = noise_images;
    bring_up();
    configure(random_base(), 4, 4, 8'hFF);
    set_ctrl(CTRL_ENABLE);
    settle();

    // Abort with no frame open
    write_register(REG_CTRL, CTRL_ENABLE | CTRL_ABORT);
    expect_register("CTRL after ABORT", REG_CTRL, CTRL_ENABLE, 32'h0000_0703);
    cycles(300);
    if (u_axi.bursts != 0 || u_checker.frames_opened != 0) begin
      fail("ABORT with no frame open wrote to memory");
    end
    await_register("FRAME_COUNT", REG_FRAME_COUNT, 32'h0, 32'h0000_FFFF, 4);

    // Abort a frame with part-coded tiles
    $display("abort: frame with part-coded tiles");
    for (int t = 0; t < 16; t++) begin
      u_reader.push_command(t, t == 0, 1'b0, images[t % images.size()], (t < 8) ? TILE_BEATS : 120);
    end
    wait_accepted(16);
    wait_sent(20000);
    cycles(200);
    u_checker.expect_current(3, 1'b0);
    write_register(REG_CTRL, CTRL_ENABLE | CTRL_ABORT);
    wait_frames(1, 20000);
    if (u_checker.last_records != 8 || u_checker.last_missing != 8) begin
      fail($sformatf("aborted frame has %0d records and %0d missing, expected 8 and 8",
                     u_checker.last_records, u_checker.last_missing));
    end
    u_reader.drop_pending();
    wait_credits_home();
    check_last_frame_registers();

    // Code a good frame on every engine
    configure(random_base(), 8, 2, 8'hFF);
    settle();
    queue_frame(16, images, 1'b1);
    wait_frames(2);
    for (int e = 0; e < ENGINES; e++) begin
      if (u_checker.last_engine_records[e] == 0) begin
        fail($sformatf("engine %0d wrote no tile after the abort", e));
      end
    end

    // Close a frame on inactivity
    $display("abort: pixel inactivity");
    write_register(REG_INACTIVITY, 32'd400);
    expect_register("INACTIVITY", REG_INACTIVITY, 32'd400, 32'h00FF_FFFF);
    configure(random_base(), 4, 2, 8'hFF);
    settle();
    u_checker.expect_next(4, 1'b0);
    for (int t = 0; t < 8; t++) begin
      u_reader.push_command(t, t == 0, 1'b0, images[t % images.size()], 100);
    end
    wait_frames(3, 20000);
    if (u_checker.last_records != 0 || u_checker.last_missing != 8) begin
      fail($sformatf("inactive frame has %0d records and %0d missing, expected 0 and 8",
                     u_checker.last_records, u_checker.last_missing));
    end
    u_reader.drop_pending();
    wait_credits_home();
    check_last_frame_registers();

    // Pause longer with the limit off
    write_register(REG_INACTIVITY, 32'd0);
    settle();
    queue_frame(8, images, 1'b1);
    wait_accepted(u_reader.accepted + 8);
    cycles(200);
    u_reader.pixels_on = 1'b0;
    cycles(1500);
    u_reader.pixels_on = 1'b1;
    wait_frames(4);
    wait_credits_home();

    // Abort a frame that still dispatches, while granted tiles drain into a slow W channel
    $display("abort: active frame with tiles draining");
    configure(random_base(), 4, 4, 8'hFF);
    settle();
    u_axi.w_ready_pct = 10;
    for (int t = 0; t < 10; t++) begin
      u_reader.push_command(t, t == 0, 1'b0, images[t % images.size()]);
    end
    wait_accepted(u_reader.accepted + 10);
    wait_sent(20000);
    cycles(2000);
    u_checker.expect_current(3, 1'b0);
    write_register(REG_CTRL, CTRL_ENABLE | CTRL_ABORT);
    wait_frames(5, 40000);
    u_axi.w_ready_pct = 100;
    if (u_checker.last_records == 0) begin
      fail("frame aborted while tiles drain has no record, expected the granted tiles written");
    end
    u_reader.drop_pending();
    wait_credits_home();
    check_last_frame_registers();

    // Time out a frame that still dispatches
    $display("abort: pixel inactivity before the last command");
    write_register(REG_INACTIVITY, 32'd300);
    configure(random_base(), 4, 2, 8'hFF);
    settle();
    u_checker.expect_next(4, 1'b0);
    for (int t = 0; t < 5; t++) begin
      u_reader.push_command(t, t == 0, 1'b0, images[t % images.size()], 100);
    end
    wait_frames(6, 20000);
    if (u_checker.last_records != 0 || u_checker.last_missing != 8) begin
      fail($sformatf("frame timed out after 5 of 8 commands has %0d records and %0d missing, expected 0 and 8",
                     u_checker.last_records, u_checker.last_missing));
    end
    u_reader.drop_pending();
    wait_credits_home();
    check_last_frame_registers();

    // Code a good frame after the time-out
    write_register(REG_INACTIVITY, 32'd0);
    settle();
    queue_frame(8, images, 1'b1);
    wait_frames(7);
    wait_credits_home();

    // Time the first write of a tile whose frame then times out, with one engine enabled
    $display("abort: time-out swept across the allocation of a tile");
    done = 7;
    engine = random_range(ENGINES - 1);
    configure(random_base(), 2, 1, 8'(1 << engine));
    write_register(REG_INACTIVITY, 32'd6000);
    settle();
    timeout_frame(images[0], 6000, done, written, latency);
    if (written != 1) begin
      fail($sformatf("tile timed out 6000 cycles after cycle L: %0d records, expected 1", written));
    end
    $display("abort: first write %0d cycles after cycle L", latency);

    // Bring the time-out forward one cycle a frame, from after the grant to before the request
    seen_missing = 1'b0;
    seen_written = 1'b0;
    for (int step = 0; step < TIMEOUT_STEPS; step++) begin
      int unused;
      limit = latency - TIMEOUT_FIRST - step;
      write_register(REG_INACTIVITY, 32'(limit));
      settle();
      timeout_frame(images[0], limit, done, written, unused);
      $display("abort: time-out %0d cycles after cycle L, %0d records", limit, written);
      if (written == 1) begin
        seen_written = 1'b1;
        if (seen_missing) begin
          fail($sformatf("tile written with a time-out at %0d cycles, but not with a later one", limit));
        end
      end else begin
        seen_missing = 1'b1;
      end
    end
    if (!seen_written || !seen_missing) begin
      fail($sformatf("time-outs from %0d to %0d cycles after cycle L did not straddle the allocation (written %b, missing %b)",
                     latency - TIMEOUT_FIRST, latency - TIMEOUT_FIRST - TIMEOUT_STEPS + 1, seen_written,
                     seen_missing));
    end

    // Offer a beat in the last cycle that is still forwarded after a time-out, and one in the first cycle
    // that is dropped
    $display("abort: beats around the first dropped cycle after a time-out");
    write_register(REG_INACTIVITY, 32'd200);
    settle();
    timeout_probe(images[0], engine, 200, 1'b0, done);
    timeout_probe(images[0], engine, 200, 1'b1, done);

    // Code a good frame on every engine after the sweep
    write_register(REG_INACTIVITY, 32'd0);
    configure(random_base(), 4, 2, 8'hFF);
    settle();
    queue_frame(8, images, 1'b1);
    wait_frames(++done);
    wait_credits_home();

    // Hold INACTIVITY at 2 while the reader sends every owed beat as soon as it holds the credit, once with
    // a fast W channel and once with a slow one that keeps the credits of the engines behind it
    $display("abort: no time-out at an inactivity limit of 2");
    write_register(REG_INACTIVITY, 32'd2);
    expect_register("INACTIVITY", REG_INACTIVITY, 32'd2, 32'h00FF_FFFF);
    eager_frame(images, 8, 4, 100, done);
    eager_frame(images, 8, 3, 25, done);
    write_register(REG_INACTIVITY, 32'd0);
  endtask

  // Cycle L of the time-out rule and the quiet cycles after it, kept by track_inactivity
  int     inactive_run = 0;
  longint inactive_beat = -1;
  longint inactive_last = -1;
  longint inactive_timeout = -1;
  int     inactive_quiet = 0;
  int     inactive_longest = 0;

  // Follow the pins from before a frame opens and keep cycle L, the last cycle with a forwarded beat or with
  // an owed engine of which the reader holds no credit. Stop at the time-out, L + limit, or when another
  // run starts. The reader's credits are read after its own update, so they count the credits gained and
  // the beat spent in this cycle.
  task automatic track_inactivity(input int limit);
    int run;
    int owed [ENGINES];
    bit active;
    bit any_owed;
    run = ++inactive_run;
    inactive_beat = -1;
    inactive_last = -1;
    inactive_timeout = -1;
    inactive_quiet = 0;
    inactive_longest = 0;
    for (int e = 0; e < ENGINES; e++) begin
      owed[e] = 0;
    end
    forever begin
      @(negedge clk);
      if (run != inactive_run) begin
        return;
      end

      // Count a command's beats as owed from the cycle in which it is accepted
      if (cmd_valid && cmd_ready) begin
        owed[cmd_engine] += TILE_BEATS;
      end

      // Take a beat for an owed engine as forwarded
      active = 1'b0;
      if (pix_valid && owed[pix_tag] > 0) begin
        owed[pix_tag]--;
        inactive_beat = cycle;
        active = 1'b1;
      end

      // Look for an owed engine without a credit at the reader
      any_owed = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (owed[e] > 0) begin
          any_owed = 1'b1;
          if (u_reader.credits[e] == 0) begin
            active = 1'b1;
          end
        end
      end

      // Count quiet cycles only while some engine is owed beats
      if (active) begin
        inactive_last = cycle;
        inactive_quiet = 0;
      end else if (any_owed) begin
        inactive_quiet++;
        if (inactive_quiet > inactive_longest) begin
          inactive_longest = inactive_quiet;
        end
        if (limit > 0 && inactive_quiet == limit) begin
          inactive_timeout = cycle;
          return;
        end
      end
    end
  endtask

  // Check that the pins gave a time-out exactly limit cycles after cycle L, and stop following them
  task automatic expect_tracked_timeout(input int limit);
    if (inactive_timeout < 0) begin
      fail($sformatf("frame closed on inactivity, but the pins give no time-out yet (L %0d, %0d quiet cycles of %0d)",
                     inactive_last, inactive_quiet, limit));
    end else if (inactive_last < 0 || inactive_timeout != inactive_last + limit) begin
      fail($sformatf("time-out at cycle %0d is not %0d cycles after cycle L %0d", inactive_timeout, limit,
                     inactive_last));
    end
    inactive_run++;
  endtask

  // Send a full tile and one beat of the next, let the frame time out, and return the records and the
  // cycles from cycle L to the first write of the frame
  task automatic timeout_frame(input int image, input int limit, inout int done, output int written,
                               output int latency);
    longint started;
    longint first_write;
    written = 0;
    latency = -1;
    first_write = -1;
    u_checker.expect_next(4, 1'b0);
    fork
      track_inactivity(limit);
    join_none
    u_reader.push_command(0, 1'b1, 1'b0, image);
    u_reader.push_command(1, 1'b0, 1'b0, image, 1);

    // Note the first AW handshake until the frame is written
    started = cycle;
    while (u_checker.frames_done < done + 1) begin
      @(negedge clk);
      if (first_write < 0 && m_axi_awvalid && m_axi_awready) begin
        first_write = cycle;
      end
      if (cycle - started > limit + 20000) begin
        fail($sformatf("frame not closed %0d cycles after its first command", limit + 20000));
        finish_run();
      end
    end
    done++;
    expect_tracked_timeout(limit);
    if (first_write >= 0) begin
      latency = int'(first_write - inactive_last);
    end
    $display("abort: cycle L is the last forwarded beat + %0d, time-out at L + %0d, first write at L + %0d",
             inactive_last - inactive_beat, inactive_timeout - inactive_last, first_write - inactive_last);
    written = u_checker.last_records;
    u_reader.drop_pending();
    wait_credits_home();
  endtask

  // Send a full tile and one beat of the next, then one more beat for the same engine in cycle
  // TIMEOUT_DROP - 1 after the time-out (forwarded) or TIMEOUT_DROP (dropped), and check the dropped count
  task automatic timeout_probe(input int image, input int engine, input int limit, input bit dropped, inout int done);
    longint sent;
    longint last_beat;
    longint probe;
    logic [31:0] dropped_before;
    u_checker.expect_next(4, 1'b0);
    read_register(REG_DROPPED, dropped_before);
    sent = u_reader.beats_sent;
    fork
      track_inactivity(limit);
    join_none
    u_reader.push_command(0, 1'b1, 1'b0, image);
    u_reader.push_command(1, 1'b0, 1'b0, image, dropped ? 1 : 2);

    // Find the cycle of the last beat at the pins and hold the next one back
    @(negedge clk);
    while (u_reader.beats_sent < sent + TILE_BEATS + 1) begin
      @(negedge clk);
    end
    u_reader.pixels_on = 1'b0;
    last_beat = cycle;
    if (pix_valid !== 1'b1 || int'(pix_tag) != engine) begin
      fail($sformatf("the last beat of the probe frame is not on the pins (valid %b, tag %0d, engine %0d)",
                     pix_valid, pix_tag, engine));
    end

    // Wait for a quiet cycle, after which no beat is sent and no credit spent, so cycle L is fixed
    while (inactive_quiet == 0) begin
      @(negedge clk);
      if (cycle - last_beat > 2000) begin
        fail("the reader holds no credit of the probe engine 2000 cycles after the last beat");
        finish_run();
      end
    end

    // Put the probe on the pins in its cycle, as a stray when it must be dropped
    probe = inactive_last + limit + TIMEOUT_DROP - (dropped ? 0 : 1);
    if (probe - 1 <= cycle) begin
      fail($sformatf("cycle L %0d leaves no time to place the probe in cycle %0d", inactive_last, probe));
    end
    if (dropped) begin
      u_reader.drop_pending();
      u_reader.push_strays(engine, 1);
    end
    while (cycle < probe - 1) begin
      @(negedge clk);
    end
    u_reader.pixels_on = 1'b1;
    @(negedge clk);
    u_reader.pixels_on = 1'b0;
    if (pix_valid !== 1'b1 || int'(pix_tag) != engine || cycle != probe) begin
      fail($sformatf("probe beat not on the pins in cycle %0d (valid %b, tag %0d, cycle %0d)", probe, pix_valid,
                     pix_tag, cycle));
    end
    $display("[%0.1f ns] probe beat %0d cycles after cycle L (the last beat + %0d), time-out at %0d, expected %s",
             $realtime, probe - inactive_last, inactive_last - last_beat, limit, dropped ? "dropped" : "forwarded");

    // Close the frame and compare the count of dropped beats
    while (u_checker.frames_done < done + 1) begin
      @(posedge clk);
      if (cycle - last_beat > 20000) begin
        fail("probe frame not closed 20000 cycles after its last beat");
        finish_run();
      end
    end
    done++;
    expect_tracked_timeout(limit);
    u_reader.drop_pending();
    u_reader.pixels_on = 1'b1;
    wait_credits_home();
    await_register("DROPPED after the probe", REG_DROPPED, dropped_before + (dropped ? 32'd1 : 32'd0), 32'h0000_FFFF, 10);
  endtask

  // Code a frame on every engine with the reader sending each owed beat as soon as it holds the credit,
  // and expect it to close on its last command with every tile written
  task automatic eager_frame(input int images [$], input int across, input int down, input int w_ready_pct,
                             inout int done);
    configure(random_base(), across, down, 8'hFF);
    settle();
    u_axi.w_ready_pct = w_ready_pct;
    fork
      track_inactivity(2);
    join_none
    queue_frame(across * down, images, 1'b1);
    wait_frames(++done, 100000);
    inactive_run++;
    u_axi.w_ready_pct = 100;
    $display("abort: %0d tiles with W ready %0d%%, longest quiet run after cycle L %0d, reason %0d", across * down,
             w_ready_pct, inactive_longest, u_checker.last_reason);

    // Reject a run whose reader waited with a credit, since it does not test the rule
    if (inactive_timeout >= 0) begin
      fail($sformatf("the reader left 2 quiet cycles after cycle %0d with a credit of every owed engine",
                     inactive_last));
    end
    if (u_checker.last_reason != 1 || u_checker.last_records != across * down || u_checker.last_missing != 0) begin
      fail($sformatf("frame at INACTIVITY 2: reason %0d, %0d records, %0d missing, expected reason 1, %0d records, none missing",
                     u_checker.last_reason, u_checker.last_records, u_checker.last_missing, across * down));

      // Withdraw the rest of a frame that closed early, so that the next one starts clean, and skip the
      // register checks, whose dropped count the checker cannot follow after a time-out
      u_reader.commands_on = 1'b0;
      u_reader.withdraw = 1'b1;
      while (cmd_valid) begin
        @(posedge clk);
      end
      u_reader.drop_commands();
      u_reader.drop_pending();
      u_reader.withdraw = 1'b0;
      u_reader.commands_on = 1'b1;
      wait_credits_home();
      return;
    end
    wait_credits_home();
    check_last_frame_registers();
  endtask

  // Register map, interrupts and the TAP's IDCODE and BYPASS
  task automatic test_registers();
    logic [31:0] value;
    logic [127:0] data_out;
    logic [127:0] pattern;
    bit error;
    logic [11:0] unlisted [6];
    watchdog_ns = 40000.0 * clk_period;

    bring_up();

    // Reset values
    $display("registers: reset values");
    expect_register("ID", REG_ID, FRAME_MAGIC);
    expect_register("CTRL", REG_CTRL, 32'h0);
    expect_register("ENGINE_EN", REG_ENGINE_EN, 32'hFF, 32'hFF);
    expect_register("FRAME_BASE_LO", REG_FRAME_BASE_LO, 32'h0);
    expect_register("FRAME_BASE_HI", REG_FRAME_BASE_HI, 32'h0, 32'hFF);
    expect_register("FRAME_SIZE", REG_FRAME_SIZE, 32'h4420, 32'h7F3F);
    expect_register("INACTIVITY", REG_INACTIVITY, 32'h10000, 32'hFF_FFFF);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h0, 32'h7);
    expect_register("FRAME_COUNT", REG_FRAME_COUNT, 32'h0, 32'hFFFF);
    expect_register("LAST_FRAME", REG_LAST_FRAME, 32'h0);
    expect_register("DROPPED", REG_DROPPED, 32'h0, 32'hFFFF);
    expect_register("AXI_ERRORS", REG_AXI_ERRORS, 32'h0, 32'hFFFF);
    expect_register("LAST_END", REG_LAST_END, 32'h0);
    await_register("STATUS", REG_STATUS, 32'h0000_FF00, 32'h0000_FF37);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after reset");
    end

    // Read and write
    $display("registers: read and write");
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern_a;
      logic [31:0] pattern_b;
      logic [31:0] pattern_c;
      logic [31:0] pattern_d;
      pattern_a = random32();
      pattern_b = random32();
      pattern_c = random32();
      pattern_d = random32();
      write_register(REG_ENGINE_EN, pattern_a);
      write_register(REG_FRAME_BASE_LO, pattern_b);
      write_register(REG_FRAME_BASE_HI, pattern_c);
      write_register(REG_INACTIVITY, pattern_d);
      write_register(REG_FRAME_SIZE, pattern_a ^ pattern_b);
      write_register(REG_CTRL, pattern_c & 32'h0000_0700);
      expect_register("ENGINE_EN", REG_ENGINE_EN, pattern_a, 32'hFF);
      expect_register("FRAME_BASE_LO", REG_FRAME_BASE_LO, pattern_b & 32'hFFFF_F000);
      expect_register("FRAME_BASE_HI", REG_FRAME_BASE_HI, pattern_c, 32'hFF);
      expect_register("INACTIVITY", REG_INACTIVITY, pattern_d, 32'hFF_FFFF);
      expect_register("FRAME_SIZE", REG_FRAME_SIZE, pattern_a ^ pattern_b, 32'h7F3F);
      expect_register("CTRL", REG_CTRL, pattern_c & 32'h0000_0700, 32'h0000_0703);
    end
    write_register(REG_ID, 32'h0);
    expect_register("ID after a write", REG_ID, FRAME_MAGIC);

    // Unlisted addresses
    $display("registers: unlisted addresses");
    write_register(REG_ENGINE_EN, 32'h3C);
    write_register(REG_INACTIVITY, 32'h1234);
    unlisted = '{12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC, 12'h006};
    foreach (unlisted[i]) begin
      u_apb.access(1'b0, unlisted[i], '0, value, error);
      if (!error || value !== 32'h0) begin
        fail($sformatf("read of unlisted %h: pslverr %0d data %h", unlisted[i], error, value));
      end
      u_apb.access(1'b1, unlisted[i], 32'hFFFF_FFFF, value, error);
      if (!error) begin
        fail($sformatf("write to unlisted %h without pslverr", unlisted[i]));
      end
    end
    expect_register("ENGINE_EN after unlisted writes", REG_ENGINE_EN, 32'h3C, 32'hFF);
    expect_register("INACTIVITY after unlisted writes", REG_INACTIVITY, 32'h1234, 32'hFF_FFFF);
    write_register(REG_INACTIVITY, 32'h10000);

    // Raise and clear the frame-done interrupt
    $display("registers: frame done interrupt");
    configure(random_base(), 2, 1, 8'h81);
    set_ctrl(CTRL_ENABLE | CTRL_FRAME_DONE_IE);
    settle();
    queue_frame(2, noise_images, 1'b1);
    wait_opened(1);
    for (int i = 0; i < 8; i++) begin
      read_register(REG_STATUS, value);
      if (value[2:0] != 3'd0) begin
        break;
      end
    end
    if (value[2:0] != 3'd1 && value[2:0] != 3'd2) begin
      fail($sformatf("STATUS reads %h while a frame is open", value));
    end
    wait_frames(1);
    check_last_frame_registers();
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'h7);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with FRAME_DONE set and enabled");
    end
    write_register(REG_IRQ_STATUS, 32'h6);
    expect_register("IRQ_STATUS after W1C of other bits", REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'h7);
    write_register(REG_IRQ_STATUS, 32'h0);
    expect_register("IRQ_STATUS after writing 0", REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'h7);
    write_register(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    expect_register("IRQ_STATUS after W1C", REG_IRQ_STATUS, 32'h0, 32'h7);
    apb_cycles(2);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after FRAME_DONE was cleared");
    end

    // Enable the interrupt with its bit already set
    set_ctrl(CTRL_ENABLE);
    configure(random_base(), 1, 2, 8'h18);
    settle();
    queue_frame(2, noise_images, 1'b1);
    wait_frames(2);
    await_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'h7);
    apb_cycles(4);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high with FRAME_DONE disabled");
    end
    set_ctrl(CTRL_ENABLE | CTRL_FRAME_DONE_IE);
    apb_cycles(2);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low after FRAME_DONE_IE was set with FRAME_DONE pending");
    end
    write_register(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    check_last_frame_registers();
    await_register("STATUS when idle", REG_STATUS, 32'h0000_FF00, 32'h0000_FF37);

    // TAP
    $display("registers: TAP");
    read_idcode("after trst_n");
    u_tap.reset_by_tms();
    read_idcode("after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    read_idcode("after loading IDCODE");
    for (int i = 0; i < 6; i++) begin
      logic [3:0] code;
      code = (i == 0) ? IR_BYPASS : 4'(random_range(15));
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) begin
        code = 4'b0000;
      end
      tap_instruction(code);
      pattern = {random32(), random32(), random32(), random32()};
      u_tap.scan_data(40, pattern, data_out);
      if (data_out[0] !== 1'b0 || data_out[39:1] !== pattern[38:0]) begin
        fail($sformatf("instruction %b: bypass shifted %h from %h", code, data_out[39:0], pattern[39:0]));
      end
    end

    // Stay in Pause-IR and Pause-DR before, inside and after the shifted bits
    $display("registers: TAP scans through Pause");
    u_tap.shift_paused(1'b1, 4, 0, 3, 128'(IR_BYPASS), data_out);
    if (data_out[1:0] !== 2'b01) begin
      fail($sformatf("instruction register paused before shifting captured %b", data_out[3:0]));
    end
    pattern = {random32(), random32(), random32(), random32()};
    u_tap.shift_paused(1'b0, 40, 17, 5, pattern, data_out);
    if (data_out[0] !== 1'b0 || data_out[39:1] !== pattern[38:0]) begin
      fail($sformatf("bypass paused after 17 bits shifted %h from %h", data_out[39:0], pattern[39:0]));
    end
    u_tap.shift_paused(1'b1, 4, 2, 4, 128'(IR_IDCODE), data_out);
    if (data_out[1:0] !== 2'b01) begin
      fail($sformatf("instruction register paused after two bits captured %b", data_out[3:0]));
    end
    u_tap.shift_paused(1'b0, 32, 0, 2, '0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE paused before shifting reads %h", data_out[31:0]));
    end
    u_tap.shift_paused(1'b0, 32, 13, 6, '0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE paused after 13 bits reads %h", data_out[31:0]));
    end
    u_tap.shift_paused(1'b1, 4, 4, 1, 128'(IR_BYPASS), data_out);
    pattern = {random32(), random32(), random32(), random32()};
    u_tap.shift_paused(1'b0, 24, 24, 3, pattern, data_out);
    if (data_out[0] !== 1'b0 || data_out[23:1] !== pattern[22:0]) begin
      fail($sformatf("bypass paused after the last bit shifted %h from %h", data_out[23:0], pattern[23:0]));
    end
    u_tap.reset_by_tms();
    read_idcode("after the bypass tests");

    // No command is taken while CTRL.ENABLE is 0
    $display("registers: commands with CTRL.ENABLE 0");
    set_ctrl(32'h0);
    settle();
    u_reader.push_command(0, 1'b1, 1'b1, noise_images[0]);
    cycles(300);
    if (u_reader.accepted != 4) begin
      fail($sformatf("cmd_first accepted with CTRL.ENABLE 0 (%0d commands in all, expected 4)",
                     u_reader.accepted));
    end
    u_reader.withdraw = 1'b1;
    cycles(2);
    u_reader.drop_commands();
    u_reader.drop_pending();
    u_reader.withdraw = 1'b0;
  endtask

  // Full BIST, BIST refused while busy, commands during BIST and trst_n during BIST
  task automatic test_bist();
    logic [66:0] status;
    longint started;
    longint accepted_at;
    longint credit_at;
    realtime started_ns;
    realtime accepted_ns;
    watchdog_ns = 100000.0 * clk_period;

    bring_up();
    configure(random_base(), 4, 2, 8'hFF);
    set_ctrl(CTRL_ENABLE | CTRL_BIST_DONE_IE);
    settle();

    // Start BIST while a frame is open
    $display("bist: start while a frame is open");
    queue_frame(8, noise_images, 1'b1);
    wait_opened(1);
    write_mbist_ctrl(2'b01);
    read_mbist(status);
    if (!status[65] || status[64]) begin
      fail($sformatf("BIST start during a frame: refused %b busy %b", status[65], status[64]));
    end
    wait_frames(1);
    wait_credits_home();

    // Run BIST in full while a command and a stray beat wait
    $display("bist: full run");
    write_mbist_ctrl(2'b01);
    started = cycle;
    started_ns = $realtime;
    read_mbist(status);
    if (!status[64]) begin
      fail("MBIST_STATUS.BUSY low after the start");
    end
    await_register("STATUS.BIST_BUSY", REG_STATUS, 32'h10, 32'h10, 10);
    queue_frame(8, noise_images, 1'b1);
    u_reader.push_strays(3, 1);
    accepted_at = -1;
    credit_at = -1;
    fork
      begin
        while (u_reader.accepted < 9) begin
          @(posedge clk);
        end
        accepted_at = cycle;
        accepted_ns = $realtime;
      end
      begin
        while (u_reader.credits[3] != 4 || u_reader.strays[3] != 0) begin
          @(posedge clk);
        end
        credit_at = cycle;
      end
    join_none
    await_bist(started, status);
    if (status[55:0] != '0 || status[63:56] != 8'hFF || status[65] || status[66]) begin
      fail($sformatf("BIST result: fail %h done %b refused %b aborted %b", status[55:0], status[63:56],
                     status[65], status[66]));
    end
    await_register("IRQ_STATUS.BIST_DONE", REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, 10);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with BIST_DONE set and enabled");
    end
    write_register(REG_IRQ_STATUS, IRQ_BIST_DONE);
    apb_cycles(2);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after BIST_DONE was cleared");
    end
    wait_frames(2);

    // Expect the 5,122 cycles of an engine's run, plus a few tens of cycles for the TAP crossing, the
    // column stages and the wait for the busy flags
    $display("bist: command accepted %0d cycles and pixel credit returned %0d cycles after the start request",
             accepted_at - started, credit_at - started);

    // Mark the full run, up to the first command accepted after it, as the window for power
    if (accepted_at >= 0) begin
      $display("FIGURE power_start_ns %0.1f", started_ns);
      $display("FIGURE power_end_ns %0.1f", accepted_ns);
    end
    if (accepted_at < 0 || accepted_at - started < BIST_CYCLES ||
        accepted_at - started > BIST_CYCLES + BIST_LATENCY) begin
      fail($sformatf("command accepted %0d cycles after the BIST start request, expected %0d to %0d",
                     accepted_at - started, BIST_CYCLES, BIST_CYCLES + BIST_LATENCY));
    end
    wait_credits_home();
    if (credit_at < 0 || credit_at - started < BIST_CYCLES ||
        credit_at - started > BIST_CYCLES + BIST_LATENCY) begin
      fail($sformatf("pixel credit returned %0d cycles after the BIST start request, expected %0d to %0d",
                     credit_at - started, BIST_CYCLES, BIST_CYCLES + BIST_LATENCY));
    end
    check_last_frame_registers();

    // Stop BIST with trst_n
    $display("bist: trst_n during a run");
    write_mbist_ctrl(2'b01);
    started = cycle;
    read_mbist(status);
    if (!status[64]) begin
      fail("MBIST_STATUS.BUSY low after the start");
    end
    @(negedge tck);
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    read_idcode("in the first cycle after trst_n");
    read_mbist(status);
    if (status[64] || !status[66]) begin
      fail($sformatf("after trst_n during BIST: busy %b aborted %b", status[64], status[66]));
    end
    if (cycle - started >= BIST_CYCLES) begin
      fail("BIST ended before trst_n could stop it");
    end
    await_register("STATUS after the BIST abort", REG_STATUS, 32'h0000_FF00, 32'h0000_FF17, 10);

    // Code a good frame after the abort
    configure(random_base(), 4, 2, 8'hFF);
    settle();
    queue_frame(8, noise_images, 1'b1);
    wait_frames(3);
  endtask

  // BIST with a stuck-at fault in one macro of every engine
  task automatic test_bist_fault();
    logic [66:0] status;
    logic [55:0] expected;
    longint started;
    string fault;
    string macros [7];
    int macro;
    int engines;
    int phase;
    watchdog_ns = 60000.0 * clk_period;

    // Derive the fail bits from +sram_fault and +fault_engines
    macros = '{"u_tb0", "u_tb1", "u_tb2", "u_tb3", "u_ix", "u_rb0", "u_rb1"};
    fault = "";
    void'($value$plusargs("sram_fault=%s", fault));
    engines = 8'hFF;
    void'($value$plusargs("fault_engines=%h", engines));
    macro = -1;
    foreach (macros[m]) begin
      for (int i = 0; i + macros[m].len() <= fault.len(); i++) begin
        if (fault.substr(i, i + macros[m].len() - 1) == macros[m]) begin
          macro = m;
        end
      end
    end
    if (macro < 0) begin
      fail($sformatf("+sram_fault=%s names no macro of the bench's list", fault));
      return;
    end
    expected = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engines[e]) begin
        expected[7 * e + macro] = 1'b1;
      end
    end

    bring_up();
    set_ctrl(CTRL_BIST_DONE_IE);
    write_mbist_ctrl(2'b01);
    started = cycle;

    // Stop tck across the end of the run. The first capture after the restart must still show the word
    // that the pending handshake took before the stop.
    if ($value$plusargs("tck_pause=%d", phase)) begin
      $display("bist_fault: tck stopped across the end of the run, phase %0d", phase);
      tap_instruction(IR_MBIST_STATUS);
      pause_tck(phase, started + BIST_CYCLES - 400, started + BIST_CYCLES + BIST_LATENCY + 200);
      restart_read_mbist(status);
      $display("[%0.1f ns] MBIST_STATUS in the third tck cycle after the restart: busy %b done %b", $realtime,
               status[64], status[63:56]);
      if (status[64] !== 1'b1 || status[63:56] !== 8'h00) begin
        fail($sformatf("MBIST_STATUS captured in the third tck cycle after the restart shows busy %b done %b, expected the word from before the stop (busy 1, done 0)",
                       status[64], status[63:56]));
      end
    end
    await_bist(started, status);
    if (status[55:0] !== expected || status[63:56] != 8'hFF || status[65] || status[66]) begin
      fail($sformatf("BIST with %s: fail %h, expected %h; done %b refused %b aborted %b", fault, status[55:0],
                     expected, status[63:56], status[65], status[66]));
    end
    await_register("IRQ_STATUS.BIST_DONE", REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, 10);

    // Clear the results
    write_mbist_ctrl(2'b10);
    read_mbist(status);
    if (status[55:0] != '0 || status[64]) begin
      fail($sformatf("after clearing: fail %h busy %b", status[55:0], status[64]));
    end
  endtask

  // Wait for frames, or reset every domain after a time-out
  task automatic frames_or_recover(input int mark, input int count, input int limit);
    int waited;
    waited = 0;
    while (u_checker.frames_done < mark + count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame not written within %0d cycles: %0d commands waiting, cmd_ready %b, %0d beats to send, %0d accepted",
                       limit, u_reader.commands.size(), cmd_ready, u_reader.beats_pending(), u_reader.accepted));
        recover();
        return;
      end
    end
  endtask

  task automatic recover();
    $display("[%0.1f ns] recovering: every domain reset and configured again", $realtime);
    if (traffic_running != 0) begin
      stop_traffic();
    end
    u_reader.drop_commands();
    u_reader.offer_at_release = 1'b0;
    u_reader.stray_at_release = -1;
    u_reader.withdraw = 1'b1;
    bring_up();
    u_reader.withdraw = 1'b0;
    u_checker.expect_next(1, 1'b1);
    write_register(REG_INACTIVITY, 32'h0);
    configure(random_base(), tiles_across, tiles_down, engine_mask);
    set_ctrl(ctrl_value);
    settle();
  endtask

  // Each reset alone in traffic, all together from a random state, and first accesses after each
  task automatic test_resets();
    logic [31:0] value;
    logic [11:0] read_only [7];
    bit error;
    int engine;
    int mark;
    int logged;
    watchdog_ns = 200000.0 * clk_period;

    bring_up();
    write_register(REG_INACTIVITY, 32'h0);
    configure(random_base(), 4, 4, 8'hEF);
    set_ctrl(CTRL_ENABLE);
    settle();

    // Enter scan mode while the engines code, then reset every domain before leaving it, as a tester
    // does. The SRAM models check that no SRAM is enabled meanwhile.
    $display("resets: scan mode while the engines code");
    queue_frame(16, noise_images, 1'b1);
    wait_accepted(8);
    cycles(300 + random_range(300));
    @(negedge clk);
    scan_mode = 1'b1;
    $display("[%0.3f ns] scan_mode high for 600 cycles", $realtime);
    cycles(600);
    if (u_axi.bursts != 0) begin
      fail("a burst was written before the scan window ended; the window must end before the first tile is coded");
    end
    @(negedge clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    cycles(4);
    @(negedge clk);
    scan_mode = 1'b0;
    recover();

    // Reset the core alone in a frame
    $display("resets: rst_n alone");
    queue_frame(16, noise_images, 1'b1);
    cycles(1000 + random_range(2000));
    #((real'(random_range(98)) + 1.3) / 100.0 * clk_period);
    rst_n = 1'b0;
    $display("[%0.3f ns] rst_n asserted for 32 cycles", $realtime);
    u_reader.drop_commands();
    mark = u_checker.frames_done;
    queue_frame(8, noise_images, 1'b0);
    u_checker.set_next(frame_base, 4, 4, 8'hEF);
    u_checker.expect_next(2, 1'b1);
    u_reader.offer_at_release = 1'b1;
    engine = random_range(ENGINES - 1);
    u_reader.stray_at_release = engine;
    #(32.0 * clk_period);
    rst_n = 1'b1;
    @(posedge clk);
    u_reader.offer_at_release = 1'b0;
    write_register(REG_CTRL, ctrl_value);

    // Close eight of sixteen tiles by the next cmd_first
    queue_frame(8, noise_images, 1'b1);
    frames_or_recover(mark, 2, 30000);
    if (u_checker.frames_done == mark + 2) begin
      if (u_checker.last_missing != 8) begin
        fail($sformatf("frame after rst_n has %0d missing, expected 8", u_checker.last_missing));
      end
      check_last_frame_registers();
      wait_credits_home();
    end

    // Reset APB alone in a frame and in an access
    $display("resets: apb_rst_n alone");
    mark = u_checker.frames_done;
    u_checker.expect_next(1, 1'b1);
    queue_frame(tiles_across * tiles_down, noise_images, 1'b1);
    wait_opened(u_checker.frames_opened + 1);
    start_traffic();
    apb_cycles(20 + random_range(40));
    #((real'(random_range(98)) + 1.3) / 100.0 * apb_period);
    apb_rst_n = 1'b0;
    $display("[%0.3f ns] apb_rst_n asserted for 8 apb_clk cycles", $realtime);
    fork
      stop_traffic();
    join_none
    #(8.0 * apb_period);
    apb_rst_n = 1'b1;
    u_apb.relaxed = 1'b1;
    u_apb.access(1'b0, REG_ID, '0, value, error, 1'b1);
    if (error || value !== FRAME_MAGIC) begin
      fail($sformatf("first APB read after apb_rst_n: pslverr %0d ID %h", error, value));
    end
    expect_register("CTRL after apb_rst_n", REG_CTRL, 32'h0);
    expect_register("ENGINE_EN after apb_rst_n", REG_ENGINE_EN, 32'hFF, 32'hFF);
    expect_register("FRAME_SIZE after apb_rst_n", REG_FRAME_SIZE, 32'h4420, 32'h7F3F);
    expect_register("FRAME_BASE_LO after apb_rst_n", REG_FRAME_BASE_LO, 32'h0);
    expect_register("INACTIVITY after apb_rst_n", REG_INACTIVITY, 32'h10000, 32'hFF_FFFF);
    wait (traffic_running == 0);
    frames_or_recover(mark, 1, 30000);
    if (u_checker.frames_done == mark + 1) begin
      check_last_frame_registers();
    end

    // Write every read-only register while the core keeps its configuration
    $display("resets: writes to read-only registers after apb_rst_n alone");
    read_only = '{REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_LAST_FRAME, REG_DROPPED, REG_AXI_ERRORS, REG_LAST_END};
    foreach (read_only[i]) begin
      u_apb.access(1'b1, read_only[i], random32() | 32'h0000_0001, value, error);
      if (u_apb.aborted || error !== 1'b0) begin
        fail($sformatf("write to read-only register %h after apb_rst_n: pslverr %b, aborted %0d", read_only[i],
                       error, u_apb.aborted));
      end
    end
    expect_register("ID after writes to read-only registers", REG_ID, FRAME_MAGIC);

    // Open a short frame on the kept configuration. Offer cmd_first only once any set that the writes sent
    // has reached the core. No listed reason for a low cmd_ready then holds, so allow four cycles: one for
    // the offer and three for the command spacing.
    settle();
    mark = u_checker.frames_done;
    logged = acceptances.size();
    queue_frame(4, noise_images, 1'b1);
    await_first("resets: frame after read-only writes", logged, $realtime, 4);
    frames_or_recover(mark, 1, 30000);
    if (u_checker.frames_done == mark + 1) begin
      if (u_checker.last_records != 4 || u_checker.last_missing != 12) begin
        fail($sformatf("frame after read-only writes: %0d records and %0d missing, expected 4 and 12",
                       u_checker.last_records, u_checker.last_missing));
      end
      check_last_frame_registers();
    end

    // Configure again
    mark = u_checker.frames_done;
    write_register(REG_INACTIVITY, 32'h0);
    configure(random_base(), 4, 2, 8'hFF);
    set_ctrl(CTRL_ENABLE);
    settle();
    queue_frame(8, noise_images, 1'b1);
    frames_or_recover(mark, 1, 30000);

    // Reset the TAP alone in a scan, then with tck stopped
    $display("resets: trst_n alone");
    mark = u_checker.frames_done;
    queue_frame(8, noise_images, 1'b1);
    start_traffic();
    cycles(500 + random_range(500));
    @(negedge tck);
    #((real'(random_range(98)) + 1.3) / 100.0 * tck_period);
    trst_n = 1'b0;
    $display("[%0.3f ns] trst_n asserted for one tck cycle", $realtime);
    stop_traffic();
    #(tck_period);
    trst_n = 1'b1;
    read_idcode("in the first cycle after trst_n");
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tck_running = 1'b0;
    #(2.0 * tck_period);
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    #(real'(random_range(99)) / 10.0);
    tck_running = 1'b1;
    read_idcode("after trst_n with tck stopped");
    frames_or_recover(mark, 1, 30000);

    // Reset all three at their minimum lengths from a random state
    for (int round = 0; round < 2; round++) begin
      $display("resets: all three together, round %0d", round);
      u_axi.aw_ready_pct = 60;
      u_axi.w_ready_pct = 70;
      u_axi.b_delay_max = 20;
      configure(random_base(), 4, 4, 8'hFF);
      settle();
      queue_frame(16, noise_images, 1'b1);
      start_traffic();
      cycles(500 + random_range(3000));
      u_reader.drop_commands();
      queue_frame(8, noise_images, 1'b1);
      mark = u_checker.frames_done;
      fork
        begin
          #(real'(random_range(2000)) / 100.0 + 0.013);
          rst_n = 1'b0;
          #(32.0 * clk_period);
          u_reader.offer_at_release = 1'b1;
          u_reader.stray_at_release = random_range(ENGINES - 1);
          rst_n = 1'b1;
          @(posedge clk);
          u_reader.offer_at_release = 1'b0;
        end
        begin
          #(real'(random_range(2000)) / 100.0 + 0.013);
          apb_rst_n = 1'b0;
          traffic_stop = 1'b1;
          #(8.0 * apb_period);
          apb_rst_n = 1'b1;
        end
        begin
          #(real'(random_range(2000)) / 100.0 + 0.013);
          trst_n = 1'b0;
          u_tap.cancel = 1'b1;
          #(tck_period);
          trst_n = 1'b1;
        end
      join
      wait (traffic_running == 0);
      u_tap.cancel = 1'b0;
      fork
        begin
          u_apb.relaxed = 1'b1;
          u_apb.access(1'b0, REG_ID, '0, value, error, 1'b1);
          if (error || value !== FRAME_MAGIC) begin
            fail($sformatf("first APB read after the resets: pslverr %0d ID %h", error, value));
          end
        end
        read_idcode("in the first cycle after the resets");
      join
      u_axi.aw_ready_pct = 100;
      u_axi.w_ready_pct = 100;
      u_axi.b_delay_max = 0;
      write_register(REG_INACTIVITY, 32'h0);
      configure(random_base(), 4, 2, 8'hFF);
      set_ctrl(CTRL_ENABLE);
      frames_or_recover(mark, 1, 30000);
      if (u_checker.frames_done == mark + 1) begin
        check_last_frame_registers();
        wait_credits_home();
      end
    end
  endtask

  // Sweep each reset across the cycles of a transfer between clocks
  task automatic test_sweep();
    logic [31:0] value;
    logic [66:0] status;
    bit error;
    logic [7:0] mask;
    int offset;
    int done;
    int flat;
    watchdog_ns = 400000.0 * clk_period;

    bring_up();
    write_register(REG_INACTIVITY, 32'h0);
    configure(random_base(), 2, 1, 8'hFF);
    set_ctrl(CTRL_ENABLE);
    settle();
    done = 0;

    // Assert, then release, rst_n in each cycle of an ENGINE_EN write and its transfer
    flat = need_image("flat");
    for (int step = 0; step < 2 * SWEEP_CYCLES; step++) begin
      mask = 8'(random32()) | 8'(3 << random_range(6));
      offset = step % SWEEP_CYCLES;
      $display("sweep: rst_n %s %0d cycles after the setup of an ENGINE_EN write of %b",
               (step < SWEEP_CYCLES) ? "asserted" : "released", offset, mask);
      if (step >= SWEEP_CYCLES) begin
        rst_n = 1'b0;
        cycles(32);
      end
      fork
        write_register(REG_ENGINE_EN, {24'h0, mask});
        begin
          @(posedge apb_psel);
          cycles(offset);
          if (step < SWEEP_CYCLES) begin
            #(0.3 * clk_period);
            rst_n = 1'b0;
            cycles(32);
          end else begin
            #(0.6 * clk_period);
          end
          rst_n = 1'b1;
        end
      join
      write_register(REG_CTRL, ctrl_value);
      u_checker.set_next(frame_base, 2, 1, mask);
      settle();
      u_reader.push_command(0, 1'b1, 1'b0, flat);
      u_reader.push_command(1, 1'b0, 1'b1, flat);
      frames_or_recover(done, 1, 20000);
      done = u_checker.frames_done;
      for (int e = 0; e < ENGINES; e++) begin
        if (!mask[e] && u_checker.last_engine_records[e] != 0) begin
          fail($sformatf("engine %0d outside mask %b wrote a tile", e, mask));
        end
      end
    end

    // Assert apb_rst_n across a FRAME_SIZE write and its transfer
    for (int step = 0; step < 12; step++) begin
      offset = step;
      $display("sweep: apb_rst_n %0d apb_clk cycles into a write of FRAME_SIZE", offset);
      fork
        write_register(REG_FRAME_SIZE, {17'h0, 7'd3, 2'b00, 6'd5});
        begin
          apb_cycles(offset);
          #((real'(random_range(98)) + 1.3) / 100.0 * apb_period);
          apb_rst_n = 1'b0;
          #(8.0 * apb_period);
          apb_rst_n = 1'b1;
        end
      join
      u_apb.relaxed = 1'b1;
      u_apb.access(1'b0, REG_FRAME_SIZE, '0, value, error, 1'b1);
      if (error || (value & 32'h7F3F) !== 32'h4420) begin
        fail($sformatf("first APB read after apb_rst_n: pslverr %0d FRAME_SIZE %h", error, value));
      end
      write_register(REG_INACTIVITY, 32'h0);
      configure(frame_base, 1 + step % 2, 1 + step / 5, 8'(random32()) | 8'h01);
      set_ctrl(CTRL_ENABLE);
      settle();
      queue_frame(tiles_across * tiles_down, noise_images, 1'b1);
      frames_or_recover(done, 1, 20000);
      done = u_checker.frames_done;
    end

    // Assert trst_n across a BIST start crossing to clk
    for (int step = 0; step < 5; step++) begin
      logic [127:0] data_out;
      offset = step * 6 + random_range(5);
      $display("sweep: trst_n %0d cycles after the MBIST_CTRL update", offset);
      tap_instruction(IR_MBIST_CTRL);
      u_tap.shift(1'b0, 2, 128'b01, data_out);
      cycles(offset);
      trst_n = 1'b0;
      #(tck_period);
      trst_n = 1'b1;
      read_idcode("after trst_n near a BIST start");
      read_mbist(status);
      if (status[64]) begin
        fail("BIST still busy after trst_n");
      end
      cycles(200);
      read_mbist(status);
      if (status[64]) begin
        fail("BIST started after trst_n");
      end
    end
    await_register("STATUS after the BIST sweep", REG_STATUS, 32'h0000_FF00, 32'h0000_FF17, 10);
    configure(frame_base, 4, 2, 8'hFF);
    settle();
    queue_frame(8, noise_images, 1'b1);
    frames_or_recover(done, 1, 20000);
  endtask

  // A full 4K frame on four engines, closed when all four indexes are full (about 1.3 million cycles: run by
  // make long-index-full, not among sign-off's bench runs)
  task automatic test_index_full();
    int images [$];
    int order [$];
    int enabled [$];
    int count;
    int limit;
    int mark;
    int waited;
    logic [7:0] mask;
    watchdog_ns = 1800000.0 * clk_period;

    for (int i = 0; i < image_count; i++) begin
      images.push_back(i);
    end
    for (int e = 0; e < ENGINES; e++) begin
      order.push_back(e);
    end
    shuffle(order);
    mask = '0;
    for (int i = 0; i < 4; i++) begin
      mask[order[i]] = 1'b1;
      enabled.push_back(order[i]);
    end
    count = 512 * enabled.size();
    limit = 1600000;

    bring_up();
    configure(random_base(), 32, 68, mask);
    set_ctrl(CTRL_ENABLE | CTRL_FRAME_DONE_IE);
    settle();

    // Offer one command more than the indexes hold, without cmd_last
    $display("index_full: %0d of %0d tiles to engines %b, then one more command", count, 32 * 68, mask);
    u_checker.expect_next(5, 1'b1);
    for (int t = 0; t <= count; t++) begin
      u_reader.push_command(t, t == 0, 1'b0, images[random_range(images.size() - 1)]);
    end
    for (int part = 1; part <= 8; part++) begin
      wait_accepted(count * part / 8, limit);
      $display("[%0.1f ns] index_full: %0d commands accepted", $realtime, u_reader.accepted);
    end

    // The extra command must wait until the frame has closed, and the frame must close once the engines have
    // written their tiles: the last engine's queued tiles and the merge of 2,048 index entries (about 13 cycles
    // each) take about 33,000 cycles, so 100,000 cycles after the count-th command bound it.
    waited = 0;
    while (u_checker.frames_done < 1) begin
      @(posedge clk);
      waited++;
      if (u_reader.accepted > count) begin
        fail($sformatf("command %0d accepted before the frame with full indexes closed", u_reader.accepted));
        break;
      end
      if (waited > 100000) begin
        fail($sformatf("frame with full indexes not closed within 100000 cycles of its command %0d (cmd_ready %b)",
                       count, cmd_ready));
        finish_run();
      end
    end
    wait_frames(1, limit);
    if (u_checker.last_reason != 5 || u_checker.last_records != count || u_checker.last_missing != 32 * 68 - count ||
        u_checker.last_duplicate != 0) begin
      fail($sformatf("frame with full indexes: reason %0d, %0d records, %0d missing, %0d duplicate, expected 5, %0d, %0d and 0",
                     u_checker.last_reason, u_checker.last_records, u_checker.last_missing,
                     u_checker.last_duplicate, count, 32 * 68 - count));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (u_checker.last_engine_records[e] != (mask[e] ? 512 : 0)) begin
        fail($sformatf("engine %0d wrote %0d tiles, expected %0d", e, u_checker.last_engine_records[e],
                       mask[e] ? 512 : 0));
      end
    end
    // Let the extra command's stray beats be counted and copied to the registers
    wait_accepted(count + 1);
    wait_sent();
    wait_credits_home();
    settle();
    check_last_frame_registers();

    // Offer the next frame with ENGINE_EN unchanged, so that only the engines with full indexes can take it
    place_frame(random_base(), 4, 2);
    settle();
    mark = acceptances.size();
    queue_frame(8, images, 1'b1);
    await_first("index_full", mark, $realtime, 20000);
    wait_frames(2);
    for (int e = 0; e < ENGINES; e++) begin
      if (mask[e] && u_checker.last_engine_records[e] == 0) begin
        fail($sformatf("index_full: engine %0d, enabled, wrote no tile of the frame after the full one", e));
      end
    end
    check_last_frame_registers();
  endtask

  // A frame of 32 x 64 tiles on engines 0 to 3, closed by cmd_last as every index fills, and the next frame
  // waiting behind it with ENGINE_EN unchanged (about 1.3 million cycles: run by make long-index-full-last, not
  // among sign-off's bench runs)
  task automatic test_index_full_last();
    int images [$];
    int count;
    int limit;
    int mark;
    real closed_ns;
    logic [7:0] mask;
    watchdog_ns = 2000000.0 * clk_period;

    for (int i = 0; i < image_count; i++) begin
      images.push_back(i);
    end
    mask = 8'h0F;
    count = 32 * 64;
    limit = 1600000;

    bring_up();
    configure(random_base(), 32, 64, mask);
    set_ctrl(CTRL_ENABLE | CTRL_FRAME_DONE_IE);
    settle();

    // Queue the next frame behind the full one, so that its cmd_first waits at the pins while the first closes
    $display("index_full_last: %0d tiles to engines %b with cmd_last on the last, then a frame of 8", count, mask);
    mark = acceptances.size() + count;
    queue_frame(count, images, 1'b1);
    wait_opened(1);
    place_frame(random_base(), 4, 2);
    queue_frame(8, images, 1'b1);
    for (int part = 1; part <= 8; part++) begin
      wait_accepted(count * part / 8, limit);
      $display("[%0.1f ns] index_full_last: %0d commands accepted", $realtime, u_reader.accepted);
    end

    // Check the full frame
    wait_frames(1, limit);
    closed_ns = $realtime;
    if (u_checker.last_reason != 1 || u_checker.last_records != count || u_checker.last_missing != 0 ||
        u_checker.last_duplicate != 0) begin
      fail($sformatf("index_full_last: full frame has reason %0d, %0d records, %0d missing, %0d duplicate, expected 1, %0d, 0 and 0",
                     u_checker.last_reason, u_checker.last_records, u_checker.last_missing,
                     u_checker.last_duplicate, count));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (u_checker.last_engine_records[e] != (mask[e] ? 512 : 0)) begin
        fail($sformatf("index_full_last: engine %0d wrote %0d tiles, expected %0d", e,
                       u_checker.last_engine_records[e], mask[e] ? 512 : 0));
      end
    end

    // Expect the waiting cmd_first soon after the header, with the same ENGINE_EN
    await_first("index_full_last", mark, closed_ns, 20000);
    wait_frames(2);
    for (int e = 0; e < ENGINES; e++) begin
      if (mask[e] && u_checker.last_engine_records[e] == 0) begin
        fail($sformatf("index_full_last: engine %0d, enabled, wrote no tile of the frame after the full one", e));
      end
    end
    check_last_frame_registers();
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE);
  endtask

  // One engine codes four noise tiles while m_axi_wready is held low for 90,000 cycles, with INACTIVITY at
  // its reset value. The reader sends every beat as soon as it holds a credit, so the frame must not time out.
  task automatic test_w_stall();
    int engine;
    int done;
    watchdog_ns = $realtime + 200000.0 * clk_period;
    done = u_checker.frames_done;

    bring_up();
    expect_register("INACTIVITY", REG_INACTIVITY, 32'h10000, 32'hFF_FFFF);
    engine = random_range(ENGINES - 1);
    configure(random_base(), 4, 1, 8'(1 << engine));
    set_ctrl(CTRL_ENABLE);
    settle();

    // Hold W from before the first command until 90,000 cycles after the frame opens
    $display("w_stall: four tiles to engine %0d, m_axi_wready low", engine);
    u_axi.w_ready_pct = 0;
    queue_frame(4, noise_images, 1'b1);
    wait_opened(1);
    cycles(90000);
    $display("[%0.1f ns] w_stall: m_axi_wready high, %0d beats still to send, %0d bursts issued", $realtime,
             u_reader.beats_pending(), u_axi.bursts);
    u_axi.w_ready_pct = 100;

    // Expect every tile and an ordinary close
    wait_frames(done + 1, 40000);
    if (u_checker.last_reason != 1 || u_checker.last_records != 4 || u_checker.last_missing != 0) begin
      fail($sformatf("w_stall: frame behind a held W channel has reason %0d, %0d records and %0d missing, expected 1, 4 and 0",
                     u_checker.last_reason, u_checker.last_records, u_checker.last_missing));
    end
    wait_credits_home();
    check_last_frame_registers();
  endtask

  // Find the end of a write transfer to an address at the pins
  task automatic await_write_end(input logic [11:0] address, output real end_ns);
    do begin
      @(posedge apb_clk);
    end while (!(apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == address));
    end_ns = $realtime;
  endtask

  // Write the whole set back to back with a new FRAME_BASE_LO, and have a cmd_first accepted 20 apb_clk
  // cycles and three clk cycles after the FRAME_BASE_LO transfer ended
  task automatic test_set_stream();
    logic [39:0] old_base;
    logic [39:0] new_base;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    real written_ns;
    int mark;
    int waited;
    int done;
    longint taken;
    bit error;
    watchdog_ns = $realtime + 60000.0 * clk_period;
    done = u_checker.frames_done;
    taken = u_reader.accepted;

    old_base = random_base();
    new_base = old_base ^ {8'h00, 12'(random_range(4094) + 1), 20'h00000};
    bring_up();
    configure(old_base, 2, 1, 8'hFF);
    set_ctrl(CTRL_ENABLE);
    settle();

    // Write every other register with the value it holds, so that only the base tells the two sets apart
    addresses = '{REG_FRAME_BASE_LO, REG_FRAME_BASE_HI, REG_FRAME_SIZE, REG_ENGINE_EN, REG_INACTIVITY, REG_CTRL};
    values = '{{new_base[31:12], 12'h000}, {24'h0, new_base[39:32]}, {17'h0, 7'd1, 2'b00, 6'd2}, 32'h0000_00FF,
               32'h0001_0000, CTRL_ENABLE};
    frame_base = new_base;
    u_checker.set_next(new_base, 2, 1, 8'hFF);
    mark = acceptances.size();
    $display("set_stream: base %h to %h, six writes back to back", old_base, new_base);
    fork
      begin
        u_apb.write_back_to_back(addresses, values, error);
        if (error) begin
          fail("set_stream: pslverr in the writes back to back");
        end
      end
      begin
        await_write_end(REG_FRAME_BASE_LO, written_ns);
        apb_cycles(20);
        @(posedge clk);
        @(negedge clk);
        u_reader.push_command(0, 1'b1, 1'b0, noise_images[0]);
        u_reader.push_command(1, 1'b0, 1'b1, noise_images[noise_images.size() - 1]);
      end
    join
    wait_accepted(taken + 1, 2000);
    $display("[%0.1f ns] set_stream: cmd_first accepted %0.1f ns after the FRAME_BASE_LO transfer ended",
             acceptances[mark].time_ns, acceptances[mark].time_ns - written_ns);

    // Fail a late acceptance too, since the later writes of the set could then have reached the core first
    if (acceptances[mark].time_ns > written_ns + 20.0 * apb_period + 6.0 * clk_period) begin
      fail($sformatf("set_stream: cmd_first accepted %0.1f ns after the FRAME_BASE_LO transfer ended, more than 20 apb_clk and 6 clk cycles",
                     acceptances[mark].time_ns - written_ns));
    end

    // Check every burst of the frame against the new base
    waited = 0;
    while (u_checker.frames_done < done + 1) begin
      @(negedge clk);
      if (m_axi_awvalid && m_axi_awready && (m_axi_awaddr < new_base || m_axi_awaddr >= new_base + 40'h10000)) begin
        fail($sformatf("set_stream: burst at %h outside the frame at the new base %h (old base %h), frame opened %0.1f ns after the FRAME_BASE_LO write",
                       m_axi_awaddr, new_base, old_base, acceptances[mark].time_ns - written_ns));
        finish_run();
      end
      waited++;
      if (waited > 30000) begin
        fail("set_stream: frame not written within 30000 cycles");
        finish_run();
      end
    end
    check_last_frame_registers();
  endtask

  // Offer a cmd_first with CTRL.ENABLE 0, then write CTRL.ENABLE back to back 100 times
  task automatic test_enable_stream();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    real written_ns;
    real accepted_ns;
    real limit_ns;
    int mark;
    int done;
    bit error;
    watchdog_ns = $realtime + 40000.0 * clk_period;
    done = u_checker.frames_done;

    bring_up();
    configure(random_base(), 2, 1, 8'hFF);
    set_ctrl(32'h0);
    settle();

    // Offer the frame while commands are disabled
    mark = acceptances.size();
    u_reader.push_command(0, 1'b1, 1'b0, noise_images[0]);
    u_reader.push_command(1, 1'b0, 1'b1, noise_images[noise_images.size() - 1]);
    cycles(300);
    if (acceptances.size() != mark) begin
      fail("enable_stream: cmd_first accepted with CTRL.ENABLE 0");
    end

    // Stream the writes and find the end of the first
    for (int i = 0; i < 100; i++) begin
      addresses.push_back(REG_CTRL);
      values.push_back(CTRL_ENABLE);
    end
    ctrl_value = CTRL_ENABLE;
    $display("enable_stream: CTRL.ENABLE written 100 times back to back");
    fork
      begin
        u_apb.write_back_to_back(addresses, values, error);
        if (error) begin
          fail("enable_stream: pslverr in the writes back to back");
        end
      end
      await_write_end(REG_CTRL, written_ns);
    join
    $display("[%0.1f ns] enable_stream: stream ended, first write ended at %0.1f ns", $realtime, written_ns);

    // Allow three clk cycles from the arrival of the set to the acceptance
    accepted_ns = (acceptances.size() > mark) ? acceptances[mark].time_ns : -1.0;
    limit_ns = written_ns + 20.0 * apb_period + 3.0 * clk_period;
    if (accepted_ns < 0.0) begin
      fail($sformatf("enable_stream: cmd_first not accepted during the stream of %0.1f ns, expected within 20 apb_clk cycles of the first CTRL write (by %0.1f ns)",
                     $realtime - written_ns, limit_ns));
    end else if (accepted_ns > limit_ns) begin
      fail($sformatf("enable_stream: cmd_first accepted %0.1f ns after the first CTRL write, expected within 20 apb_clk cycles (by %0.1f ns)",
                     accepted_ns - written_ns, limit_ns));
    end else begin
      $display("enable_stream: cmd_first accepted %0.1f ns after the first CTRL write ended", accepted_ns - written_ns);
    end
    wait_frames(done + 1, 20000);
    check_last_frame_registers();
  endtask

  // Reset the core while the set that a FRAME_BASE_LO write sent is still crossing, write FRAME_BASE_LO
  // again during the reset, and offer a one-tile frame from the release. The frame must take the second
  // base, so cmd_ready stays low until the core holds it.
  task automatic test_reset_set();
    logic [39:0] old_base;
    logic [39:0] new_base;
    logic [39:0] record_address;
    real written_ns;
    real asserted_ns;
    real rewritten_ns;
    real released_ns;
    real accepted_ns;
    real limit_ns;
    int hold;
    int mark;
    int done;
    int waited;
    int points;
    int placed;
    int fastest;
    int slowest;
    watchdog_ns = $realtime + 250000.0 * clk_period;
    points = 0;
    placed = 0;
    fastest = -1;
    slowest = -1;

    bring_up();
    configure(random_base(), 1, 1, 8'hFF);
    set_ctrl(CTRL_ENABLE);
    settle();

    for (int offset = 2; offset <= 60; offset += 2) begin
      points++;

      // Pick two bases that differ from each other and from the one the core holds
      do begin
        old_base = random_base();
        new_base = {old_base[39:32], 20'(random32()), 12'h000};
      end while (old_base == frame_base || new_base == old_base || new_base == frame_base);

      // Write the rest of the set and let it reach the core
      write_register(REG_FRAME_BASE_HI, {24'h0, old_base[39:32]});
      write_register(REG_FRAME_SIZE, {17'h0, 7'd1, 2'b00, 6'd1});
      write_register(REG_ENGINE_EN, 32'h0000_00FF);
      set_ctrl(CTRL_ENABLE);
      settle();

      // Write the old base and reset the core a given number of cycles after the transfer
      fork
        write_register(REG_FRAME_BASE_LO, {old_base[31:12], 12'h000});
        begin
          await_write_end(REG_FRAME_BASE_LO, written_ns);
          cycles(offset);
          #((real'(random_range(98)) + 1.3) / 100.0 * clk_period);
          rst_n = 1'b0;
          asserted_ns = $realtime;
        end
      join

      // Queue the frame and write the new base while the core is in reset
      done = u_checker.frames_done;
      mark = acceptances.size();
      frame_base = new_base;
      u_checker.set_next(new_base, 1, 1, 8'hFF);
      u_checker.expect_next(1, 1'b1);
      u_reader.drop_commands();
      u_reader.push_command(0, 1'b1, 1'b1, noise_images[random_range(noise_images.size() - 1)]);
      u_reader.offer_at_release = 1'b1;
      hold = 32 + random_range(8);
      fork
        write_register(REG_FRAME_BASE_LO, {new_base[31:12], 12'h000});
        await_write_end(REG_FRAME_BASE_LO, rewritten_ns);
      join
      if ($realtime < asserted_ns + real'(hold) * clk_period) begin
        #(asserted_ns + real'(hold) * clk_period - $realtime);
      end
      if (rewritten_ns >= $realtime) begin
        fail($sformatf("reset_set: the write of %h ended at %0.1f ns, after the release of rst_n", new_base,
                       rewritten_ns));
      end
      rst_n = 1'b1;
      released_ns = $realtime;
      $display("[%0.1f ns] reset_set: rst_n asserted %0.1f ns after the write of %h, %h written in the reset, released after %0.1f ns",
               released_ns, asserted_ns - written_ns, old_base, new_base, released_ns - asserted_ns);
      @(posedge clk);
      u_reader.offer_at_release = 1'b0;
      if (cmd_valid !== 1'b1) begin
        fail("reset_set: cmd_first not offered in the first cycle after the release");
      end

      // Keep the command offered until it is taken
      waited = 0;
      forever begin
        @(negedge clk);
        if (acceptances.size() > mark) begin
          break;
        end
        if (cmd_valid !== 1'b1) begin
          fail($sformatf("reset_set: cmd_first not offered %0d cycles after the release", waited));
          finish_run();
        end
        waited++;
        if (waited > 2000) begin
          fail($sformatf("reset_set: cmd_first offered from the release of rst_n not accepted within 2000 cycles (base %h)",
                         new_base));
          finish_run();
        end
      end

      // The set is due in the core 20 apb_clk cycles after the release at the pin. Allow three clk cycles
      // more for it to raise cmd_ready and for the acceptance, as for a CTRL write.
      accepted_ns = acceptances[mark].time_ns;
      limit_ns = released_ns + 20.0 * apb_period + 3.0 * clk_period;
      waited = int'((accepted_ns - released_ns) / clk_period);
      if (accepted_ns > limit_ns) begin
        fail($sformatf("reset_set: cmd_first accepted %0.1f ns after the release of rst_n, later than 20 apb_clk and 3 clk cycles (%0.1f ns)",
                       accepted_ns - released_ns, limit_ns - released_ns));
      end
      if (fastest < 0 || waited < fastest) begin
        fastest = waited;
      end
      if (waited > slowest) begin
        slowest = waited;
      end

      // Check that the record, the frame's first burst, goes to the new base
      record_address = new_base + 40'h40;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("reset_set: no burst within 20000 cycles of the cmd_first at base %h", new_base));
          finish_run();
        end
      end while (!(m_axi_awvalid && m_axi_awready));
      if (m_axi_awaddr !== record_address) begin
        fail($sformatf("reset_set: rst_n %0d cycles after the write of base %h, %h written in the reset: first burst at %h, expected the record at %h (%h with the earlier base)",
                       offset, old_base, new_base, m_axi_awaddr, record_address, old_base + 40'h40));

        // Drop the misplaced frame with a core reset, so that the sweep goes on
        rst_n = 1'b0;
        cycles(32);
        rst_n = 1'b1;
        cycles(8);
        continue;
      end
      wait_frames(done + 1, 20000);
      if (u_checker.last_records != 1) begin
        fail($sformatf("reset_set: frame at %h has %0d records, expected 1", new_base, u_checker.last_records));
      end
      check_last_frame_registers();
      $display("[%0.1f ns] reset_set: offset %0d, cmd_first accepted %0d cycles after the release, record at %h",
               $realtime, offset, int'((accepted_ns - released_ns) / clk_period), record_address);
      placed++;
    end
    $display("reset_set: %0d of %0d frames at the base written in the reset, cmd_first accepted %0d to %0d cycles after the release",
             placed, points, fastest, slowest);
  endtask

  // Next enabled engine after one, round robin
  function automatic int next_enabled(input int engine, input logic [7:0] mask);
    int next;
    next = engine;
    for (int i = 0; i < ENGINES; i++) begin
      next = (next + 1) % ENGINES;
      if (mask[next]) begin
        return next;
      end
    end
    return -1;
  endfunction

  // Write a set with fewer engines during a frame, then stop that frame with the next cmd_first, whose
  // engine must follow the new ENGINE_EN
  task automatic test_mask_switch();
    logic [7:0] every;
    logic [7:0] switched;
    int last;
    int previous;
    int expected;
    int mark;
    int done;
    longint taken;
    watchdog_ns = $realtime + 60000.0 * clk_period;
    done = u_checker.frames_done;
    taken = u_reader.accepted;

    // Choose the engine of frame A's last command so that the next engine under the old mask is disabled
    // in the new one
    if (ENGINES == 8) begin
      switched = 8'hF9;
      last = 0;
    end else if (ENGINES == 6) begin
      switched = 8'h27;
      last = 2;
    end else begin
      fail($sformatf("mask_switch: no mask chosen for %0d engines", ENGINES));
      return;
    end
    every = 8'((1 << ENGINES) - 1);
    previous = (last + ENGINES - 2) % ENGINES;

    bring_up();
    set_ctrl(CTRL_ENABLE);

    // Leave the round robin at one engine with a one-tile frame
    configure(random_base(), 1, 1, 8'(1 << previous));
    settle();
    queue_frame(1, noise_images, 1'b1);
    wait_frames(done + 1);

    // Open frame A on every engine with two of its four tiles
    configure(random_base(), 4, 1, every);
    settle();
    u_checker.expect_next(2, 1'b1);
    mark = acceptances.size();
    u_reader.push_command(0, 1'b1, 1'b0, noise_images[0]);
    u_reader.push_command(1, 1'b0, 1'b0, noise_images[noise_images.size() - 1]);
    wait_accepted(taken + 3, 2000);
    if (acceptances[mark].engine != next_enabled(previous, every) || acceptances[mark + 1].engine != last) begin
      fail($sformatf("mask_switch: frame A's commands went to engines %0d and %0d, round robin after engine %0d gives %0d and %0d",
                     acceptances[mark].engine, acceptances[mark + 1].engine, previous, next_enabled(previous, every), last));
    end

    // Write the whole set during A and let it reach the core
    configure(random_base(), 3, 1, switched);
    write_register(REG_INACTIVITY, 32'h0001_0000);
    set_ctrl(CTRL_ENABLE);
    settle();
    if (u_checker.frames_done != done + 1) begin
      fail("mask_switch: frame A closed before the next cmd_first was offered");
    end

    // Offer the next frame, which stops A
    $display("mask_switch: ENGINE_EN %b after engine %0d, next frame offered", switched, last);
    mark = acceptances.size();
    queue_frame(3, noise_images, 1'b1);
    wait_accepted(taken + 6, 30000);

    // Round robin goes on from engine last and skips the engines that the new mask disables: 0xF9 gives
    // 3, 4 and 5, and 0x27 with six engines gives 5, 0 and 1
    expected = last;
    for (int i = 0; i < 3; i++) begin
      expected = next_enabled(expected, switched);
      if (acceptances[mark + i].engine != expected) begin
        fail($sformatf("mask_switch: tile %0d of the frame after the ENGINE_EN change to %b went to engine %0d, expected %0d",
                       i, switched, acceptances[mark + i].engine, expected));
      end
    end
    wait_frames(done + 3, 30000);
    if (u_checker.last_records != 3) begin
      fail($sformatf("mask_switch: frame after the ENGINE_EN change has %0d records, expected 3", u_checker.last_records));
    end
    check_last_frame_registers();
  endtask

  // Put the models back to their defaults for a test that follows another in the same run. Draw from the
  // test's own seed, so that it makes the same choices as when it runs alone.
  task automatic follow_with(input string name, input int test_seed);
    $display("[%0.1f ns] test %s done, %0d frames checked, test %s follows with seed %0d", $realtime, test_name,
             u_checker.frames_done, name, test_seed);
    if (traffic_running != 0) begin
      stop_traffic();
    end
    u_reader.drop_commands();
    u_reader.commands_on = 1'b1;
    u_reader.pixels_on = 1'b1;
    u_reader.pixel_idle_pct = 0;
    u_reader.command_gap_max = 0;
    u_reader.offer_at_release = 1'b0;
    u_reader.stray_at_release = -1;
    u_reader.withdraw = 1'b0;
    u_axi.aw_ready_pct = 100;
    u_axi.w_ready_pct = 100;
    u_axi.b_delay_max = 0;
    u_axi.error_countdown = -1;
    u_apb.relaxed = 1'b0;
    u_checker.expect_next(1, 1'b1);
    test_name = name;
    seed_random(test_seed);
  endtask

  // Run the test named by +test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $timeformat(-9, 1, " ns", 10);
    load();
    for (int i = 0; i < count_images("uniform"); i++) begin
      noise_images.push_back(need_image("uniform", i));
    end
    if (noise_images.size() == 0) begin
      noise_images.push_back(0);
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    #1;

    case (test_name)
      "workload":        test_workload();
      "content":         test_content();
      "lengths":         test_lengths();
      "recovery": begin
        test_recovery();
        follow_with("mask_switch", 18);
        test_mask_switch();
      end
      "abort": begin
        test_abort();
        follow_with("w_stall", 15);
        test_w_stall();
      end
      "registers": begin
        test_registers();
        follow_with("set_stream", 16);
        test_set_stream();
        follow_with("enable_stream", 17);
        test_enable_stream();
      end
      "bist":            test_bist();
      "bist_fault":      test_bist_fault();
      "resets": begin
        test_resets();
        follow_with("reset_set", 19);
        test_reset_set();
      end
      "sweep":           test_sweep();
      "index_full":      test_index_full();
      "index_full_last": test_index_full_last();
      "w_stall":         test_w_stall();
      "set_stream":      test_set_stream();
      "enable_stream":   test_enable_stream();
      "reset_set":       test_reset_set();
      "mask_switch":     test_mask_switch();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done at %0.1f ns, %0d frames checked", test_name, $realtime, u_checker.frames_done);
    finish_run();
  end

endmodule
