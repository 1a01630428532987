// IEEE 1149.1 TAP driver

`timescale 1ns/1ps

module tap_driver
  import test_data_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  bit         cancel = 1'b0;
  bit         tdo_known = 1'b0;
  longint     updates = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller and check that tdo is low outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      tdo_known = 1'b0;
    end else begin
      if (tdo_known && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo is %b in TAP state %s", tdo, state.name()));
      end
      if (state == UPDATE_DR || state == UPDATE_IR) begin
        updates++;
      end
      state <= next_state(state, tms);
    end
  end

  always @(negedge tck) begin
    if (trst_n) begin
      tdo_known = 1'b1;
    end
  end

  // Apply one TMS value for one tck cycle
  task automatic step(input logic mode);
    if (cancel) begin
      return;
    end
    @(negedge tck);
    tms = mode;
    @(posedge tck);
  endtask

  // Go to Run-Test/Idle through Test-Logic-Reset
  task automatic reset_by_tms();
    repeat (5) begin
      step(1'b1);
    end
    step(1'b0);
  endtask

  // Stay in Run-Test/Idle
  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0);
    end
  endtask

  // Shift a register from Run-Test/Idle and return to it
  task automatic shift(input bit instruction, input int length, input logic [127:0] data_in,
                       output logic [127:0] data_out);
    data_out = '0;

    // Walk to Run-Test/Idle first, through Test-Logic-Reset if needed
    @(negedge tck);
    while (!cancel && state != RUN_TEST_IDLE) begin
      tms = (state == TEST_LOGIC_RESET) ? 1'b0 : 1'b1;
      @(posedge tck);
      @(negedge tck);
    end
    tms = 1'b0;
    @(posedge tck);

    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      if (cancel) begin
        return;
      end
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == length - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // Shift a register with a stay in Pause after the first split bits. With split 0 the controller goes
  // from Capture straight to Exit1.
  task automatic shift_paused(input bit instruction, input int length, input int split, input int pause,
                              input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;

    // Walk to Run-Test/Idle first, through Test-Logic-Reset if needed
    @(negedge tck);
    while (!cancel && state != RUN_TEST_IDLE) begin
      tms = (state == TEST_LOGIC_RESET) ? 1'b0 : 1'b1;
      @(posedge tck);
      @(negedge tck);
    end
    tms = 1'b0;
    @(posedge tck);

    // Go to Capture
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);

    // Shift the bits before the pause, or leave Capture at once
    if (split == 0) begin
      step(1'b1);
    end else begin
      step(1'b0);
      for (int i = 0; i < split; i++) begin
        if (cancel) begin
          return;
        end
        @(negedge tck);
        tdi = data_in[i];
        tms = (i == split - 1);
        @(posedge tck);
        data_out[i] = tdo;
      end
    end

    // Stay in Pause
    step(1'b0);
    repeat (pause) begin
      step(1'b0);
    end
    step(1'b1);

    // Shift the rest from Exit2, or go to Update
    if (split < length) begin
      step(1'b0);
      for (int i = split; i < length; i++) begin
        if (cancel) begin
          return;
        end
        @(negedge tck);
        tdi = data_in[i];
        tms = (i == length - 1);
        @(posedge tck);
        data_out[i] = tdo;
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  // Load an instruction and return the captured value
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] data_out;
    shift(1'b1, 4, 128'(code), data_out);
    captured = data_out[3:0];
    if (!cancel && captured[1:0] !== 2'b01) begin
      fail($sformatf("instruction register captured %b, low bits must be 01", captured));
    end
  endtask

  // Shift a data register
  task automatic scan_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

endmodule
