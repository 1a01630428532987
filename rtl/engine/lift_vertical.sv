// Vertical lifting of one column

module lift_vertical #(
  parameter int H_WIDTH = 14,
  parameter int S_WIDTH = 16,
  parameter int W       = 17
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

  logic [W-1:0] x;
  logic [W-1:0] f;
  logic [W-1:0] s;

  assign x = W'(sample);
  assign f = W'(first);
  assign s = W'(second);

  // Select the difference operands: F - x + 1 (even), 2x - F (odd), x - F (last)
  logic [W-1:0] diff_a;
  logic [W-1:0] diff_b;
  logic [W-1:0] diff_c;
  logic [W-1:0] diff_sum;
  logic [W-1:0] diff_carry;
  logic signed [W-1:0] diff;

  always_comb begin
    diff_c = W'({row_even, !row_even});
    if (row_even) begin
      diff_a = f;
      diff_b = ~x;
    end else if (row_odd) begin
      diff_a = x << 1;
      diff_b = ~f;
    end else begin
      diff_a = x;
      diff_b = ~f;
    end
  end

  assign diff_sum   = diff_a ^ diff_b ^ diff_c;
  assign diff_carry = (diff_a & diff_b) | (diff_a & diff_c) | (diff_b & diff_c);
  assign diff       = diff_sum + {diff_carry[W-2:0], 1'b0};

  // Select the sum operands; the 2 of each sum goes into the free low bits of the carries.
  // even 2S + F - x + 1, row 2 S + F - x + 1, odd 4F + S + 2, last 3F + S + x + 2
  // Row 2 needs (B + 2d) >> 2 with B + 2d even, and S + F - x + 1 is B + 2d or one more, so the
  // quotient is the same.
  logic [W-1:0] sum_a;
  logic [W-1:0] sum_b;
  logic [W-1:0] sum_c;
  logic [W-1:0] sum_d;
  logic [W-1:0] first_sum;
  logic [W-1:0] first_carry;
  logic [W-1:0] second_in;
  logic [W-1:0] second_sum;
  logic [W-1:0] second_carry;
  logic signed [W-1:0] sum;

  always_comb begin
    sum_a = s;
    sum_b = f;
    sum_c = '0;
    sum_d = '0;
    if (row_two) begin
      sum_c = ~x;
    end else if (row_even) begin
      sum_a = s << 1;
      sum_c = ~x;
    end else if (row_odd) begin
      sum_b = f << 2;
      if (row_one) begin
        sum_a = '0;
      end
    end else begin
      sum_b = f << 1;
      sum_c = x;
      sum_d = f;
    end
  end

  assign first_sum    = sum_a ^ sum_b ^ sum_c;
  assign first_carry  = (sum_a & sum_b) | (sum_a & sum_c) | (sum_b & sum_c);
  assign second_in    = {first_carry[W-2:0], 1'b1};
  assign second_sum   = first_sum ^ second_in ^ sum_d;
  assign second_carry = (first_sum & second_in) | (first_sum & sum_d) | (second_in & sum_d);
  assign sum          = second_sum + {second_carry[W-2:0], 1'b1};

  // Select the stored values and the low-pass output
  always_comb begin
    new_first  = S_WIDTH'(x);
    new_second = S_WIDTH'(diff >>> 1);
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
