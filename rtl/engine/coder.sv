// Golomb-Rice coder

module coder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              advance,
  input  logic              in_valid,
  input  logic              in_second,
  input  logic              in_last,
  input  logic [1:0][15:0]  in_value,
  input  logic [1:0][9:0]   in_band,
  output logic              out_valid,
  output logic              out_last,
  output logic [1:0][31:0]  out_code,
  output logic [1:0][5:0]   out_length,
  output logic              fixed,
  output logic [12:0]       first_fixed
);

  localparam logic [21:0] TOTAL_INIT = 22'd4;
  localparam logic [5:0]  COUNT_INIT = 6'd1;
  localparam logic [15:0] SLACK_INIT = 16'd2816;

  // Context state, one (A, N) pair a subband
  logic [9:0][21:0] total_q;
  logic [9:0][5:0]  count_q;

  // Stage 1: context read, update and Rice parameter
  logic [1:0][21:0] total_sel;
  logic [1:0][5:0]  count_sel;
  logic [1:0][15:0] folded;
  logic [1:0][21:0] total_sum;
  logic [1:0][21:0] total_new;
  logic [1:0][5:0]  count_new;
  logic [1:0]       level1;
  logic [1:0]       level2;
  logic [1:0][9:0]  below;
  logic [1:0][3:0]  rice;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [9:0] band_lane;
      logic [15:0] value_lane;
      logic [9:0] below_lane;
      band_lane = in_band[l];
      value_lane = in_value[l];
      // Select the lane's context
      total_sel[l] = '0;
      count_sel[l] = '0;
      for (int b = 0; b < 10; b++) begin
        total_sel[l] = total_sel[l] | (total_q[b] & {22{band_lane[b]}});
        count_sel[l] = count_sel[l] | (count_q[b] & {6{band_lane[b]}});
      end

      // Fold the sign into the low bit
      folded[l] = {value_lane[14:0], 1'b0} ^ {16{value_lane[15]}};

      // Accumulate and halve at 64 uses
      total_sum[l] = total_sel[l] + {6'd0, folded[l]};
      if (count_sel[l] == 6'd63) begin
        total_new[l] = total_sum[l] >> 1;
        count_new[l] = 6'd32;
      end else begin
        total_new[l] = total_sum[l];
        count_new[l] = count_sel[l] + 6'd1;
      end

      level1[l] = |band_lane[2:0];
      level2[l] = |band_lane[5:3];

      // Flag each k with N x 2^k < A, a thermometer in k
      for (int k = 0; k < 10; k++) begin
        logic       high_zero;
        logic [5:0] middle;
        logic       low_set;
        high_zero = (total_sel[l] >> (k + 6)) == 22'd0;
        middle    = 6'(total_sel[l] >> k);
        low_set   = (total_sel[l] & ((22'd1 << k) - 22'd1)) != 22'd0;
        below_lane[k] = !(high_zero && ({count_sel[l], 1'b0} >= {middle, low_set}));
      end

      // Cap k at W - 6
      if (level1[l]) begin
        below_lane[9:8] = 2'b00;
      end
      if (level2[l]) begin
        below_lane[9] = 1'b0;
      end
      below[l] = below_lane;

      // Count the thermometer
      rice[l] = '0;
      for (int k = 0; k < 10; k++) begin
        logic edge_here;
        edge_here = below_lane[k] && (k == 9 || !below_lane[k + 1]);
        if (edge_here) begin
          rice[l] = rice[l] | 4'(k + 1);
        end
      end
    end
  end

  // Write back the contexts; the two lanes never share a subband. The initial values are
  // written under the same enable, so that each context can take one clock gate.
  logic       initialise;
  logic [9:0] context_write;

  assign initialise = !rst_n || clear;

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      context_write[b] = initialise || (advance && in_valid && (in_band[0][b] || in_band[1][b]));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 10; b++) begin
      if (context_write[b]) begin
        if (initialise) begin
          total_q[b] <= TOTAL_INIT;
          count_q[b] <= COUNT_INIT;
        end else if (in_band[0][b]) begin
          total_q[b] <= total_new[0];
          count_q[b] <= count_new[0];
        end else begin
          total_q[b] <= total_new[1];
          count_q[b] <= count_new[1];
        end
      end
    end
  end

  logic             s1_valid;
  logic             s1_second;
  logic             s1_last;
  logic [1:0][15:0] s1_folded;
  logic [1:0][3:0]  s1_rice;
  logic [1:0]       s1_level1;
  logic [1:0]       s1_level2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_second <= in_second;
      s1_last   <= in_last;
      s1_folded <= folded;
      s1_rice   <= rice;
      s1_level1 <= level1;
      s1_level2 <= level2;
    end
  end

  // Stage 2: quotient, escape and adaptive length less one (31 for an escape)
  logic [1:0][15:0] quotient;
  logic [1:0][4:0]  escape_length;
  logic [1:0]       escape;
  logic [1:0][4:0]  prefix;
  logic [1:0][4:0]  reach;
  logic [1:0][6:0]  rice_offset;
  logic [1:0][6:0]  excess;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [15:0] quotient_lane;
      quotient_lane = s1_folded[l] >> s1_rice[l];
      quotient[l]      = quotient_lane;
      escape_length[l] = s1_level1[l] ? 5'd18 : (s1_level2[l] ? 5'd17 : 5'd16);
      escape[l]        = (quotient_lane[15:5] != 11'd0) || (quotient_lane[4:0] >= escape_length[l]);
      prefix[l]        = quotient_lane[4:0];
      reach[l]         = escape[l] ? 5'd31 : prefix[l] + {1'b0, s1_rice[l]};

      // Form len - W beside the quotient, the offset k + 1 - W first
      rice_offset[l] = {3'd0, s1_rice[l]} - (s1_level1[l] ? 7'd13 : (s1_level2[l] ? 7'd14 : 7'd15));
      excess[l]      = escape[l] ? {2'd0, escape_length[l]} : {2'd0, prefix[l]} + rice_offset[l];
    end
  end

  logic             s2_valid;
  logic             s2_second;
  logic             s2_last;
  logic [1:0][15:0] s2_folded;
  logic [1:0][3:0]  s2_rice;
  logic [1:0][4:0]  s2_prefix;
  logic [1:0]       s2_escape;
  logic [1:0][4:0]  s2_reach;
  logic [1:0][6:0]  s2_excess;
  logic [1:0]       s2_level1;
  logic [1:0]       s2_level2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_second <= s1_second;
      s2_last   <= s1_last;
      s2_folded <= s1_folded;
      s2_rice   <= s1_rice;
      s2_prefix <= prefix;
      s2_escape <= escape;
      s2_reach  <= reach;
      s2_excess <= excess;
      s2_level1 <= s1_level1;
      s2_level2 <= s1_level2;
    end
  end

  // Stage 3: switch rule and codeword
  logic [15:0]      slack_q;
  logic [12:0]      index_q;
  logic [1:0][4:0]  width;
  logic [1:0][5:0]  length;
  logic [6:0]       excess_pair;
  logic             slack_small;
  logic [7:0]       slack_low;
  logic [9:0]       slack_high;
  logic             fire_first;
  logic             fire_second;
  logic [1:0]       lane_fixed;
  logic [1:0][15:0] value;
  logic [1:0][15:0] value_low;
  logic [1:0][31:0] fixed_code;
  logic [1:0][15:0] tail;
  logic [1:0][4:0]  ones;
  logic [1:0][31:0] adaptive_code;
  logic [1:0][31:0] final_code;
  logic [1:0][5:0]  final_length;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [15:0] folded_lane;
      logic [15:0] value_lane2;
      width[l]  = s2_level1[l] ? 5'd14 : (s2_level2[l] ? 5'd15 : 5'd16);
      length[l] = {1'b0, s2_reach[l]} + 6'd1;

      // Unfold v, at the top for the fixed code and at the bottom for the escape
      folded_lane = s2_folded[l];
      value_lane2 = {folded_lane[0], folded_lane[15:1] ^ {15{folded_lane[0]}}};
      value[l] = value_lane2;
      if (s2_level1[l]) begin
        fixed_code[l] = {value_lane2[13:0], 18'd0};
        value_low[l]  = {2'd0, value_lane2[13:0]};
        ones[l]       = s2_escape[l] ? 5'd18 : s2_prefix[l];
      end else if (s2_level2[l]) begin
        fixed_code[l] = {value_lane2[14:0], 17'd0};
        value_low[l]  = {1'd0, value_lane2[14:0]};
        ones[l]       = s2_escape[l] ? 5'd17 : s2_prefix[l];
      end else begin
        fixed_code[l] = {value[l], 16'd0};
        value_low[l]  = value[l];
        ones[l]       = s2_escape[l] ? 5'd16 : s2_prefix[l];
      end

      // Put the tail (k low bits of u, or v) at the end of a len-bit code
      tail[l] = s2_escape[l] ? value_low[l] : (s2_folded[l] & ~(16'hFFFF << s2_rice[l]));
      adaptive_code[l] = ~(32'hFFFF_FFFF >> ones[l]) | ({16'd0, tail[l]} << ~s2_reach[l]);
    end

    // Test D + len - W > 2816 as excess > slack, with slack = 2816 - D never negative. The
    // excess is at most 36, so only a slack below 64 can fire.
    excess_pair = s2_excess[0] + (s2_second ? s2_excess[1] : 7'd0);
    slack_small = slack_q[15:6] == 10'd0;
    fire_first  = !fixed && slack_small && !s2_excess[0][6] && (s2_excess[0][5:0] > slack_q[5:0]);
    fire_second = !fixed && slack_small && s2_second
                  && !excess_pair[6] && (excess_pair[5:0] > slack_q[5:0]);

    // Subtract the pair from the low six bits and carry into the high bits by selection
    slack_low = {2'd0, slack_q[5:0]} - {excess_pair[6], excess_pair};
    if (slack_low[7]) begin
      slack_high = slack_q[15:6] - 10'd1;
    end else if (slack_low[6]) begin
      slack_high = slack_q[15:6] + 10'd1;
    end else begin
      slack_high = slack_q[15:6];
    end

    lane_fixed[0] = fixed || fire_first;
    lane_fixed[1] = fixed || fire_first || fire_second;

    for (int l = 0; l < 2; l++) begin
      final_code[l]   = lane_fixed[l] ? fixed_code[l] : adaptive_code[l];
      final_length[l] = lane_fixed[l] ? {1'b0, width[l]} : length[l];
    end

    // Empty the second lane for a single coefficient
    if (!s2_second) begin
      final_code[1]   = '0;
      final_length[1] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slack_q     <= SLACK_INIT;
      index_q     <= '0;
      fixed       <= 1'b0;
      first_fixed <= 13'd4096;
    end else if (advance && s2_valid) begin
      slack_q <= {slack_high, slack_low[5:0]};
      index_q <= index_q + (s2_second ? 13'd2 : 13'd1);
      fixed   <= lane_fixed[1];
      if (fire_first) begin
        first_fixed <= index_q;
      end else if (fire_second) begin
        first_fixed <= index_q + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_last   <= s2_last;
      out_code   <= final_code;
      out_length <= final_length;
    end
  end

endmodule
