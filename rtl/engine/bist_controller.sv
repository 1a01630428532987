// March C- controller

module bist_controller #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  abort,
  output logic                  busy,
  output logic                  done,
  // operation to the collars
  output logic                  active,
  output logic                  clear,
  output logic                  op_write,
  output logic [ADDR_WIDTH-1:0] op_addr,
  output logic [1:0]            op_pattern,
  // compare in the collars, two cycles after the read
  output logic                  check,
  output logic [1:0]            check_pattern
);

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  alternate;
  logic [2:0]            element;
  logic                  second;
  logic                  single;
  logic                  down;
  logic                  last_addr;
  logic                  element_end;
  logic                  run_end;
  logic                  hold_addr;
  logic                  op_value;
  logic [1:0]            read_stage;
  logic [1:0][1:0]       read_pattern;

  // Decode the current operation
  assign single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_write = second || (element == 3'd0);
  assign last_addr = down ? (op_addr == '0) : (op_addr == '1);
  assign element_end = last_addr && (single || second);
  assign run_end = element_end && alternate && (element == LAST_ELEMENT);

  // Elements 2 and 4 turn the address order, so the next one starts on the same address
  assign hold_addr = element_end && ((element == 3'd2) || (element == 3'd4));

  // Value of the operation: r1 and w0 in elements 2 and 4, w1 in the second half of 1 and 3
  always_comb begin
    if (second) begin
      op_value = (element == 3'd1) || (element == 3'd3);
    end else begin
      op_value = (element == 3'd2) || (element == 3'd4);
    end
  end

  // Even bits carry the background 0x5555
  assign op_pattern[0] = op_value ^ alternate;
  assign op_pattern[1] = op_value;

  // Start and clear the fail bits at the same edge. The caller must hold start low while busy.
  assign clear = start && !abort;

  // Sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      active <= 1'b0;
    end else if (clear) begin
      active <= 1'b1;
      done <= 1'b0;
    end else begin
      if (active && run_end) begin
        active <= 1'b0;
      end
      if (read_stage == 2'b10 && !active) begin
        done <= 1'b1;
      end
    end
  end

  // Step element, half and address
  always_ff @(posedge clk) begin
    if (!active) begin
      alternate <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      op_addr <= '0;
    end else begin
      second <= !single && !second;
      if (element_end) begin
        if (element == LAST_ELEMENT) begin
          element <= 3'd0;
          alternate <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
      end
      if ((single || second) && !hold_addr) begin
        if (down) begin
          op_addr <= op_addr - 1'b1;
        end else begin
          op_addr <= op_addr + 1'b1;
        end
      end
    end
  end

  // Delay the expected value to the compare
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_stage <= 2'b00;
    end else begin
      read_stage <= {read_stage[0], active && !op_write};
    end
  end

  always_ff @(posedge clk) begin
    read_pattern <= {read_pattern[0], op_pattern};
  end

  assign check = read_stage[1];
  assign check_pattern = read_pattern[1];
  assign busy = active || (read_stage != 2'b00);

endmodule
