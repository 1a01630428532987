// One level of the lifting transform

module transform_level #(
  parameter int LEVEL     = 1,
  parameter int IN_WIDTH  = 12,
  parameter int H_WIDTH   = 14,
  parameter int S_WIDTH   = 16,
  parameter int C_WIDTH   = 14,
  parameter int LL_WIDTH  = 14,
  parameter int ROWS      = 32,
  parameter int PAIRS     = 64,
  parameter int UNIT      = 32,
  parameter int WORDS     = 32,
  parameter int BASE      = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       advance,

  // event inputs (stage 0)
  input  logic                       event_valid,
  input  logic signed [IN_WIDTH-1:0] sample_even,
  input  logic signed [IN_WIDTH-1:0] sample_odd,
  input  logic signed [IN_WIDTH-1:0] sample_next,

  // row buffer read (word asked in stage 0, used in stage 1)
  output logic                       read_need,
  output logic [5:0]                 read_address,
  input  logic [1:0][63:0]           read_word,
  input  logic                       read_ready,
  input  logic                       read_issue,
  output logic                       read_take,
  output logic                       read_stall,

  // row buffer write (stage 3)
  output logic                       write_complete,
  output logic [5:0]                 write_address,
  output logic [1:0][63:0]           write_word,

  // outputs to the next level (stage 3)
  output logic                       out_valid,
  output logic [5:0]                 out_pair,
  output logic                       out_low,
  output logic                       out_tail,
  output logic signed [LL_WIDTH-1:0] out_sample,

  // coefficients (stage 3): LH, HH, HL, LL
  output logic [3:0]                 coef_valid,
  output logic signed [C_WIDTH-1:0]  coef_lh,
  output logic signed [C_WIDTH-1:0]  coef_hh,
  output logic signed [C_WIDTH-1:0]  coef_hl,
  output logic signed [C_WIDTH-1:0]  coef_ll
);

  localparam int FIELD      = 2 * S_WIDTH;
  localparam int UNITS      = 64 / UNIT;
  localparam int FIELD_UNIT = FIELD / UNIT;
  localparam int OB         = $clog2(UNITS);
  localparam int LOW_WIDTH  = (LEVEL == 3) ? C_WIDTH : LL_WIDTH;

  // row class flags: {tail, last, odd, even, two, one}
  localparam int TAIL = 5;
  localparam int LAST = 4;
  localparam int ODD  = 3;
  localparam int EVEN = 2;
  localparam int TWO  = 1;
  localparam int ONE  = 0;

  // stage 0 counters
  logic [5:0]    row;
  logic [5:0]    pair;
  logic [OB-1:0] offset0;
  logic [5:0]    class0;
  logic          need0;
  logic [OB:0]   offset0_end;

  assign offset0_end = {1'b0, offset0} + (OB+1)'(FIELD_UNIT);
  assign need0       = (offset0 == '0) || (offset0_end > (OB+1)'(UNITS));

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

  // horizontal high pass (stage 0)
  localparam int HW = H_WIDTH + 3;

  logic signed [HW-1:0] high_sum;
  logic signed [HW-1:0] high_full;

  assign high_sum  = (HW'(sample_odd) <<< 1) + ~HW'(sample_even) + ~HW'(sample_next) + HW'(3);
  assign high_full = high_sum >>> 1;

  // stage 1 registers
  logic                       valid1;
  logic [5:0]                 class1;
  logic [5:0]                 pair1;
  logic [OB-1:0]              offset1;
  logic                       need1;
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
      class1  <= class0;
      pair1   <= pair;
      offset1 <= offset0;
      need1   <= need0;
      high1   <= H_WIDTH'(high_full);
      even1   <= sample_even;
    end
  end

  // horizontal low pass (stage 1); the first pair uses its own d for d(-1)
  logic signed [HW-1:0]      low_sum;
  logic signed [H_WIDTH-1:0] high_previous;

  assign high_previous = (pair1 == '0) ? high1 : high_last;
  assign low_sum       = (HW'(even1) <<< 2) + HW'(high_previous) + HW'(high1) + HW'(2);

  always_ff @(posedge clk) begin
    if (advance && valid1) begin
      high_last <= high1;
    end
  end

  // row buffer word selection (stage 1)
  logic [1:0][63:0]    current;
  logic [1:0][127:0]   window;
  logic [1:0][127:0]   window_shifted;
  logic [1:0][FIELD-1:0] field;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      window[r]         = {read_word[r], (offset1 == '0) ? read_word[r] : current[r]};
      window_shifted[r] = window[r] >> (int'(offset1) * UNIT);
      field[r]          = window_shifted[r][FIELD-1:0];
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
  logic [5:0]                pair2;
  logic [OB-1:0]             offset2;
  logic signed [H_WIDTH-1:0] low2;
  logic signed [H_WIDTH-1:0] high2;
  logic signed [S_WIDTH-1:0] first_low2;
  logic signed [S_WIDTH-1:0] first_high2;
  logic signed [S_WIDTH-1:0] second_low2;
  logic signed [S_WIDTH-1:0] second_high2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      class2       <= class1;
      pair2        <= pair1;
      offset2      <= offset1;
      low2         <= H_WIDTH'(low_sum >>> 2);
      high2        <= high1;
      first_low2   <= field[0][S_WIDTH-1:0];
      first_high2  <= field[0][FIELD-1:S_WIDTH];
      second_low2  <= field[1][S_WIDTH-1:0];
      second_high2 <= field[1][FIELD-1:S_WIDTH];
    end
  end

  // vertical lifting of the L and H columns (stage 2)
  logic signed [S_WIDTH-1:0] new_first_low;
  logic signed [S_WIDTH-1:0] new_second_low;
  logic signed [S_WIDTH-1:0] low_low;
  logic signed [S_WIDTH-1:0] new_first_high;
  logic signed [S_WIDTH-1:0] new_second_high;
  logic signed [S_WIDTH-1:0] low_high;

  lift_vertical #(
    .H_WIDTH (H_WIDTH),
    .S_WIDTH (S_WIDTH)
  ) u_low (
    .row_odd    (class2[ODD]),
    .row_one    (class2[ONE]),
    .row_two    (class2[TWO]),
    .row_even   (class2[EVEN]),
    .row_last   (class2[LAST]),
    .sample     (low2),
    .first      (first_low2),
    .second     (second_low2),
    .new_first  (new_first_low),
    .new_second (new_second_low),
    .low        (low_low)
  );

  lift_vertical #(
    .H_WIDTH (H_WIDTH),
    .S_WIDTH (S_WIDTH)
  ) u_high (
    .row_odd    (class2[ODD]),
    .row_one    (class2[ONE]),
    .row_two    (class2[TWO]),
    .row_even   (class2[EVEN]),
    .row_last   (class2[LAST]),
    .sample     (high2),
    .first      (first_high2),
    .second     (second_high2),
    .new_first  (new_first_high),
    .new_second (new_second_high),
    .low        (low_high)
  );

  // stage 3 registers
  logic                        valid3;
  logic [5:0]                  class3;
  logic [5:0]                  pair3;
  logic [OB-1:0]               offset3;
  logic [1:0][FIELD-1:0]       new_field3;
  logic signed [LOW_WIDTH-1:0] low3;
  logic signed [C_WIDTH-1:0]   hl3;
  logic signed [C_WIDTH-1:0]   lh3;
  logic signed [C_WIDTH-1:0]   hh3;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid3 <= 1'b0;
    end else if (advance) begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      class3        <= class2;
      pair3         <= pair2;
      offset3       <= offset2;
      new_field3[0] <= {new_first_high, new_first_low};
      new_field3[1] <= {new_second_high, new_second_low};
      low3          <= LOW_WIDTH'(low_low);
      hl3           <= C_WIDTH'(low_high);
      lh3           <= C_WIDTH'(second_low2);
      hh3           <= C_WIDTH'(second_high2);
    end
  end

  // word assembly and write (stage 3)
  logic [OB:0]        offset3_end;
  logic               complete3;
  logic [1:0][63:0]   assembly;
  logic [1:0][127:0]  deposit;
  logic [63:0]        keep_mask;
  logic [1:0][63:0]   merged;
  logic [5:0]         write_index;

  assign offset3_end = {1'b0, offset3} + (OB+1)'(FIELD_UNIT);
  assign complete3   = (offset3_end >= (OB+1)'(UNITS));
  assign keep_mask   = ~(64'hffff_ffff_ffff_ffff << (int'(offset3) * UNIT));

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      deposit[r] = 128'(new_field3[r]) << (int'(offset3) * UNIT);
      merged[r]  = (assembly[r] & keep_mask) | (deposit[r][63:0] & ~keep_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid3) begin
      for (int r = 0; r < 2; r++) begin
        assembly[r] <= complete3 ? deposit[r][127:64] : merged[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
    end else if (advance && valid3 && complete3) begin
      write_index <= (write_index == 6'(WORDS - 1)) ? '0 : write_index + 6'd1;
    end
  end

  assign write_complete = valid3 && complete3 && !class3[TAIL];
  assign write_address  = 6'(BASE) + write_index;
  assign write_word     = merged;

  // read word index, advanced by every read issued for this level
  logic [5:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_index <= '0;
    end else if (read_issue) begin
      read_index <= (read_index == 6'(WORDS - 1)) ? '0 : read_index + 6'd1;
    end
  end

  assign read_address = 6'(BASE) + read_index;
  assign read_need = event_valid && need0;

  // outputs
  assign out_valid  = valid3;
  assign out_pair   = pair3;
  assign out_low    = valid3 && (class3[EVEN] || class3[LAST]);
  assign out_tail   = valid3 && class3[TAIL];
  assign out_sample = LL_WIDTH'(low3);

  assign coef_valid[0] = valid3 && ((class3[ODD] && !class3[ONE]) || class3[LAST] || class3[TAIL]);
  assign coef_valid[1] = coef_valid[0];
  assign coef_valid[2] = valid3 && (class3[EVEN] || class3[LAST]);
  assign coef_valid[3] = (LEVEL == 3) && coef_valid[2];
  assign coef_lh       = lh3;
  assign coef_hh       = hh3;
  assign coef_hl       = hl3;
  assign coef_ll       = C_WIDTH'(low3);

endmodule
