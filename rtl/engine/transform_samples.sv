// Sample pairs of the next level

module transform_samples #(
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    advance,
  input  logic                    in_low,
  input  logic                    in_tail,
  input  logic                    in_pair_even,
  input  logic                    in_pair_last,
  input  logic signed [WIDTH-1:0] in_sample,
  output logic                    event_valid,
  output logic signed [WIDTH-1:0] sample_even,
  output logic signed [WIDTH-1:0] sample_odd,
  output logic signed [WIDTH-1:0] sample_next
);

  logic signed [WIDTH-1:0] history_near;
  logic signed [WIDTH-1:0] history_far;

  // Fire pair k on sample 2k+2, and the last pair on the last sample
  assign event_valid = (in_low || in_tail) && (in_pair_even || in_pair_last);

  always_ff @(posedge clk) begin
    if (advance && in_low) begin
      history_far  <= history_near;
      history_near <= in_sample;
    end
  end

  // Mirror the last pair: x(2m) = x(2m-2)
  always_comb begin
    if (in_pair_last) begin
      sample_even = history_near;
      sample_odd  = in_sample;
      sample_next = history_near;
    end else begin
      sample_even = history_far;
      sample_odd  = history_near;
      sample_next = in_sample;
    end
  end

endmodule
