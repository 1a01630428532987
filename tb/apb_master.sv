// APB3 master model

`timescale 1ns/1ps

module apb_master
  import test_data_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_STATES = 2;
  localparam int TIMEOUT = 200;

  // Results of the last access
  int          wait_states = 0;
  bit          aborted = 1'b0;
  bit          relaxed = 1'b0;
  longint      accesses = 0;
  int          reset_edges = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // Check pready in reset
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (reset_edges >= 1 && pready) begin
        fail("apb_pready high while apb_rst_n is low");
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  // Run one access, from the next falling edge or at once. With hold set, psel stays high after the
  // access so that the next one, started at once, follows back to back.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, input bit now = 1'b0,
                        input bit hold = 1'b0);
    aborted = 1'b0;
    wait_states = 0;
    read_data = '0;
    error = 1'b0;

    // Drive the setup phase
    if (!now) begin
      @(negedge apb_clk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    // Wait in the access phase
    @(negedge apb_clk);
    penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      wait_states++;
      if (wait_states > TIMEOUT) begin
        fail($sformatf("APB access to %h took no pready in %0d cycles", address, TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge apb_clk);
    psel = hold;
    penable = 1'b0;
    accesses++;

    if (!aborted) begin
      if (relaxed ? wait_states < WAIT_STATES : wait_states != WAIT_STATES) begin
        fail($sformatf("APB access to %h took %0d wait states", address, wait_states));
      end
      if (error === 1'bx || (!write && ^read_data === 1'bx)) begin
        fail($sformatf("APB access to %h returned unknown bits", address));
      end
    end
    relaxed = 1'b0;
  endtask

  // Write registers back to back, psel high from the first setup phase to the last access phase
  task automatic write_back_to_back(input logic [11:0] addresses [$], input logic [31:0] values [$],
                                    output bit error);
    logic [31:0] unused;
    bit failed;
    error = 1'b0;
    foreach (addresses[i]) begin
      access(1'b1, addresses[i], values[i], unused, failed, i > 0, i + 1 < addresses.size());
      error |= failed;
      if (aborted) begin
        psel = 1'b0;
        break;
      end
    end
  endtask

endmodule
