// Column stage

module column_stage #(
  parameter int NUM_ENGINES = 8,
  parameter int COLUMN      = 0
) (
  input  logic                         clk,

  // Reset, in step with the stream
  input  logic                         rst_n_west,
  output logic                         rst_n_east,

  // Stream and index reads, west to east
  input  logic                         st_valid_west,
  input  logic [2:0]                   st_tag_west,
  input  logic [191:0]                 st_data_west,
  input  logic                         st_head_west,
  input  logic [2:0]                   st_head_tag_west,
  input  logic [11:0]                  st_head_tile_west,
  input  logic                         frame_start_west,
  input  logic                         flush_west,
  input  logic [15:0]                  frame_num_west,
  input  logic                         bist_start_west,
  input  logic                         bist_abort_west,
  input  logic                         ix_rd_west,
  input  logic [2:0]                   ix_engine_west,
  input  logic [7:0]                   ix_addr_west,
  output logic                         st_valid_east,
  output logic [2:0]                   st_tag_east,
  output logic [191:0]                 st_data_east,
  output logic                         st_head_east,
  output logic [2:0]                   st_head_tag_east,
  output logic [11:0]                  st_head_tile_east,
  output logic                         frame_start_east,
  output logic                         flush_east,
  output logic [15:0]                  frame_num_east,
  output logic                         bist_start_east,
  output logic                         bist_abort_east,
  output logic                         ix_rd_east,
  output logic [2:0]                   ix_engine_east,
  output logic [7:0]                   ix_addr_east,

  // Drain and index beats, west to east, on one data bus
  input  logic                         dr_valid_west,
  input  logic                         dr_desc_west,
  input  logic [255:0]                 dr_data_west,
  output logic                         dr_valid_east,
  output logic                         dr_desc_east,
  output logic [255:0]                 dr_data_east,
  input  logic                         ix_valid_west,
  output logic                         ix_valid_east,

  // Credits, east to west
  input  logic [NUM_ENGINES-1:0]       cmd_credit_east,
  input  logic [NUM_ENGINES-1:0]       pix_credit_east,
  output logic [NUM_ENGINES-1:0]       cmd_credit_west,
  output logic [NUM_ENGINES-1:0]       pix_credit_west,
  input  logic                         dr_credit_east,
  input  logic [2:0]                   dr_credit_engine_east,
  output logic                         dr_credit_west,
  output logic [2:0]                   dr_credit_engine_west,

  // Allocator, drain requests, status and BIST, index 0 north and 1 south
  input  logic [1:0]                   al_gnt_in,
  input  logic [23:0]                  al_offset_in,
  output logic [1:0]                   al_req_out,
  output logic [1:0][7:0]              al_rows_out,
  output logic [1:0]                   dr_req_out,
  output logic [1:0][7:0]              dr_rows_out,
  output logic [1:0]                   sts_idle_out,
  output logic [1:0][9:0]              sts_entries_out,
  output logic [1:0]                   bist_busy_out,
  output logic [1:0]                   bist_done_out,
  output logic [1:0][6:0]              bist_fail_out,

  // Engine pins, index 0 north and 1 south
  output logic [1:0]                   eng_ix_rd,
  output logic [1:0]                   eng_dr_credit,
  output logic [1:0]                   eng_al_gnt,
  output logic [23:0]                  eng_al_offset,
  input  logic [1:0]                   eng_cmd_credit,
  input  logic [1:0]                   eng_pix_credit,
  input  logic [1:0]                   eng_al_req,
  input  logic [1:0][7:0]              eng_al_rows,
  input  logic [1:0]                   eng_dr_req,
  input  logic [1:0][7:0]              eng_dr_rows,
  input  logic [1:0]                   eng_dr_valid,
  input  logic [1:0]                   eng_dr_desc,
  input  logic [1:0][255:0]            eng_dr_data,
  input  logic [1:0]                   eng_ix_valid,
  input  logic [1:0][127:0]            eng_ix_data,
  input  logic [1:0]                   eng_sts_idle,
  input  logic [1:0][9:0]              eng_sts_entries,
  input  logic [1:0]                   eng_bist_busy,
  input  logic [1:0]                   eng_bist_done,
  input  logic [1:0][6:0]              eng_bist_fail
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + NUM_ENGINES / 2;

  logic [NUM_ENGINES-1:0] own_cmd_credit;
  logic [NUM_ENGINES-1:0] own_pix_credit;

  // Pass the reset on in step with the stream
  always_ff @(posedge clk) begin
    rst_n_east <= rst_n_west;
  end

  // Register the stream
  always_ff @(posedge clk) begin
    if (!rst_n_west) begin
      st_valid_east    <= 1'b0;
      st_head_east     <= 1'b0;
      frame_start_east <= 1'b0;
      flush_east       <= 1'b0;
      bist_start_east  <= 1'b0;
      bist_abort_east  <= 1'b0;
      ix_rd_east       <= 1'b0;
      eng_ix_rd        <= '0;
    end else begin
      st_valid_east    <= st_valid_west;
      st_head_east     <= st_head_west;
      frame_start_east <= frame_start_west;
      flush_east       <= flush_west;
      bist_start_east  <= bist_start_west;
      bist_abort_east  <= bist_abort_west;
      ix_rd_east       <= ix_rd_west;
      eng_ix_rd[0]     <= ix_rd_west && (int'(ix_engine_west) == NORTH);
      eng_ix_rd[1]     <= ix_rd_west && (int'(ix_engine_west) == SOUTH);
    end
  end

  always_ff @(posedge clk) begin
    st_tag_east       <= st_tag_west;
    st_data_east      <= st_data_west;
    st_head_tag_east  <= st_head_tag_west;
    st_head_tile_east <= st_head_tile_west;
    ix_engine_east    <= ix_engine_west;
    ix_addr_east      <= ix_addr_west;
    frame_num_east    <= frame_num_west;
  end

  // Merge drain beats and index words into the stream from the west
  // Only the granted engine sends drain beats and only the engine being read sends an index word,
  // so the valid bits select. Index words are read only while no tile drains, so they share the
  // low half of the drain data bus. Data from the west is already zero when it is not valid.
  always_ff @(posedge clk) begin
    if (!rst_n_west) begin
      dr_valid_east <= 1'b0;
      ix_valid_east <= 1'b0;
    end else begin
      dr_valid_east <= dr_valid_west || (|eng_dr_valid);
      ix_valid_east <= ix_valid_west || (|eng_ix_valid);
    end
  end

  always_ff @(posedge clk) begin
    dr_desc_east <= dr_desc_west
                    | (eng_dr_valid[0] & eng_dr_desc[0])
                    | (eng_dr_valid[1] & eng_dr_desc[1]);
    dr_data_east <= dr_data_west
                    | ({256{eng_dr_valid[0]}} & eng_dr_data[0])
                    | ({256{eng_dr_valid[1]}} & eng_dr_data[1])
                    | {128'd0, {128{eng_ix_valid[0]}} & eng_ix_data[0]}
                    | {128'd0, {128{eng_ix_valid[1]}} & eng_ix_data[1]};
  end

  // Add this column's credits to those from the east
  assign own_cmd_credit = (NUM_ENGINES'(eng_cmd_credit[0]) << NORTH) | (NUM_ENGINES'(eng_cmd_credit[1]) << SOUTH);
  assign own_pix_credit = (NUM_ENGINES'(eng_pix_credit[0]) << NORTH) | (NUM_ENGINES'(eng_pix_credit[1]) << SOUTH);

  always_ff @(posedge clk) begin
    if (!rst_n_west) begin
      cmd_credit_west <= '0;
      pix_credit_west <= '0;
      dr_credit_west  <= 1'b0;
      eng_dr_credit   <= '0;
    end else begin
      cmd_credit_west  <= cmd_credit_east | own_cmd_credit;
      pix_credit_west  <= pix_credit_east | own_pix_credit;
      dr_credit_west   <= dr_credit_east;
      eng_dr_credit[0] <= dr_credit_east && (int'(dr_credit_engine_east) == NORTH);
      eng_dr_credit[1] <= dr_credit_east && (int'(dr_credit_engine_east) == SOUTH);
    end
  end

  always_ff @(posedge clk) begin
    dr_credit_engine_west <= dr_credit_engine_east;
  end

  // Register requests and status from the engines
  always_ff @(posedge clk) begin
    if (!rst_n_west) begin
      al_req_out    <= '0;
      dr_req_out    <= '0;
      sts_idle_out  <= '0;
      bist_busy_out <= '0;
      bist_done_out <= '0;
    end else begin
      al_req_out    <= eng_al_req;
      dr_req_out    <= eng_dr_req;
      sts_idle_out  <= eng_sts_idle;
      bist_busy_out <= eng_bist_busy;
      bist_done_out <= eng_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    al_rows_out     <= eng_al_rows;
    dr_rows_out     <= eng_dr_rows;
    sts_entries_out <= eng_sts_entries;
    bist_fail_out   <= eng_bist_fail;
  end

  // Register grants to the engines
  always_ff @(posedge clk) begin
    if (!rst_n_west) begin
      eng_al_gnt <= '0;
    end else begin
      eng_al_gnt <= al_gnt_in;
    end
  end

  // Capture the offset only with this column's grant
  // The enable keeps the four columns' offset registers distinct, so synthesis cannot merge them
  // into one register that drives every engine across the die.
  always_ff @(posedge clk) begin
    if (|al_gnt_in) begin
      eng_al_offset <= al_offset_in;
    end
  end

endmodule
