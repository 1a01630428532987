// Test access port

module tap_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk,
  input  logic        rst_n,
  output logic        bist_start_req,
  output logic        bist_clear_req,
  output logic        bist_abort,
  input  logic [66:0] bist_status
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  MBIST_STATUS = 4'b0101;
  localparam logic [31:0] DEVICE_ID    = 32'h1525_7001;

  (* fsm_encoding = "none" *)
  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [66:0] data;
  logic [66:0] data_shifted;
  logic [1:0]  control;
  logic        control_toggle;

  logic        tck_reset_n;
  logic        status_request;
  logic        status_request_seen;
  logic        status_ack;
  logic        status_ack_seen;
  logic [66:0] status_hold;
  logic [66:0] status_copy;

  logic        control_toggle_seen;
  logic        control_toggle_last;
  logic        tap_released;
  logic        tap_released_last;
  logic        control_event;

  // Step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Enter tdi at the last bit of the selected register
  always_comb begin
    data_shifted = {tdi, data[66:1]};
    case (instruction)
      IDCODE:       data_shifted[31] = tdi;
      MBIST_CTRL:   data_shifted[1] = tdi;
      MBIST_STATUS: data_shifted[66] = tdi;
      default:      data_shifted[0] = tdi;
    endcase
  end

  // Capture and shift the data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data[31:0] <= DEVICE_ID;
        MBIST_CTRL:   data[1:0] <= control;
        MBIST_STATUS: data <= status_copy;
        default:      data[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      data <= data_shifted;
    end
  end

  // Update MBIST_CTRL and flag each update with a toggle
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control        <= 2'd0;
      control_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      control        <= data[1:0];
      control_toggle <= !control_toggle;
    end
  end

  // Drive tdo on the falling edge. Its flop is part of the controller and is reset by trst_n, so that tdo is
  // low while the port is held in reset with tck stopped.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // Copy the BIST status into tck
  reset_sync u_tck_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .rst_out_n (tck_reset_n)
  );

  sync_bit u_status_ack_sync (
    .clk   (tck),
    .rst_n (tck_reset_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  always_ff @(posedge tck) begin
    if (!tck_reset_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= !status_ack_seen;
    end
  end

  always_ff @(posedge tck) begin
    if (status_request & status_ack_seen) begin
      status_copy <= status_hold;
    end
  end

  sync_bit u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request_seen & !status_ack) begin
      status_hold <= bist_status;
    end
  end

  // Turn MBIST_CTRL updates into core pulses
  sync_bit u_control_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (control_toggle),
    .q     (control_toggle_seen)
  );

  // Take the TAP reset from its tck synchroniser, which asserts with trst_n even while tck is stopped
  sync_bit u_trst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tck_reset_n),
    .q     (tap_released)
  );

  assign bist_abort = !tap_released;

  // Pulse only after trst_n has been seen high for two cycles. This also skips the first cycles after the
  // core reset, in which the toggle synchroniser still shows its reset value, so that an update made before
  // or during the core reset is not taken after it.
  assign control_event = tap_released & tap_released_last & (control_toggle_seen ^ control_toggle_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_toggle_last <= 1'b0;
      tap_released_last   <= 1'b0;
      bist_start_req      <= 1'b0;
      bist_clear_req      <= 1'b0;
    end else begin
      control_toggle_last <= control_toggle_seen;
      tap_released_last   <= tap_released;
      bist_start_req      <= control_event & control[0];
      bist_clear_req      <= control_event & control[1];
    end
  end

endmodule
