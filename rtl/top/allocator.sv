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

  logic [NUM_ENGINES-1:0] waiting;
  logic [NUM_ENGINES-1:0] candidates;
  logic [2:0]             last_engine;
  logic [2:0]             pick;
  logic                   pick_found;
  logic                   chosen_valid;
  logic [2:0]             chosen_engine;

  // Skip engines whose request is still high from their last grant
  assign candidates = req & ~waiting;

  always_comb begin
    pick       = last_engine;
    pick_found = 1'b0;
    for (int step = 1; step <= NUM_ENGINES; step++) begin
      automatic logic [2:0] candidate = 3'((int'(last_engine) + step) % NUM_ENGINES);
      if (!pick_found && candidates[candidate]) begin
        pick       = 3'(candidate);
        pick_found = 1'b1;
      end
    end
  end

  // Choose an engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      last_engine  <= 3'(NUM_ENGINES - 1);
      waiting      <= '0;
    end else begin
      chosen_valid <= enable && pick_found;
      if (enable && pick_found) begin
        last_engine <= pick;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        waiting[e] <= (waiting[e] && req[e]) || (enable && pick_found && (int'(pick) == e));
      end
    end
  end

  always_ff @(posedge clk) begin
    chosen_engine <= pick;
  end

  // Grant it the running offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt        <= '0;
      end_offset <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        gnt[e] <= enable && chosen_valid && (int'(chosen_engine) == e);
      end
      if (load) begin
        end_offset <= start_offset;
      end else if (enable && chosen_valid) begin
        end_offset <= end_offset + {16'd0, rows[chosen_engine]};
      end
    end
  end

  always_ff @(posedge clk) begin
    offset <= end_offset;
  end

endmodule
