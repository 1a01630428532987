// Index merge unit

module merge_unit #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Frame control
  input  logic                        start,
  input  logic [12:0]                 tiles,
  input  logic [10:0]                 table_beats,
  output logic                        table_done,
  output logic                        done,
  output logic [12:0]                 missing,
  output logic [12:0]                 duplicate,

  // Header fields
  input  logic [15:0]                 frame_num,
  input  logic [5:0]                  tiles_across,
  input  logic [6:0]                  tiles_down,
  input  logic [15:0]                 dropped,
  output logic                        drop_clear,
  input  logic [23:0]                 end_offset,
  input  logic [2:0]                  reason,

  // Index read-out
  input  logic [NUM_ENGINES-1:0][9:0] entries,
  output logic                        ix_rd,
  output logic [2:0]                  ix_engine,
  output logic [7:0]                  ix_addr,
  input  logic                        ix_valid,
  input  logic [127:0]                ix_data,

  // Writer port
  input  logic                        rec_ready,
  input  logic                        space,
  input  logic                        quiet,
  output logic                        rec_start,
  output logic                        rec_header,
  output logic                        lane_valid,
  output logic [63:0]                 lane_data
);

  localparam int          TOKENS = 4;
  localparam logic [31:0] MAGIC  = 32'h3145_5752;

  typedef enum logic [2:0] {
    MERGE_IDLE   = 3'd0,
    MERGE_OPEN   = 3'd1,
    MERGE_STEP   = 3'd2,
    MERGE_DRAIN  = 3'd3,
    MERGE_QUIET  = 3'd4,
    MERGE_HEADER = 3'd5,
    MERGE_FINISH = 3'd6
  } state_t;

  // Each engine holds the tile number of its next unread index entry
  typedef enum logic [1:0] {
    HEAD_NONE  = 2'd0,
    HEAD_EMPTY = 2'd1,
    HEAD_PEND  = 2'd2,
    HEAD_READY = 2'd3
  } head_t;

  // Every index read and every table entry leaves a token, in order
  typedef enum logic [1:0] {
    TOKEN_REFILL  = 2'd0,
    TOKEN_ENTRY   = 2'd1,
    TOKEN_MISSING = 2'd2,
    TOKEN_PAD     = 2'd3
  } kind_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] engine;
    logic       half;
    logic       dup;
  } token_t;

  state_t                        state;
  logic [12:0]                   tile;
  logic [1:0]                    lanes;
  logic [1:0]                    header_lane;
  logic                          act;
  logic [NUM_ENGINES-1:0]        match_q;

  logic [9:0]                    head_index [NUM_ENGINES];
  logic [NUM_ENGINES-1:0][11:0]  head_tile;
  head_t [NUM_ENGINES-1:0]       head;

  token_t [TOKENS-1:0]           token;
  logic [1:0]                    token_head;
  logic [1:0]                    token_tail;
  logic [2:0]                    token_count;
  token_t                        token_out;
  token_t                        token_in;
  logic                          push;
  logic                          pop;
  logic                          room;

  logic [NUM_ENGINES-1:0]        match;
  logic                          all_ready;
  logic                          step_fire;
  logic                          pad_fire;
  logic [2:0]                    winner;
  logic [8:0]                    winner_index;
  logic                          winner_half;
  logic                          fill_half;
  logic                          several;
  logic                          fill;
  logic [2:0]                    fill_engine;
  logic                          fill_found;
  logic [9:0]                    fill_index;
  logic                          fill_read;
  logic                          returned;
  logic [43:0]                   half_data;
  logic                          ret_valid;
  logic [2:0]                    ret_engine;
  logic [11:0]                   ret_tile;
  logic                          behind;
  logic [63:0]                   entry;
  logic [63:0]                   header_word;

  // Token FIFO
  assign token_out = token[token_head];
  assign room      = token_count < 3'(TOKENS);
  assign pop       = (token_count != '0)
                     && (((token_out.kind != TOKEN_REFILL) && (token_out.kind != TOKEN_ENTRY)) || ix_valid);

  always_ff @(posedge clk) begin
    if (push) begin
      token[token_tail] <= token_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_head  <= '0;
      token_tail  <= '0;
      token_count <= '0;
    end else begin
      if (push) begin
        token_tail <= token_tail + 2'd1;
      end
      if (pop) begin
        token_head <= token_head + 2'd1;
      end
      token_count <= token_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Compare the head tiles with the current tile number
  always_comb begin
    all_ready = 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      match[e] = (head[e] == HEAD_READY) && ({1'b0, head_tile[e]} == tile);
      if ((head[e] == HEAD_EMPTY) || (head[e] == HEAD_PEND)) begin
        all_ready = 1'b0;
      end
    end
  end

  // Decide one tile once every head is known
  assign step_fire = act && room && space;
  assign pad_fire  = (state == MERGE_STEP) && (tile == tiles) && (lanes != '0) && room && space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act <= 1'b0;
    end else if (act) begin
      act <= !step_fire;
    end else begin
      act <= (state == MERGE_STEP) && (tile != tiles) && all_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!act) begin
      match_q <= match;
    end
  end

  always_comb begin
    winner       = '0;
    winner_index = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (match_q[e]) begin
        winner       = 3'(e);
        winner_index = head_index[e][8:0];
      end
    end
  end

  assign several = (match_q & (match_q - 1'b1)) != '0;

  // Read the next entry of an engine whose head is empty
  always_comb begin
    fill_engine = '0;
    fill_found  = 1'b0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (head[e] == HEAD_EMPTY) begin
        fill_engine = 3'(e);
        fill_found  = 1'b1;
      end
    end
    fill_index = head_index[fill_engine];
  end

  assign fill      = (state == MERGE_STEP) && !act && !pad_fire && fill_found && room;
  assign fill_read = fill && (fill_index < entries[fill_engine]);

  // Push one token a cycle
  assign fill_half   = fill_index[0];
  assign winner_half = winner_index[0];

  always_comb begin
    push     = 1'b0;
    token_in = {TOKEN_REFILL, fill_engine, fill_half, 1'b0};
    if (step_fire) begin
      push = 1'b1;
      if (|match_q) begin
        token_in = {TOKEN_ENTRY, winner, winner_half, several};
      end else begin
        token_in = {TOKEN_MISSING, 3'd0, 1'b0, 1'b0};
      end
    end else if (pad_fire) begin
      push     = 1'b1;
      token_in = {TOKEN_PAD, 3'd0, 1'b0, 1'b0};
    end else if (fill_read) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ix_rd <= 1'b0;
    end else begin
      ix_rd <= (step_fire && (|match_q)) || fill_read;
    end
  end

  always_ff @(posedge clk) begin
    ix_engine <= step_fire ? winner : fill_engine;
    ix_addr   <= step_fire ? winner_index[8:1] : fill_index[8:1];
  end

  // Register a returned head
  assign half_data = token_out.half ? ix_data[107:64] : ix_data[43:0];
  assign returned  = pop && (token_out.kind == TOKEN_REFILL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= returned;
    end
  end

  always_ff @(posedge clk) begin
    ret_engine <= token_out.engine;
    ret_tile   <= half_data[11:0];
  end

  // Take the head, skipping an entry behind the current tile
  // Such an entry was logged twice by one engine or out of order. No tile is decided while a read
  // is pending, so the current tile number is the right reference.
  assign behind = {1'b0, ret_tile} < tile;

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        head[e]       <= HEAD_NONE;
        head_index[e] <= '0;
      end else if (start) begin
        head[e]       <= HEAD_EMPTY;
        head_index[e] <= '0;
      end else if (ret_valid && (int'(ret_engine) == e)) begin
        head[e] <= behind ? HEAD_EMPTY : HEAD_READY;
        if (behind) begin
          head_index[e] <= head_index[e] + 10'd1;
        end
      end else if (fill && (int'(fill_engine) == e)) begin
        head[e] <= fill_read ? HEAD_PEND : HEAD_NONE;
      end else if (step_fire && match_q[e]) begin
        head[e]       <= HEAD_EMPTY;
        head_index[e] <= head_index[e] + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (ret_valid && (int'(ret_engine) == e)) begin
        head_tile[e] <= ret_tile;
      end
    end
  end

  // Form table and header lanes
  assign entry = {27'd0, token_out.dup, 1'b0, token_out.engine, half_data[43:36], half_data[35:12]};

  always_comb begin
    case (header_lane)
      2'd0:    header_word = {{1'd0, tiles_down}, {2'd0, tiles_across}, frame_num, MAGIC};
      2'd1:    header_word = {dropped, {3'd0, duplicate}, {3'd0, missing}, {3'd0, tiles}};
      2'd2:    header_word = {32'd0, {5'd0, reason}, end_offset};
      default: header_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= (pop && (token_out.kind != TOKEN_REFILL)) || (state == MERGE_HEADER);
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE_HEADER) begin
      lane_data <= header_word;
    end else if (token_out.kind == TOKEN_ENTRY) begin
      lane_data <= entry;
    end else if (token_out.kind == TOKEN_MISSING) begin
      lane_data <= 64'h0000_0008_0000_0000;
    end else begin
      lane_data <= '0;
    end
  end

  assign drop_clear = (state == MERGE_HEADER) && (header_lane == 2'd1);

  // Sequence the table, then the header once every earlier write has its response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= MERGE_IDLE;
      tile        <= '0;
      lanes       <= '0;
      header_lane <= '0;
      missing     <= '0;
      duplicate   <= '0;
      rec_start   <= 1'b0;
      rec_header  <= 1'b0;
      table_done  <= 1'b0;
      done        <= 1'b0;
    end else begin
      rec_start  <= 1'b0;
      table_done <= 1'b0;
      done       <= 1'b0;
      if (step_fire) begin
        tile  <= tile + 13'd1;
        lanes <= lanes + 2'd1;
        if (!(|match_q)) begin
          missing <= missing + 13'd1;
        end else if (several) begin
          duplicate <= duplicate + 13'd1;
        end
      end
      if (pad_fire) begin
        lanes <= lanes + 2'd1;
      end
      case (state)
        MERGE_IDLE: begin
          if (start) begin
            state     <= MERGE_OPEN;
            tile      <= '0;
            lanes     <= '0;
            missing   <= '0;
            duplicate <= '0;
          end
        end
        MERGE_OPEN: begin
          if (table_beats == '0) begin
            state <= MERGE_DRAIN;
          end else if (rec_ready) begin
            rec_start  <= 1'b1;
            rec_header <= 1'b0;
            state      <= MERGE_STEP;
          end
        end
        MERGE_STEP: begin
          if ((tile == tiles) && (lanes == '0)) begin
            state <= MERGE_DRAIN;
          end
        end
        MERGE_DRAIN: begin
          if ((token_count == '0) && !lane_valid && rec_ready && !rec_start) begin
            table_done <= 1'b1;
            state      <= MERGE_QUIET;
          end
        end
        MERGE_QUIET: begin
          if (quiet) begin
            rec_start   <= 1'b1;
            rec_header  <= 1'b1;
            header_lane <= '0;
            state       <= MERGE_HEADER;
          end
        end
        MERGE_HEADER: begin
          header_lane <= header_lane + 2'd1;
          if (header_lane == 2'd3) begin
            state <= MERGE_FINISH;
          end
        end
        MERGE_FINISH: begin
          if (quiet && !lane_valid) begin
            done  <= 1'b1;
            state <= MERGE_IDLE;
          end
        end
        default: begin
          state <= MERGE_IDLE;
        end
      endcase
    end
  end

endmodule
