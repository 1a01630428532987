// Vertical lifting of one column

module lift_vertical #(
  parameter int H_WIDTH = 14,
  parameter int S_WIDTH = 16
) (
  input  logic                      row_odd,    // odd row before the last, row 1 included
  input  logic                      row_one,    // row 1
  input  logic                      row_two,    // row 2
  input  logic                      row_even,   // even row from 2 on
  input  logic                      row_last,   // last row of the level
  input  logic signed [H_WIDTH-1:0] sample,
  input  logic signed [S_WIDTH-1:0] first,
  input  logic signed [S_WIDTH-1:0] second,
  output logic signed [S_WIDTH-1:0] new_first,
  output logic signed [S_WIDTH-1:0] new_second,
  output logic signed [S_WIDTH-1:0] low
);

  localparam int W = S_WIDTH + 4;

  logic signed [W-1:0] x;
  logic signed [W-1:0] f;
  logic signed [W-1:0] s;
  logic signed [W-1:0] diff_plus;
  logic signed [W-1:0] diff_minus;
  logic        [1:0]   diff_carry;
  logic signed [W-1:0] diff;
  logic signed [W-1:0] sum_second;
  logic signed [W-1:0] sum_first;
  logic signed [W-1:0] sum_extra;
  logic signed [W-1:0] sum_sample;
  logic        [1:0]   sum_carry;
  logic signed [W-1:0] sum;
  logic signed [W-1:0] half;

  assign x = W'(sample);
  assign f = W'(first);
  assign s = W'(second);

  // Select the difference operands: F - x + 1 (even), 2x - F (odd), x - F (last)
  always_comb begin
    if (row_even) begin
      diff_plus  = f;
      diff_minus = ~x;
      diff_carry = 2'd2;
    end else if (row_odd) begin
      diff_plus  = x <<< 1;
      diff_minus = ~f;
      diff_carry = 2'd1;
    end else begin
      diff_plus  = x;
      diff_minus = ~f;
      diff_carry = 2'd1;
    end
  end

  assign diff = diff_plus + diff_minus + W'(diff_carry);
  assign half = diff >>> 1;

  // Select the sum operands: 2S + F - x + 1 (even), S + F - x + lsb (row 2), 4F + S + 2 (odd),
  // 3F + S + x + 2 (last)
  always_comb begin
    sum_second = s;
    sum_first  = f;
    sum_extra  = '0;
    sum_sample = '0;
    sum_carry  = 2'd2;
    if (row_two) begin
      sum_sample = ~x;
      sum_carry  = {1'b0, 1'b1} + {1'b0, first[0] ^ sample[0]};
    end else if (row_even) begin
      sum_second = s <<< 1;
      sum_sample = ~x;
    end else if (row_odd) begin
      sum_first = f <<< 2;
      if (row_one) begin
        sum_second = '0;
      end
    end else begin
      sum_first  = f <<< 1;
      sum_extra  = f;
      sum_sample = x;
    end
  end

  assign sum = sum_second + sum_first + sum_extra + sum_sample + W'(sum_carry);

  // Select the stored values and the low-pass output
  always_comb begin
    new_first  = S_WIDTH'(x);
    new_second = S_WIDTH'(half);
    low        = S_WIDTH'(sum >>> 2);
    if (row_odd) begin
      new_first  = S_WIDTH'(diff);
      new_second = S_WIDTH'(sum);
    end
    if (row_last) begin
      new_second = S_WIDTH'(diff);
    end
    if (row_even && !row_two) begin
      low = S_WIDTH'(sum >>> 3);
    end
  end

endmodule
