// One level of the lifting transform

module transform_level #(
  parameter int LEVEL    = 1,
  parameter int IN_WIDTH = 12,
  parameter int H_WIDTH  = 13,
  parameter int S_WIDTH  = 16,
  parameter int F_WIDTH  = 16,
  parameter int C_WIDTH  = 14,
  parameter int LL_WIDTH = 14,
  parameter int ROWS     = 32,
  parameter int PAIRS    = 64,
  parameter int UNIT     = 32,
  parameter int WORDS    = 32,
  parameter int BASE     = 0,
  parameter int D_FIELD  = 32,
  parameter int D_UNIT   = 32,
  parameter int D_OB     = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        advance,

  // event inputs (stage 0)
  input  logic                        event_valid,
  input  logic signed [IN_WIDTH-1:0]  sample_even,
  input  logic signed [IN_WIDTH-1:0]  sample_odd,
  input  logic signed [IN_WIDTH-1:0]  sample_next,

  // row buffer read: word asked in stage 0, taken in stage 1
  output logic                        read_need,
  output logic [5:0]                  read_address,
  input  logic                        read_issue,
  input  logic [1:0][63:0]            read_word,
  input  logic                        read_ready,
  output logic                        read_take,
  output logic                        read_stall,

  // vertical lifting operands and results (stage 2)
  output logic                        vertical_valid,
  output logic                        vertical_valid_next,
  output logic                        row_odd,
  output logic                        row_one,
  output logic                        row_two,
  output logic                        row_even,
  output logic                        row_last,
  output logic signed [H_WIDTH-1:0]   sample_low,
  output logic signed [H_WIDTH-1:0]   sample_high,
  output logic signed [S_WIDTH-1:0]   first_low,
  output logic signed [S_WIDTH-1:0]   first_high,
  output logic signed [S_WIDTH-1:0]   second_low,
  output logic signed [S_WIDTH-1:0]   second_high,
  input  logic signed [S_WIDTH-1:0]   new_first_low,
  input  logic signed [S_WIDTH-1:0]   new_first_high,
  input  logic signed [S_WIDTH-1:0]   new_second_low,
  input  logic signed [S_WIDTH-1:0]   new_second_high,
  input  logic signed [S_WIDTH-1:0]   low_low,
  input  logic signed [S_WIDTH-1:0]   low_high,

  // row buffer word assembly and write (stage 3)
  output logic                        deposit_valid,
  output logic [1:0][D_FIELD-1:0]     deposit_field,
  output logic [D_OB-1:0]             deposit_offset,
  output logic [1:0][63:0]            assembly,
  input  logic [1:0][63:0]            merged,
  input  logic [1:0][D_FIELD-1:0]     upper,
  output logic                        write_complete,
  output logic [5:0]                  write_address,

  // outputs to the next level (stage 3)
  output logic                        out_low,
  output logic                        out_tail,
  output logic                        out_pair_even,
  output logic                        out_pair_last,
  output logic signed [LL_WIDTH-1:0]  out_sample,

  // coefficients (stage 3): LH, HH, HL, LL
  output logic [3:0]                  coef_valid,
  output logic [3:0]                  coef_valid_next,
  output logic signed [C_WIDTH-1:0]   coef_lh,
  output logic signed [C_WIDTH-1:0]   coef_hh,
  output logic signed [C_WIDTH-1:0]   coef_hl,
  output logic signed [C_WIDTH-1:0]   coef_ll
);

  localparam int FIELD      = 2 * F_WIDTH;
  localparam int UNITS      = 64 / UNIT;
  localparam int FIELD_UNIT = FIELD / UNIT;
  localparam int OB         = $clog2(UNITS);
  localparam int LOW_WIDTH  = (LEVEL == 3) ? C_WIDTH : LL_WIDTH;
  localparam int HW         = H_WIDTH + 3;

  // row class flags
  localparam int TAIL = 5;
  localparam int LAST = 4;
  localparam int ODD  = 3;
  localparam int EVEN = 2;
  localparam int TWO  = 1;
  localparam int ONE  = 0;

  // Count rows, pairs and the word offset of each event
  logic [5:0]    row;
  logic [5:0]    pair;
  logic [OB-1:0] offset0;
  logic [OB:0]   offset0_end;
  logic          need0;
  logic          complete0;
  logic [5:0]    class0;

  assign offset0_end = {1'b0, offset0} + (OB+1)'(FIELD_UNIT);
  assign need0       = (offset0 == '0) || (offset0_end > (OB+1)'(UNITS));
  assign complete0   = (offset0_end >= (OB+1)'(UNITS));

  always_comb begin
    class0       = '0;
    class0[TAIL] = (row == 6'(ROWS));
    class0[LAST] = (row == 6'(ROWS - 1));
    class0[ODD]  = row[0] && (row < 6'(ROWS - 1));
    class0[EVEN] = !row[0] && (row >= 6'd2) && (row < 6'(ROWS));
    class0[TWO]  = (row == 6'd2);
    class0[ONE]  = (row == 6'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row     <= '0;
      pair    <= '0;
      offset0 <= '0;
    end else if (advance && event_valid) begin
      offset0 <= offset0 + OB'(FIELD_UNIT);
      if (pair == 6'(PAIRS - 1)) begin
        pair <= '0;
        row  <= row + 6'd1;
      end else begin
        pair <= pair + 6'd1;
      end
    end
  end

  assign read_need = event_valid && need0;

  // Count the words read for this level
  logic [5:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_index <= '0;
    end else if (read_issue) begin
      read_index <= (read_index == 6'(WORDS - 1)) ? '0 : read_index + 6'd1;
    end
  end

  assign read_address = 6'(BASE) + read_index;

  // Compute d = (2 x1 - x0 - x2 + 1) >> 1 from one carry-save row
  logic [HW-1:0]        high_a;
  logic [HW-1:0]        high_b;
  logic [HW-1:0]        high_c;
  logic signed [HW-1:0] high_sum;
  logic [HW-1:0]        high_carry;
  logic signed [HW-1:0] high_half;
  logic [HW-1:0]        high_full;

  assign high_a     = (HW'(sample_odd) << 1) | HW'(1);
  assign high_b     = ~HW'(sample_even);
  assign high_c     = ~HW'(sample_next);
  assign high_sum   = high_a ^ high_b ^ high_c;
  assign high_carry = (high_a & high_b) | (high_a & high_c) | (high_b & high_c);
  assign high_half  = high_sum >>> 1;
  assign high_full  = high_half + high_carry + HW'(1);

  // stage 1 registers
  logic                       valid1;
  logic [5:0]                 class1;
  logic                       first_pair1;
  logic [1:0]                 pair_flags1;
  logic [OB-1:0]              offset1;
  logic                       need1;
  logic                       complete1;
  logic signed [H_WIDTH-1:0]  high1;
  logic signed [IN_WIDTH-1:0] even1;
  logic signed [H_WIDTH-1:0]  high_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1 <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      class1      <= class0;
      first_pair1 <= (pair == '0);
      pair_flags1 <= {pair == 6'(PAIRS - 1), !pair[0] && (pair != '0)};
      offset1     <= offset0;
      need1       <= need0;
      complete1   <= complete0;
      high1       <= H_WIDTH'(high_full);
      even1       <= sample_even;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid1) begin
      high_last <= high1;
    end
  end

  // Compute s = (4 x0 + d(n-1) + d(n) + 2) >> 2, with d(-1) = d(0) on the first pair
  logic signed [H_WIDTH-1:0] high_previous;
  logic [HW-1:0]             low_a;
  logic [HW-1:0]             low_b;
  logic [HW-1:0]             low_c;
  logic [HW-1:0]             low_partial;
  logic [HW-1:0]             low_carry;
  logic signed [HW-1:0]      low_sum;

  assign high_previous = first_pair1 ? high1 : high_last;
  assign low_a         = (HW'(even1) << 2) | HW'(2);
  assign low_b         = HW'(high_previous);
  assign low_c         = HW'(high1);
  assign low_partial   = low_a ^ low_b ^ low_c;
  assign low_carry     = (low_a & low_b) | (low_a & low_c) | (low_b & low_c);
  assign low_sum       = low_partial + {low_carry[HW-2:0], 1'b0};

  // Take the pair's field from the current and the new word
  logic [1:0][63:0]      current;
  logic [1:0][127:0]     window;
  logic [1:0][FIELD-1:0] field;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      window[r] = {read_word[r], (offset1 == '0) ? read_word[r] : current[r]};
      field[r]  = FIELD'(window[r] >> (int'(offset1) * UNIT));
    end
  end

  assign read_take  = valid1 && need1;
  assign read_stall = valid1 && need1 && !read_ready;

  always_ff @(posedge clk) begin
    if (advance && valid1 && need1) begin
      current <= read_word;
    end
  end

  // stage 2 registers
  logic                      valid2;
  logic [5:0]                class2;
  logic [1:0]                pair_flags2;
  logic [OB-1:0]             offset2;
  logic                      complete2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      class2      <= class1;
      pair_flags2 <= pair_flags1;
      offset2     <= offset1;
      complete2   <= complete1;
      sample_low  <= H_WIDTH'(low_sum >>> 2);
      sample_high <= high1;
      first_low   <= S_WIDTH'(field[0][F_WIDTH-1:0]);
      first_high  <= S_WIDTH'(field[0][FIELD-1:F_WIDTH]);
      second_low  <= S_WIDTH'(field[1][F_WIDTH-1:0]);
      second_high <= S_WIDTH'(field[1][FIELD-1:F_WIDTH]);
    end
  end

  assign vertical_valid      = valid2 && !class2[TAIL];
  assign vertical_valid_next = valid1 && !class1[TAIL];
  assign row_odd        = class2[ODD];
  assign row_one        = class2[ONE];
  assign row_two        = class2[TWO];
  assign row_even       = class2[EVEN];
  assign row_last       = class2[LAST];

  // stage 3 registers
  logic                        valid3;
  logic                        stored3;
  logic                        fresh3;
  logic                        tail3;
  logic                        complete3;
  logic [1:0]                  pair_flags3;
  logic [OB-1:0]               offset3;
  logic [1:0][FIELD-1:0]       new_field3;
  logic signed [LOW_WIDTH-1:0] low3;
  logic signed [C_WIDTH-1:0]   hl3;
  logic signed [C_WIDTH-1:0]   lh3;
  logic signed [C_WIDTH-1:0]   hh3;
  logic [5:0]                  write_index;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid3    <= 1'b0;
      complete3 <= 1'b0;
    end else if (advance) begin
      valid3    <= valid2;
      complete3 <= valid2 && complete2 && !class2[TAIL];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stored3       <= (class2[ODD] && !class2[ONE]) || class2[LAST] || class2[TAIL];
      fresh3        <= class2[EVEN] || class2[LAST];
      tail3         <= class2[TAIL];
      pair_flags3   <= pair_flags2;
      offset3       <= offset2;
      new_field3[0] <= {F_WIDTH'(new_first_high), F_WIDTH'(new_first_low)};
      new_field3[1] <= {F_WIDTH'(new_second_high), F_WIDTH'(new_second_low)};
      low3          <= LOW_WIDTH'(low_low);
      hl3           <= C_WIDTH'(low_high);
      lh3           <= C_WIDTH'(second_low);
      hh3           <= C_WIDTH'(second_high);
    end
  end

  // Assemble the new fields into row buffer words
  assign deposit_valid    = valid3 && !tail3;
  assign deposit_offset   = D_OB'(int'(offset3) * (UNIT / D_UNIT));
  assign deposit_field[0] = D_FIELD'(new_field3[0]);
  assign deposit_field[1] = D_FIELD'(new_field3[1]);

  always_ff @(posedge clk) begin
    if (advance && valid3 && !tail3) begin
      for (int r = 0; r < 2; r++) begin
        assembly[r] <= complete3 ? 64'(upper[r]) : merged[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
    end else if (advance && complete3) begin
      write_index <= (write_index == 6'(WORDS - 1)) ? '0 : write_index + 6'd1;
    end
  end

  assign write_complete = complete3;
  assign write_address  = 6'(BASE) + write_index;

  // outputs
  assign out_low       = valid3 && fresh3;
  assign out_tail      = valid3 && tail3;
  assign out_pair_even = pair_flags3[0];
  assign out_pair_last = pair_flags3[1];
  assign out_sample    = LL_WIDTH'(low3);

  assign coef_valid[0] = valid3 && stored3;
  assign coef_valid[1] = valid3 && stored3;
  assign coef_valid[2] = valid3 && fresh3;
  assign coef_valid[3] = (LEVEL == 3) && valid3 && fresh3;
  assign coef_valid_next[0] = valid2 && ((class2[ODD] && !class2[ONE]) || class2[LAST] || class2[TAIL]);
  assign coef_valid_next[1] = coef_valid_next[0];
  assign coef_valid_next[2] = valid2 && (class2[EVEN] || class2[LAST]);
  assign coef_valid_next[3] = (LEVEL == 3) && coef_valid_next[2];
  assign coef_lh       = lh3;
  assign coef_hh       = hh3;
  assign coef_hl       = hl3;
  assign coef_ll       = C_WIDTH'(low3);

endmodule
