// Drain control

module drain_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic [2:0]          engine_id,

  // a tile header was written
  input  logic                tile_done,

  // tile buffer reads
  output logic                read_req,
  output logic [7:0]          read_row,
  output logic                read_free,
  input  logic                read_grant,
  input  logic [3:0][63:0]    tb_rdata,

  // rows kept over a flush
  output logic [7:0]          keep_end,
  output logic [7:0]          keep_rows,

  // offset allocation
  output logic                al_req,
  output logic [7:0]          rows,
  input  logic                al_gnt,
  input  logic [23:0]         al_offset,

  // index entry
  output logic                log_valid,
  output logic [11:0]         tile,
  output logic [23:0]         offset,
  input  logic                log_ready,

  // drain beats
  output logic                dr_req,
  input  logic                dr_credit,
  output logic                dr_valid,
  output logic                dr_desc,
  output logic [255:0]        dr_data,

  output logic                idle
);

  typedef enum logic [2:0] {
    DRAIN_WAIT     = 3'd0,
    DRAIN_PEEK     = 3'd1,
    DRAIN_HEADER   = 3'd2,
    DRAIN_ALLOCATE = 3'd3,
    DRAIN_LOG      = 3'd4,
    DRAIN_REQUEST  = 3'd5,
    DRAIN_ROWS     = 3'd6
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  complete;
  logic [7:0]  rows_left;
  logic [3:0]  credits;
  logic        credit;
  logic        desc_fire;
  logic        row_fire;
  logic        finished;
  logic        kept;
  logic        row_pending;
  logic [46:0] descriptor;

  // Read the header row first to learn the tile number and rows, then the record
  assign credit    = (credits != '0) | dr_credit;
  assign read_req  = (state == DRAIN_PEEK) | ((state == DRAIN_ROWS) & credit);
  assign read_free = state == DRAIN_ROWS;
  assign desc_fire = (state == DRAIN_REQUEST) & dr_credit;
  assign row_fire  = (state == DRAIN_ROWS) & read_grant;
  assign finished  = row_fire & (rows_left == 8'd1);

  always_comb begin
    state_next = state;
    case (state)
      DRAIN_WAIT: begin
        if (complete != '0) begin
          state_next = DRAIN_PEEK;
        end
      end
      DRAIN_PEEK: begin
        if (read_grant) begin
          state_next = DRAIN_HEADER;
        end
      end
      DRAIN_HEADER: begin
        state_next = DRAIN_ALLOCATE;
      end
      DRAIN_ALLOCATE: begin
        if (al_gnt) begin
          state_next = DRAIN_LOG;
        end
      end
      DRAIN_LOG: begin
        if (log_ready) begin
          state_next = DRAIN_REQUEST;
        end
      end
      DRAIN_REQUEST: begin
        if (dr_credit) begin
          state_next = DRAIN_ROWS;
        end
      end
      DRAIN_ROWS: begin
        if (finished) begin
          state_next = DRAIN_WAIT;
        end
      end
      default: begin
        state_next = DRAIN_WAIT;
      end
    endcase
  end

  // Keep a tile over a flush once it has an offset; a grant in the flush cycle counts
  assign kept      = (state == DRAIN_LOG) | (state == DRAIN_REQUEST) | (state == DRAIN_ROWS) | ((state == DRAIN_ALLOCATE) & al_gnt);
  assign keep_rows = kept ? rows_left : '0;
  assign keep_end  = read_row + keep_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_WAIT;
    end else if (flush && !kept) begin
      state <= DRAIN_WAIT;
    end else begin
      state <= state_next;
    end
  end

  // Count coded tiles not yet drained; the buffer holds at most 15 tiles of 17 rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else if (flush) begin
      complete <= {3'd0, kept & ~finished};
    end else begin
      complete <= complete + {3'd0, tile_done} - {3'd0, finished};
    end
  end

  // Step through the rows of the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= '0;
    end else begin
      read_row <= read_row + {7'd0, row_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
    end else if (state == DRAIN_HEADER) begin
      rows_left <= tb_rdata[0][23:16];
    end else begin
      rows_left <= rows_left - {7'd0, row_fire};
    end
  end

  // Capture the tile and its offset
  always_ff @(posedge clk) begin
    if (state == DRAIN_HEADER) begin
      tile <= tb_rdata[0][11:0];
      rows <= tb_rdata[0][23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN_ALLOCATE && al_gnt) begin
      offset <= al_offset;
    end
  end

  // Hold the requests until answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_req    <= 1'b0;
      log_valid <= 1'b0;
      dr_req    <= 1'b0;
    end else begin
      al_req    <= (state_next == DRAIN_ALLOCATE) & ~flush;
      log_valid <= state_next == DRAIN_LOG;
      dr_req    <= state_next == DRAIN_REQUEST;
    end
  end

  // Count drain credits; a read that waits keeps its credit. The writer has at most 12
  // credits out, one for each free W-buffer entry, so four bits hold them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {3'd0, dr_credit & ~desc_fire} - {3'd0, row_fire};
    end
  end

  // Send the descriptor, then each row the cycle after its read
  assign descriptor = {engine_id, tile, rows, offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      dr_valid    <= 1'b0;
      dr_desc     <= 1'b0;
    end else begin
      row_pending <= row_fire;
      dr_valid    <= desc_fire | row_pending;
      dr_desc     <= desc_fire;
    end
  end

  always_ff @(posedge clk) begin
    dr_data[46:0]   <= desc_fire ? descriptor : tb_rdata[0][46:0];
    dr_data[63:47]  <= tb_rdata[0][63:47] & {17{~desc_fire}};
    dr_data[255:64] <= {tb_rdata[3], tb_rdata[2], tb_rdata[1]} & {192{~desc_fire}};
  end

  assign idle = (state == DRAIN_WAIT) & (complete == '0) & ~row_pending & ~dr_valid;

endmodule
