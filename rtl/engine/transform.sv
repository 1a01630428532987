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

  // Steps 0 to 2,112 enter the pipeline; the bundle of step t leaves ten steps later
  localparam int LAST_STEP   = 2112;
  localparam int PIXEL_STEPS = 2048;
  localparam int DELAY       = 10;

  logic        clear;
  logic        running;
  logic [11:0] step;
  logic        advance;
  logic        need_pixel;
  logic        bundle_done;
  logic        output_empty;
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

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      step <= '0;
    end else if (advance) begin
      step <= step + 12'd1;
    end
  end

  assign need_pixel = (step < 12'(PIXEL_STEPS));
  assign advance    = running && bundle_done && (pix_valid || !need_pixel) && !read_stall && !write_stall;
  assign pix_pop    = advance && need_pixel && (step[2:0] == 3'd7);
  assign busy       = running || !output_empty;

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
    if (advance) begin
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
      level1_event <= (step != '0) && (step <= 12'(LAST_STEP));
    end
  end

  // row buffer read data: exact reads land in the hold register, prefetches in the level-3 word
  logic [1:0][63:0] read_hold;
  logic [1:0][63:0] read_data;
  logic [1:0][63:0] prefetch_word;
  logic             prefetch_valid;
  logic             exact_return;
  logic             prefetch_return;
  logic             exact_issue;
  logic             prefetch_issue;

  // levels
  logic                    l1_read_need;
  logic [5:0]              l1_read_address;
  logic                    l1_read_take;
  logic                    l1_read_stall;
  logic                    l1_write_complete;
  logic [5:0]              l1_write_address;
  logic [1:0][63:0]        l1_write_word;
  logic                    l1_out_valid;
  logic [5:0]              l1_out_pair;
  logic                    l1_out_low;
  logic                    l1_out_tail;
  logic signed [13:0]      l1_out_sample;
  logic [3:0]              l1_coef_valid;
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
  logic                    l2_write_complete;
  logic [5:0]              l2_write_address;
  logic [1:0][63:0]        l2_write_word;
  logic                    l2_out_valid;
  logic [5:0]              l2_out_pair;
  logic                    l2_out_low;
  logic                    l2_out_tail;
  logic signed [15:0]      l2_out_sample;
  logic [3:0]              l2_coef_valid;
  logic signed [14:0]      l2_coef_lh;
  logic signed [14:0]      l2_coef_hh;
  logic signed [14:0]      l2_coef_hl;
  logic signed [14:0]      l2_coef_ll;

  logic                    l3_event;
  logic signed [15:0]      l3_even;
  logic signed [15:0]      l3_odd;
  logic signed [15:0]      l3_next;
  logic                    l3_read_need;
  logic [5:0]              l3_read_address;
  logic                    l3_read_take;
  logic                    l3_read_stall;
  logic                    l3_write_complete;
  logic [5:0]              l3_write_address;
  logic [1:0][63:0]        l3_write_word;
  logic                    l3_out_valid;
  logic [5:0]              l3_out_pair;
  logic                    l3_out_low;
  logic                    l3_out_tail;
  logic signed [15:0]      l3_out_sample;
  logic [3:0]              l3_coef_valid;
  logic signed [15:0]      l3_coef_lh;
  logic signed [15:0]      l3_coef_hh;
  logic signed [15:0]      l3_coef_hl;
  logic signed [15:0]      l3_coef_ll;

  transform_level #(
    .LEVEL    (1),
    .IN_WIDTH (12),
    .H_WIDTH  (14),
    .S_WIDTH  (16),
    .C_WIDTH  (14),
    .LL_WIDTH (14),
    .ROWS     (32),
    .PAIRS    (64),
    .UNIT     (32),
    .WORDS    (32),
    .BASE     (0)
  ) u_level1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .advance        (advance),
    .event_valid    (level1_event),
    .sample_even    (previous_even),
    .sample_odd     (previous_odd),
    .sample_next    (level1_wrap ? previous_even : current_even),
    .read_need      (l1_read_need),
    .read_address   (l1_read_address),
    .read_word      (read_data),
    .read_ready     (1'b1),
    .read_issue     (advance && l1_read_need),
    .read_take      (l1_read_take),
    .read_stall     (l1_read_stall),
    .write_complete (l1_write_complete),
    .write_address  (l1_write_address),
    .write_word     (l1_write_word),
    .out_valid      (l1_out_valid),
    .out_pair       (l1_out_pair),
    .out_low        (l1_out_low),
    .out_tail       (l1_out_tail),
    .out_sample     (l1_out_sample),
    .coef_valid     (l1_coef_valid),
    .coef_lh        (l1_coef_lh),
    .coef_hh        (l1_coef_hh),
    .coef_hl        (l1_coef_hl),
    .coef_ll        (l1_coef_ll)
  );

  transform_samples #(
    .WIDTH (14),
    .PAIRS (64)
  ) u_samples2 (
    .clk         (clk),
    .advance     (advance),
    .in_low      (l1_out_low),
    .in_tail     (l1_out_tail),
    .in_pair     (l1_out_pair),
    .in_sample   (l1_out_sample),
    .event_valid (l2_event),
    .sample_even (l2_even),
    .sample_odd  (l2_odd),
    .sample_next (l2_next)
  );

  transform_level #(
    .LEVEL    (2),
    .IN_WIDTH (14),
    .H_WIDTH  (16),
    .S_WIDTH  (18),
    .C_WIDTH  (15),
    .LL_WIDTH (16),
    .ROWS     (16),
    .PAIRS    (32),
    .UNIT     (4),
    .WORDS    (18),
    .BASE     (32)
  ) u_level2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .advance        (advance),
    .event_valid    (l2_event),
    .sample_even    (l2_even),
    .sample_odd     (l2_odd),
    .sample_next    (l2_next),
    .read_need      (l2_read_need),
    .read_address   (l2_read_address),
    .read_word      (read_data),
    .read_ready     (1'b1),
    .read_issue     (advance && l2_read_need),
    .read_take      (l2_read_take),
    .read_stall     (l2_read_stall),
    .write_complete (l2_write_complete),
    .write_address  (l2_write_address),
    .write_word     (l2_write_word),
    .out_valid      (l2_out_valid),
    .out_pair       (l2_out_pair),
    .out_low        (l2_out_low),
    .out_tail       (l2_out_tail),
    .out_sample     (l2_out_sample),
    .coef_valid     (l2_coef_valid),
    .coef_lh        (l2_coef_lh),
    .coef_hh        (l2_coef_hh),
    .coef_hl        (l2_coef_hl),
    .coef_ll        (l2_coef_ll)
  );

  transform_samples #(
    .WIDTH (16),
    .PAIRS (32)
  ) u_samples3 (
    .clk         (clk),
    .advance     (advance),
    .in_low      (l2_out_low),
    .in_tail     (l2_out_tail),
    .in_pair     (l2_out_pair),
    .in_sample   (l2_out_sample),
    .event_valid (l3_event),
    .sample_even (l3_even),
    .sample_odd  (l3_odd),
    .sample_next (l3_next)
  );

  transform_level #(
    .LEVEL    (3),
    .IN_WIDTH (16),
    .H_WIDTH  (18),
    .S_WIDTH  (20),
    .C_WIDTH  (16),
    .LL_WIDTH (16),
    .ROWS     (8),
    .PAIRS    (16),
    .UNIT     (8),
    .WORDS    (10),
    .BASE     (50)
  ) u_level3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .advance        (advance),
    .event_valid    (l3_event),
    .sample_even    (l3_even),
    .sample_odd     (l3_odd),
    .sample_next    (l3_next),
    .read_need      (l3_read_need),
    .read_address   (l3_read_address),
    .read_word      (prefetch_word),
    .read_ready     (prefetch_valid),
    .read_issue     (prefetch_issue),
    .read_take      (l3_read_take),
    .read_stall     (l3_read_stall),
    .write_complete (l3_write_complete),
    .write_address  (l3_write_address),
    .write_word     (l3_write_word),
    .out_valid      (l3_out_valid),
    .out_pair       (l3_out_pair),
    .out_low        (l3_out_low),
    .out_tail       (l3_out_tail),
    .out_sample     (l3_out_sample),
    .coef_valid     (l3_coef_valid),
    .coef_lh        (l3_coef_lh),
    .coef_hh        (l3_coef_hh),
    .coef_hl        (l3_coef_hl),
    .coef_ll        (l3_coef_ll)
  );

  // Issue the exact read of level 1 or 2 with the step; level 3 prefetches into a free cycle
  assign read_stall     = l3_read_stall;
  assign exact_issue    = advance && (l1_read_need || l2_read_need);
  assign prefetch_issue = running && !prefetch_return && !exact_issue &&
                          (!prefetch_valid || (advance && l3_read_take));

  assign rb_rd_en = {2{exact_issue || prefetch_issue}};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (!exact_issue) begin
        rb_rd_addr[r] = l3_read_address;
      end else if (l1_read_need) begin
        rb_rd_addr[r] = l1_read_address;
      end else begin
        rb_rd_addr[r] = l2_read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      exact_return    <= 1'b0;
      prefetch_return <= 1'b0;
    end else begin
      exact_return    <= exact_issue;
      prefetch_return <= prefetch_issue;
    end
  end

  // Hold exact read data for the rest of the step, since the macro keeps it for one cycle only
  always_ff @(posedge clk) begin
    if (exact_return) begin
      read_hold <= rb_rd_data;
    end
  end

  assign read_data = exact_return ? rb_rd_data : read_hold;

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

  // Write levels 1 and 3 with the step; level 2, and level 3 when level 1 writes, go through one
  // pending word that takes any free cycle
  logic             level1_write;
  logic             level3_write;
  logic             pending_load;
  logic             pending_from2;
  logic             pending_valid;
  logic             pending_write;
  logic [5:0]       pending_address;
  logic [1:0][63:0] pending_word;

  assign level1_write  = advance && l1_write_complete;
  assign level3_write  = advance && l3_write_complete && !l1_write_complete;
  assign pending_from2 = l2_write_complete;
  assign pending_load  = advance && (l2_write_complete || (l3_write_complete && l1_write_complete));
  assign pending_write = pending_valid && !level1_write && !level3_write;
  assign write_stall   = pending_valid && (l1_write_complete || l3_write_complete) &&
                         (l2_write_complete || (l3_write_complete && l1_write_complete));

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
      pending_address <= pending_from2 ? l2_write_address : l3_write_address;
      pending_word    <= pending_from2 ? l2_write_word : l3_write_word;
    end
  end

  assign rb_wr_en = {2{level1_write || level3_write || pending_write}};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (level1_write) begin
        rb_wr_addr[r] = l1_write_address;
        rb_wr_data[r] = l1_write_word[r];
      end else if (level3_write) begin
        rb_wr_addr[r] = l3_write_address;
        rb_wr_data[r] = l3_write_word[r];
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
  logic [9:0][15:0] slot_value;

  assign slot_valid = {l3_coef_valid, delay2_valid[2], delay1_valid[5]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot_value[i]     = 16'(signed'(delay1_value[5][i]));
      slot_value[3 + i] = 16'(signed'(delay2_value[2][i]));
    end
    slot_value[6] = l3_coef_lh;
    slot_value[7] = l3_coef_hh;
    slot_value[8] = l3_coef_hl;
    slot_value[9] = l3_coef_ll;
  end

  transform_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .advance     (advance),
    .slot_valid  (slot_valid),
    .slot_value  (slot_value),
    .slot_last   (step == 12'(LAST_STEP + DELAY)),
    .bundle_done (bundle_done),
    .empty       (output_empty),
    .coef_valid  (coef_valid),
    .coef_value  (coef_value),
    .coef_band   (coef_band),
    .coef_last   (coef_last),
    .coef_ready  (coef_ready)
  );

endmodule
