// Three-level 5/3 lifting transform

module transform (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              tile_start,
  output logic              busy,
  input  logic              pix_valid,
  input  logic [191:0]      pix_data,
  output logic              pix_pop,
  output logic [1:0]        coef_valid,
  output logic [1:0][15:0]  coef_value,
  output logic [1:0][3:0]   coef_band,
  output logic              coef_last,
  input  logic              coef_ready,
  output logic [1:0]        rb_rd_en,
  output logic [1:0][5:0]   rb_rd_addr,
  input  logic [1:0][63:0]  rb_rd_data,
  output logic [1:0]        rb_wr_en,
  output logic [1:0][5:0]   rb_wr_addr,
  output logic [1:0][63:0]  rb_wr_data
);

  // Steps 0 to 2,112 enter the pipeline and the bundle of a step leaves ten steps later. One
  // empty step goes in ahead of step 1,987, where a level-2 and a level-3 event would otherwise
  // need the shared vertical units in the same cycle.
  localparam int LAST_STEP   = 2112;
  localparam int PIXEL_STEPS = 2048;
  localparam int GAP_STEP    = 1987;
  localparam int DELAY       = 10;

  logic        clear;
  logic        running;
  logic [11:0] step;
  logic        gap;
  logic        need_pixel;
  logic        advance;
  logic        bundle_done;
  logic        exact_pending;
  logic        read_stall;
  logic        write_stall;

  assign clear = flush || tile_start;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      running <= 1'b0;
    end else if (tile_start) begin
      running <= 1'b1;
    end else if (advance && (step == 12'(LAST_STEP + DELAY))) begin
      running <= 1'b0;
    end
  end

  // The gap is taken when the step counter first shows the gap step
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      step       <= '0;
      gap        <= 1'b0;
      need_pixel <= 1'b1;
    end else if (advance) begin
      gap <= (step == 12'(GAP_STEP - 1)) && !gap;
      if (!gap) begin
        step       <= step + 12'd1;
        need_pixel <= (step < 12'(PIXEL_STEPS - 1));
      end
    end
  end

  // The word of an exact read is always on the port when the step moves: a read lost to a
  // prefetch is repeated in the next cycle, while the level-3 stall still holds the step.
  assign advance = running && bundle_done && (pix_valid || !need_pixel || gap) &&
                   !read_stall && !write_stall;
  assign pix_pop = advance && need_pixel && !gap && (step[2:0] == 3'd7);
  assign busy    = running;

  // pixel pairs, offset to signed samples
  logic [2:0]         pair_select;
  logic signed [11:0] pixel_even;
  logic signed [11:0] pixel_odd;
  logic signed [11:0] current_even;
  logic signed [11:0] current_odd;
  logic signed [11:0] previous_even;
  logic signed [11:0] previous_odd;
  logic               level1_event;
  logic               level1_wrap;

  assign pair_select = step[2:0];
  assign pixel_even  = {~pix_data[24 * pair_select + 11], pix_data[24 * pair_select +: 11]};
  assign pixel_odd   = {~pix_data[24 * pair_select + 23], pix_data[24 * pair_select + 12 +: 11]};

  always_ff @(posedge clk) begin
    if (advance && !gap) begin
      previous_even <= current_even;
      previous_odd  <= current_odd;
      current_even  <= pixel_even;
      current_odd   <= pixel_odd;
      level1_wrap   <= (step[5:0] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      level1_event <= 1'b0;
    end else if (advance) begin
      level1_event <= !gap && (step != '0) && (step <= 12'(LAST_STEP));
    end
  end

  // level signals; the generic level has outputs that not every instance uses
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    l1_read_need;
  logic [5:0]              l1_read_address;
  logic                    l1_read_take;
  logic                    l1_read_stall;
  logic                    l1_vertical_valid;
  logic                    l1_vertical_valid_next;
  logic                    l1_row_odd;
  logic                    l1_row_one;
  logic                    l1_row_two;
  logic                    l1_row_even;
  logic                    l1_row_last;
  logic signed [12:0]      l1_sample_low;
  logic signed [12:0]      l1_sample_high;
  logic signed [15:0]      l1_first_low;
  logic signed [15:0]      l1_first_high;
  logic signed [15:0]      l1_second_low;
  logic signed [15:0]      l1_second_high;
  logic signed [15:0]      l1_new_first_low;
  logic signed [15:0]      l1_new_first_high;
  logic signed [15:0]      l1_new_second_low;
  logic signed [15:0]      l1_new_second_high;
  logic signed [15:0]      l1_low_low;
  logic signed [15:0]      l1_low_high;
  logic                    l1_deposit_valid;
  logic [1:0][31:0]        l1_deposit_field;
  logic [0:0]              l1_deposit_offset;
  logic [1:0][63:0]        l1_assembly;
  logic [1:0][63:0]        l1_merged;
  logic [1:0][31:0]        l1_upper;
  logic                    l1_write_complete;
  logic [5:0]              l1_write_address;
  logic                    l1_out_low;
  logic                    l1_out_tail;
  logic                    l1_out_pair_even;
  logic                    l1_out_pair_last;
  logic signed [13:0]      l1_out_sample;
  logic [3:0]              l1_coef_valid;
  logic [3:0]              l1_coef_valid_next;
  logic signed [13:0]      l1_coef_lh;
  logic signed [13:0]      l1_coef_hh;
  logic signed [13:0]      l1_coef_hl;
  logic signed [13:0]      l1_coef_ll;

  logic                    l2_event;
  logic signed [13:0]      l2_even;
  logic signed [13:0]      l2_odd;
  logic signed [13:0]      l2_next;
  logic                    l2_read_need;
  logic [5:0]              l2_read_address;
  logic                    l2_read_take;
  logic                    l2_read_stall;
  logic                    l2_vertical_valid;
  logic                    l2_vertical_valid_next;
  logic                    l2_row_odd;
  logic                    l2_row_one;
  logic                    l2_row_two;
  logic                    l2_row_even;
  logic                    l2_row_last;
  logic signed [13:0]      l2_sample_low;
  logic signed [13:0]      l2_sample_high;
  logic signed [15:0]      l2_first_low;
  logic signed [15:0]      l2_first_high;
  logic signed [15:0]      l2_second_low;
  logic signed [15:0]      l2_second_high;
  logic                    l2_deposit_valid;
  logic [1:0][39:0]        l2_deposit_field;
  logic [3:0]              l2_deposit_offset;
  logic [1:0][63:0]        l2_assembly;
  logic                    l2_write_complete;
  logic [5:0]              l2_write_address;
  logic                    l2_out_low;
  logic                    l2_out_tail;
  logic                    l2_out_pair_even;
  logic                    l2_out_pair_last;
  logic signed [13:0]      l2_out_sample;
  logic [3:0]              l2_coef_valid;
  logic [3:0]              l2_coef_valid_next;
  logic signed [14:0]      l2_coef_lh;
  logic signed [14:0]      l2_coef_hh;
  logic signed [14:0]      l2_coef_hl;
  logic signed [14:0]      l2_coef_ll;

  logic                    l3_event;
  logic signed [13:0]      l3_even;
  logic signed [13:0]      l3_odd;
  logic signed [13:0]      l3_next;
  logic                    l3_read_need;
  logic [5:0]              l3_read_address;
  logic                    l3_read_take;
  logic                    l3_read_stall;
  logic                    l3_vertical_valid;
  logic                    l3_vertical_valid_next;
  logic                    l3_row_odd;
  logic                    l3_row_one;
  logic                    l3_row_two;
  logic                    l3_row_even;
  logic                    l3_row_last;
  logic signed [14:0]      l3_sample_low;
  logic signed [14:0]      l3_sample_high;
  logic signed [16:0]      l3_first_low;
  logic signed [16:0]      l3_first_high;
  logic signed [16:0]      l3_second_low;
  logic signed [16:0]      l3_second_high;
  logic                    l3_deposit_valid;
  logic [1:0][39:0]        l3_deposit_field;
  logic [3:0]              l3_deposit_offset;
  logic [1:0][63:0]        l3_assembly;
  logic                    l3_write_complete;
  logic [5:0]              l3_write_address;
  logic                    l3_out_low;
  logic                    l3_out_tail;
  logic                    l3_out_pair_even;
  logic                    l3_out_pair_last;
  logic signed [13:0]      l3_out_sample;
  logic [3:0]              l3_coef_valid;
  logic [3:0]              l3_coef_valid_next;
  logic signed [14:0]      l3_coef_lh;
  logic signed [14:0]      l3_coef_hh;
  logic signed [14:0]      l3_coef_hl;
  logic signed [14:0]      l3_coef_ll;

  /* verilator lint_on UNUSEDSIGNAL */

  // shared vertical units and word assembly of levels 2 and 3
  logic signed [16:0]      upper_new_first_low;
  logic signed [16:0]      upper_new_first_high;
  logic signed [16:0]      upper_new_second_low;
  logic signed [16:0]      upper_new_second_high;
  logic signed [16:0]      upper_low_low;
  logic signed [16:0]      upper_low_high;
  logic [1:0][63:0]        upper_merged;
  logic [1:0][39:0]        upper_upper;

  // row buffer reads
  logic                    exact_need;
  logic                    exact_issue;
  logic                    exact_repeat;
  logic [5:0]              exact_address;
  logic [5:0]              exact_address_held;
  logic                    prefetch_want;
  logic                    prefetch_issue;
  logic                    prefetch_return;
  logic [1:0][63:0]        prefetch_word;
  logic                    prefetch_valid;

  // level 1
  transform_level #(
    .LEVEL    (1),
    .IN_WIDTH (12),
    .H_WIDTH  (13),
    .S_WIDTH  (16),
    .F_WIDTH  (16),
    .C_WIDTH  (14),
    .LL_WIDTH (14),
    .ROWS     (32),
    .PAIRS    (64),
    .UNIT     (32),
    .WORDS    (32),
    .BASE     (0),
    .D_FIELD  (32),
    .D_UNIT   (32),
    .D_OB     (1)
  ) u_level1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .advance         (advance),
    .event_valid     (level1_event),
    .sample_even     (previous_even),
    .sample_odd      (previous_odd),
    .sample_next     (level1_wrap ? previous_even : current_even),
    .read_need       (l1_read_need),
    .read_address    (l1_read_address),
    .read_issue      (advance && l1_read_need),
    .read_word       (rb_rd_data),
    .read_ready      (1'b1),
    .read_take       (l1_read_take),
    .read_stall      (l1_read_stall),
    .vertical_valid  (l1_vertical_valid),
    .vertical_valid_next (l1_vertical_valid_next),
    .row_odd         (l1_row_odd),
    .row_one         (l1_row_one),
    .row_two         (l1_row_two),
    .row_even        (l1_row_even),
    .row_last        (l1_row_last),
    .sample_low      (l1_sample_low),
    .sample_high     (l1_sample_high),
    .first_low       (l1_first_low),
    .first_high      (l1_first_high),
    .second_low      (l1_second_low),
    .second_high     (l1_second_high),
    .new_first_low   (l1_new_first_low),
    .new_first_high  (l1_new_first_high),
    .new_second_low  (l1_new_second_low),
    .new_second_high (l1_new_second_high),
    .low_low         (l1_low_low),
    .low_high        (l1_low_high),
    .deposit_valid   (l1_deposit_valid),
    .deposit_field   (l1_deposit_field),
    .deposit_offset  (l1_deposit_offset),
    .assembly        (l1_assembly),
    .merged          (l1_merged),
    .upper           (l1_upper),
    .write_complete  (l1_write_complete),
    .write_address   (l1_write_address),
    .out_low         (l1_out_low),
    .out_tail        (l1_out_tail),
    .out_pair_even   (l1_out_pair_even),
    .out_pair_last   (l1_out_pair_last),
    .out_sample      (l1_out_sample),
    .coef_valid      (l1_coef_valid),
    .coef_valid_next (l1_coef_valid_next),
    .coef_lh         (l1_coef_lh),
    .coef_hh         (l1_coef_hh),
    .coef_hl         (l1_coef_hl),
    .coef_ll         (l1_coef_ll)
  );

  // Sums stay within 17 bits at level 1 (2B + A - x + 1 is at most 57,341 by the filter bounds)
  lift_vertical #(
    .H_WIDTH (13),
    .S_WIDTH (16),
    .W       (17)
  ) u_level1_low (
    .row_odd    (l1_row_odd),
    .row_one    (l1_row_one),
    .row_two    (l1_row_two),
    .row_even   (l1_row_even),
    .row_last   (l1_row_last),
    .sample     (l1_sample_low),
    .first      (l1_first_low),
    .second     (l1_second_low),
    .new_first  (l1_new_first_low),
    .new_second (l1_new_second_low),
    .low        (l1_low_low)
  );

  lift_vertical #(
    .H_WIDTH (13),
    .S_WIDTH (16),
    .W       (17)
  ) u_level1_high (
    .row_odd    (l1_row_odd),
    .row_one    (l1_row_one),
    .row_two    (l1_row_two),
    .row_even   (l1_row_even),
    .row_last   (l1_row_last),
    .sample     (l1_sample_high),
    .first      (l1_first_high),
    .second     (l1_second_high),
    .new_first  (l1_new_first_high),
    .new_second (l1_new_second_high),
    .low        (l1_low_high)
  );

  transform_deposit #(
    .FIELD (32),
    .UNIT  (32),
    .OB    (1)
  ) u_level1_deposit (
    .assembly (l1_assembly),
    .field    (l1_deposit_field),
    .offset   (l1_deposit_offset),
    .merged   (l1_merged),
    .upper    (l1_upper)
  );

  // level 2
  transform_samples #(
    .WIDTH (14)
  ) u_samples2 (
    .clk          (clk),
    .advance      (advance),
    .in_low       (l1_out_low),
    .in_tail      (l1_out_tail),
    .in_pair_even (l1_out_pair_even),
    .in_pair_last (l1_out_pair_last),
    .in_sample    (l1_out_sample),
    .event_valid  (l2_event),
    .sample_even  (l2_even),
    .sample_odd   (l2_odd),
    .sample_next  (l2_next)
  );

  transform_level #(
    .LEVEL    (2),
    .IN_WIDTH (14),
    .H_WIDTH  (14),
    .S_WIDTH  (16),
    .F_WIDTH  (18),
    .C_WIDTH  (15),
    .LL_WIDTH (14),
    .ROWS     (16),
    .PAIRS    (32),
    .UNIT     (4),
    .WORDS    (18),
    .BASE     (32),
    .D_FIELD  (40),
    .D_UNIT   (4),
    .D_OB     (4)
  ) u_level2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .advance         (advance),
    .event_valid     (l2_event),
    .sample_even     (l2_even),
    .sample_odd      (l2_odd),
    .sample_next     (l2_next),
    .read_need       (l2_read_need),
    .read_address    (l2_read_address),
    .read_issue      (advance && l2_read_need),
    .read_word       (rb_rd_data),
    .read_ready      (1'b1),
    .read_take       (l2_read_take),
    .read_stall      (l2_read_stall),
    .vertical_valid  (l2_vertical_valid),
    .vertical_valid_next (l2_vertical_valid_next),
    .row_odd         (l2_row_odd),
    .row_one         (l2_row_one),
    .row_two         (l2_row_two),
    .row_even        (l2_row_even),
    .row_last        (l2_row_last),
    .sample_low      (l2_sample_low),
    .sample_high     (l2_sample_high),
    .first_low       (l2_first_low),
    .first_high      (l2_first_high),
    .second_low      (l2_second_low),
    .second_high     (l2_second_high),
    .new_first_low   (16'(upper_new_first_low)),
    .new_first_high  (16'(upper_new_first_high)),
    .new_second_low  (16'(upper_new_second_low)),
    .new_second_high (16'(upper_new_second_high)),
    .low_low         (16'(upper_low_low)),
    .low_high        (16'(upper_low_high)),
    .deposit_valid   (l2_deposit_valid),
    .deposit_field   (l2_deposit_field),
    .deposit_offset  (l2_deposit_offset),
    .assembly        (l2_assembly),
    .merged          (upper_merged),
    .upper           (upper_upper),
    .write_complete  (l2_write_complete),
    .write_address   (l2_write_address),
    .out_low         (l2_out_low),
    .out_tail        (l2_out_tail),
    .out_pair_even   (l2_out_pair_even),
    .out_pair_last   (l2_out_pair_last),
    .out_sample      (l2_out_sample),
    .coef_valid      (l2_coef_valid),
    .coef_valid_next (l2_coef_valid_next),
    .coef_lh         (l2_coef_lh),
    .coef_hh         (l2_coef_hh),
    .coef_hl         (l2_coef_hl),
    .coef_ll         (l2_coef_ll)
  );

  // level 3
  transform_samples #(
    .WIDTH (14)
  ) u_samples3 (
    .clk          (clk),
    .advance      (advance),
    .in_low       (l2_out_low),
    .in_tail      (l2_out_tail),
    .in_pair_even (l2_out_pair_even),
    .in_pair_last (l2_out_pair_last),
    .in_sample    (l2_out_sample),
    .event_valid  (l3_event),
    .sample_even  (l3_even),
    .sample_odd   (l3_odd),
    .sample_next  (l3_next)
  );

  transform_level #(
    .LEVEL    (3),
    .IN_WIDTH (14),
    .H_WIDTH  (15),
    .S_WIDTH  (17),
    .F_WIDTH  (20),
    .C_WIDTH  (15),
    .LL_WIDTH (14),
    .ROWS     (8),
    .PAIRS    (16),
    .UNIT     (8),
    .WORDS    (10),
    .BASE     (50),
    .D_FIELD  (40),
    .D_UNIT   (4),
    .D_OB     (4)
  ) u_level3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .advance         (advance),
    .event_valid     (l3_event),
    .sample_even     (l3_even),
    .sample_odd      (l3_odd),
    .sample_next     (l3_next),
    .read_need       (l3_read_need),
    .read_address    (l3_read_address),
    .read_issue      (prefetch_issue),
    .read_word       (prefetch_word),
    .read_ready      (prefetch_valid),
    .read_take       (l3_read_take),
    .read_stall      (l3_read_stall),
    .vertical_valid  (l3_vertical_valid),
    .vertical_valid_next (l3_vertical_valid_next),
    .row_odd         (l3_row_odd),
    .row_one         (l3_row_one),
    .row_two         (l3_row_two),
    .row_even        (l3_row_even),
    .row_last        (l3_row_last),
    .sample_low      (l3_sample_low),
    .sample_high     (l3_sample_high),
    .first_low       (l3_first_low),
    .first_high      (l3_first_high),
    .second_low      (l3_second_low),
    .second_high     (l3_second_high),
    .new_first_low   (upper_new_first_low),
    .new_first_high  (upper_new_first_high),
    .new_second_low  (upper_new_second_low),
    .new_second_high (upper_new_second_high),
    .low_low         (upper_low_low),
    .low_high        (upper_low_high),
    .deposit_valid   (l3_deposit_valid),
    .deposit_field   (l3_deposit_field),
    .deposit_offset  (l3_deposit_offset),
    .assembly        (l3_assembly),
    .merged          (upper_merged),
    .upper           (upper_upper),
    .write_complete  (l3_write_complete),
    .write_address   (l3_write_address),
    .out_low         (l3_out_low),
    .out_tail        (l3_out_tail),
    .out_pair_even   (l3_out_pair_even),
    .out_pair_last   (l3_out_pair_last),
    .out_sample      (l3_out_sample),
    .coef_valid      (l3_coef_valid),
    .coef_valid_next (l3_coef_valid_next),
    .coef_lh         (l3_coef_lh),
    .coef_hh         (l3_coef_hh),
    .coef_hl         (l3_coef_hl),
    .coef_ll         (l3_coef_ll)
  );

  // Levels 2 and 3 take turns on one pair of vertical units; their events fall in opposite cycles
  logic                    upper_select3;
  logic                    deposit_select3;
  logic                    upper_row_odd;
  logic                    upper_row_one;
  logic                    upper_row_two;
  logic                    upper_row_even;
  logic                    upper_row_last;
  logic signed [14:0]      upper_sample_low;
  logic signed [14:0]      upper_sample_high;
  logic signed [16:0]      upper_first_low;
  logic signed [16:0]      upper_first_high;
  logic signed [16:0]      upper_second_low;
  logic signed [16:0]      upper_second_high;

  // Register the selects, since they fan out to every operand bit
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      upper_select3   <= 1'b0;
      deposit_select3 <= 1'b0;
    end else if (advance) begin
      upper_select3   <= l3_vertical_valid_next;
      deposit_select3 <= l3_vertical_valid;
    end
  end

  always_comb begin
    if (upper_select3) begin
      upper_row_odd     = l3_row_odd;
      upper_row_one     = l3_row_one;
      upper_row_two     = l3_row_two;
      upper_row_even    = l3_row_even;
      upper_row_last    = l3_row_last;
      upper_sample_low  = l3_sample_low;
      upper_sample_high = l3_sample_high;
      upper_first_low   = l3_first_low;
      upper_first_high  = l3_first_high;
      upper_second_low  = l3_second_low;
      upper_second_high = l3_second_high;
    end else begin
      upper_row_odd     = l2_row_odd;
      upper_row_one     = l2_row_one;
      upper_row_two     = l2_row_two;
      upper_row_even    = l2_row_even;
      upper_row_last    = l2_row_last;
      upper_sample_low  = 15'(l2_sample_low);
      upper_sample_high = 15'(l2_sample_high);
      upper_first_low   = 17'(l2_first_low);
      upper_first_high  = 17'(l2_first_high);
      upper_second_low  = 17'(l2_second_low);
      upper_second_high = 17'(l2_second_high);
    end
  end

  // Sums stay within 18 bits at levels 2 and 3 (at most 90,917 and 107,171 by the filter bounds)
  lift_vertical #(
    .H_WIDTH (15),
    .S_WIDTH (17),
    .W       (18)
  ) u_upper_low (
    .row_odd    (upper_row_odd),
    .row_one    (upper_row_one),
    .row_two    (upper_row_two),
    .row_even   (upper_row_even),
    .row_last   (upper_row_last),
    .sample     (upper_sample_low),
    .first      (upper_first_low),
    .second     (upper_second_low),
    .new_first  (upper_new_first_low),
    .new_second (upper_new_second_low),
    .low        (upper_low_low)
  );

  lift_vertical #(
    .H_WIDTH (15),
    .S_WIDTH (17),
    .W       (18)
  ) u_upper_high (
    .row_odd    (upper_row_odd),
    .row_one    (upper_row_one),
    .row_two    (upper_row_two),
    .row_even   (upper_row_even),
    .row_last   (upper_row_last),
    .sample     (upper_sample_high),
    .first      (upper_first_high),
    .second     (upper_second_high),
    .new_first  (upper_new_first_high),
    .new_second (upper_new_second_high),
    .low        (upper_low_high)
  );

  // Assemble words of levels 2 and 3 in one unit; their deposits also fall in opposite cycles
  logic [1:0][63:0]        upper_assembly;
  logic [1:0][39:0]        upper_field;
  logic [3:0]              upper_offset;

  assign upper_assembly  = deposit_select3 ? l3_assembly : l2_assembly;
  assign upper_field     = deposit_select3 ? l3_deposit_field : l2_deposit_field;
  assign upper_offset    = deposit_select3 ? l3_deposit_offset : l2_deposit_offset;

  transform_deposit #(
    .FIELD (40),
    .UNIT  (4),
    .OB    (4)
  ) u_upper_deposit (
    .assembly (upper_assembly),
    .field    (upper_field),
    .offset   (upper_offset),
    .merged   (upper_merged),
    .upper    (upper_upper)
  );

  // Read with the step for levels 1 and 2, repeating the read while the step waits so that the
  // word is on the read port whenever the step moves. Level 3 prefetches one word into free cycles.
  assign read_stall    = l3_read_stall;
  assign exact_need    = l1_read_need || l2_read_need;
  assign exact_address = l1_read_need ? l1_read_address : l2_read_address;
  assign exact_issue   = advance && exact_need;
  assign exact_repeat  = !advance && exact_pending && !(read_stall && prefetch_want);
  assign prefetch_want = running && !prefetch_return && (!prefetch_valid || (advance && l3_read_take));
  assign prefetch_issue = prefetch_want && !exact_issue && !exact_repeat;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      exact_pending <= 1'b0;
    end else if (advance) begin
      exact_pending <= exact_need;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      exact_address_held <= exact_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      prefetch_return <= 1'b0;
    end else begin
      prefetch_return <= prefetch_issue;
    end
  end

  assign rb_rd_en = {2{exact_issue || exact_repeat || prefetch_issue}};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (exact_issue) begin
        rb_rd_addr[r] = exact_address;
      end else if (exact_repeat) begin
        rb_rd_addr[r] = exact_address_held;
      end else begin
        rb_rd_addr[r] = l3_read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_return) begin
      prefetch_word <= rb_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      prefetch_valid <= 1'b0;
    end else if (prefetch_return) begin
      prefetch_valid <= 1'b1;
    end else if (advance && l3_read_take) begin
      prefetch_valid <= 1'b0;
    end
  end

  // Write level 1 with the step. A level-2 or level-3 word is written with the step too, unless
  // level 1 writes, in which case it waits in the pending word for a free cycle.
  logic             upper_complete;
  logic             level1_write;
  logic             upper_write;
  logic             pending_load;
  logic             pending_valid;
  logic             pending_write;
  logic [5:0]       pending_address;
  logic [1:0][63:0] pending_word;
  logic [5:0]       upper_address;

  assign upper_complete = l2_write_complete || l3_write_complete;
  assign upper_address  = l3_write_complete ? l3_write_address : l2_write_address;
  assign level1_write   = advance && l1_write_complete;
  assign upper_write    = advance && upper_complete && !l1_write_complete;
  assign pending_load   = advance && upper_complete && l1_write_complete;
  assign pending_write  = pending_valid && !level1_write && !upper_write;
  assign write_stall    = pending_valid && upper_complete && l1_write_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (pending_write) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_address <= upper_address;
      pending_word    <= upper_merged;
    end
  end

  assign rb_wr_en = {2{level1_write || upper_write || pending_write}};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (level1_write) begin
        rb_wr_addr[r] = l1_write_address;
        rb_wr_data[r] = l1_merged[r];
      end else if (upper_write) begin
        rb_wr_addr[r] = upper_address;
        rb_wr_data[r] = upper_merged[r];
      end else begin
        rb_wr_addr[r] = pending_address;
        rb_wr_data[r] = pending_word[r];
      end
    end
  end

  // Delay level 1 and 2 coefficients to the step of level 3
  logic [5:0][2:0]       delay1_valid;
  logic [5:0][2:0][13:0] delay1_value;
  logic [2:0][2:0]       delay2_valid;
  logic [2:0][2:0][14:0] delay2_value;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      delay1_valid <= '0;
      delay2_valid <= '0;
    end else if (advance) begin
      delay1_valid <= {delay1_valid[4:0], l1_coef_valid[2:0]};
      delay2_valid <= {delay2_valid[1:0], l2_coef_valid[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      delay1_value <= {delay1_value[4:0], {l1_coef_hl, l1_coef_hh, l1_coef_lh}};
      delay2_value <= {delay2_value[1:0], {l2_coef_hl, l2_coef_hh, l2_coef_lh}};
    end
  end

  // bundle of one step
  logic [9:0]       slot_valid;
  logic [9:0]       next_valid;
  logic [9:0][15:0] slot_value;

  assign slot_valid = {l3_coef_valid, delay2_valid[2], delay1_valid[5]};
  assign next_valid = {l3_coef_valid_next, delay2_valid[1], delay1_valid[4]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot_value[i]     = 16'(signed'(delay1_value[5][i]));
      slot_value[3 + i] = 16'(signed'(delay2_value[2][i]));
    end
    slot_value[6] = 16'(l3_coef_lh);
    slot_value[7] = 16'(l3_coef_hh);
    slot_value[8] = 16'(l3_coef_hl);
    slot_value[9] = 16'(l3_coef_ll);
  end

  transform_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .advance     (advance),
    .next_valid  (next_valid),
    .slot_valid  (slot_valid),
    .slot_value  (slot_value),
    .slot_last   (step == 12'(LAST_STEP + DELAY)),
    .bundle_done (bundle_done),
    .coef_valid  (coef_valid),
    .coef_value  (coef_value),
    .coef_band   (coef_band),
    .coef_last   (coef_last),
    .coef_ready  (coef_ready)
  );

endmodule
