// Offset allocator

module allocator #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Frame control
  input  logic                        enable,
  input  logic                        load,
  input  logic [23:0]                 start_offset,
  output logic [23:0]                 end_offset,

  // Requests and grants, through the column stages
  input  logic [NUM_ENGINES-1:0]      req,
  input  logic [NUM_ENGINES-1:0][7:0] rows,
  output logic [NUM_ENGINES-1:0]      gnt,
  output logic [23:0]                 offset
);

  typedef enum logic [1:0] {
    ALLOC_PICK   = 2'd0,
    ALLOC_SELECT = 2'd1,
    ALLOC_GRANT  = 2'd2
  } phase_t;

  phase_t                 phase;
  logic [NUM_ENGINES-1:0] waiting;
  logic [NUM_ENGINES-1:0] candidates;
  logic [2:0]             last_engine;
  logic [2:0]             pick;
  logic                   pick_found;
  logic [7:0]             chosen_rows;

  // Skip engines whose request is still high from their last grant
  assign candidates = req & ~waiting;

  always_comb begin
    pick       = last_engine;
    pick_found = 1'b0;
    for (int step = 1; step <= NUM_ENGINES; step++) begin
      if (!pick_found && candidates[(int'(last_engine) + step) % NUM_ENGINES]) begin
        pick       = 3'((int'(last_engine) + step) % NUM_ENGINES);
        pick_found = 1'b1;
      end
    end
  end

  // Pick an engine, take its rows, then grant it the running offset
  // The three steps keep the arbiter, the rows multiplexer and the 24-bit adder in separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= ALLOC_PICK;
      last_engine <= 3'(NUM_ENGINES - 1);
      waiting     <= '0;
      gnt         <= '0;
      end_offset  <= '0;
    end else begin
      gnt <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        waiting[e] <= (waiting[e] && req[e])
                      || ((phase == ALLOC_PICK) && enable && pick_found && (int'(pick) == e));
      end
      case (phase)
        ALLOC_PICK: begin
          if (enable && pick_found) begin
            last_engine <= pick;
            phase       <= ALLOC_SELECT;
          end
        end
        ALLOC_SELECT: begin
          phase <= ALLOC_GRANT;
        end
        default: begin
          phase <= ALLOC_PICK;
          if (enable) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
              gnt[e] <= int'(last_engine) == e;
            end
            end_offset <= end_offset + {16'd0, chosen_rows};
          end
        end
      endcase
      if (load) begin
        end_offset <= start_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    chosen_rows <= rows[last_engine];
    offset      <= end_offset;
  end

endmodule
