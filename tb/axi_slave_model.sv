// AXI4 write slave model

`timescale 1ns/1ps

module axi_slave_model
  import test_data_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,

  output logic         wr_valid,
  output logic [39:0]  wr_addr,
  output logic [255:0] wr_data
);

  typedef struct {
    logic [39:0] addr;
    int          beats;
    int          written;
    bit          error;
  } burst_t;

  typedef struct {
    longint due;
    bit     error;
  } response_t;

  burst_t    data_queue [$];
  response_t response_queue [$];

  // Controls set by the test
  int        aw_ready_pct = 100;
  int        w_ready_pct = 100;
  int        b_delay_max = 0;
  int        error_countdown = -1;

  // Statistics read by the test
  longint    cycle = 0;
  int        outstanding = 0;
  int        peak_outstanding = 0;
  longint    bursts = 0;
  longint    beats = 0;
  longint    errors_sent = 0;
  longint    last_response_cycle = 0;
  real       last_response_ns = 0.0;

  int        reset_edges = 0;
  int        run_edges = 0;
  bit        aw_waiting = 1'b0;
  bit        w_waiting = 1'b0;
  logic [39:0]  held_awaddr;
  logic [7:0]   held_awlen;
  logic [255:0] held_wdata;
  logic         held_wlast;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    wr_valid = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    held_awaddr = '0;
    held_awlen = '0;
    held_wdata = '0;
    held_wlast = 1'b0;
  end

  // Answer one burst, counted from now, with SLVERR
  function automatic void error_on_burst(input int count);
    error_countdown = count;
  endfunction

  function automatic bit chance(input int percent);
    return percent >= 100 || random_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    cycle++;
    wr_valid <= 1'b0;

    if (!rst_n) begin
      // Drop every transfer in reset
      if (reset_edges >= 1 && (awvalid || wvalid)) begin
        fail("AXI request while rst_n is low");
      end
      reset_edges++;
      run_edges = 0;
      data_queue.delete();
      response_queue.delete();
      outstanding = 0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      reset_edges = 0;
      run_edges++;

      // Check stable requests
      if (aw_waiting && (!awvalid || awaddr !== held_awaddr || awlen !== held_awlen)) begin
        fail("AW request changed or withdrawn before awready");
      end
      if (w_waiting && (!wvalid || wdata !== held_wdata || wlast !== held_wlast)) begin
        fail("W beat changed or withdrawn before wready");
      end
      if (run_edges > 40 && !bready) begin
        fail("m_axi_bready low outside reset");
      end

      // Take an address
      if (awvalid && awready) begin
        burst_t burst;
        if (awaddr[4:0] != 5'd0) begin
          fail($sformatf("AW address %h not 32-byte aligned", awaddr));
        end
        if (awlen > 8'd15) begin
          fail($sformatf("AW burst of %0d beats at %h", int'(awlen) + 1, awaddr));
        end
        if (int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) > 4096) begin
          fail($sformatf("AW burst of %0d beats at %h crosses 4 KiB", int'(awlen) + 1, awaddr));
        end
        burst.addr = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.written = 0;
        burst.error = 1'b0;
        if (error_countdown == 0) begin
          burst.error = 1'b1;
        end
        if (error_countdown >= 0) begin
          error_countdown--;
        end
        data_queue.push_back(burst);
        outstanding++;
        bursts++;
        if (outstanding > peak_outstanding) begin
          peak_outstanding = outstanding;
        end
        if (outstanding > 16) begin
          fail($sformatf("%0d bursts without a response", outstanding));
        end
      end

      // Take a data beat
      if (wvalid && wready) begin
        if (data_queue.size() == 0) begin
          fail("W beat before its AW");
        end else begin
          wr_valid <= 1'b1;
          wr_addr <= data_queue[0].addr + 40'(32 * data_queue[0].written);
          wr_data <= wdata;
          data_queue[0].written++;
          beats++;
          if (wlast != (data_queue[0].written == data_queue[0].beats)) begin
            fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", wlast,
                           data_queue[0].written, data_queue[0].beats, data_queue[0].addr));
          end
          if (data_queue[0].written == data_queue[0].beats) begin
            response_t response;
            response.due = cycle + ((b_delay_max > 0) ? longint'(random_range(b_delay_max)) : 0);
            response.error = data_queue[0].error;
            response_queue.push_back(response);
            void'(data_queue.pop_front());
          end
        end
      end

      // Complete a response
      if (bvalid && bready) begin
        if (response_queue.size() == 0) begin
          fail("bench answered a burst that does not exist");
        end else begin
          if (response_queue[0].error) begin
            errors_sent++;
          end
          void'(response_queue.pop_front());
          outstanding--;
          last_response_cycle = cycle;
          last_response_ns = $realtime;
        end
      end

      // Remember pending requests
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      held_awaddr = awaddr;
      held_awlen = awlen;
      held_wdata = wdata;
      held_wlast = wlast;

      // Drive readies and the next response
      awready <= chance(aw_ready_pct);
      wready <= chance(w_ready_pct);
      if (response_queue.size() > 0 && response_queue[0].due <= cycle) begin
        bvalid <= 1'b1;
        bresp <= response_queue[0].error ? 2'b10 : 2'b00;
      end else begin
        bvalid <= 1'b0;
        bresp <= 2'b00;
      end
    end
  end

endmodule
