// Engine partition

module engine #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 engine_id,

  // stream and commands
  input  logic                       st_valid,
  input  logic [2:0]                 st_tag,
  input  logic [191:0]               st_data,
  input  logic                       st_head,
  input  logic [2:0]                 st_head_tag,
  input  logic [11:0]                st_head_tile,
  output logic                       st_cmd_credit,
  output logic                       st_pix_credit,

  // offset allocation
  output logic                       al_req,
  output logic [7:0]                 al_rows,
  input  logic                       al_gnt,
  input  logic [23:0]                al_offset,

  // drain
  output logic                       dr_req,
  output logic [7:0]                 dr_rows,
  input  logic                       dr_credit,
  output logic                       dr_valid,
  output logic                       dr_desc,
  output logic [255:0]               dr_data,

  // index read-out
  input  logic                       ix_rd,
  input  logic [7:0]                 ix_addr,
  output logic                       ix_valid,
  output logic [127:0]               ix_data,

  // control and status
  input  logic                       ctl_frame_start,
  input  logic [15:0]                ctl_frame_num,
  input  logic                       ctl_flush,
  output logic                       sts_idle,
  output logic [9:0]                 sts_entries,

  // memory BIST
  input  logic                       bist_start,
  input  logic                       bist_abort,
  output logic                       bist_busy,
  output logic                       bist_done,
  output logic [6:0]                 bist_fail,

  // scan
  input  logic                       scan_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [72/NUM_ENGINES-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [72/NUM_ENGINES-1:0]  scan_out
);

  // pin registers
  logic               rst_q_n;
  logic [2:0]         engine_id_q;
  logic               st_valid_q;
  logic [2:0]         st_tag_q;
  logic [191:0]       st_data_q;
  logic               st_head_q;
  logic [2:0]         st_head_tag_q;
  logic [11:0]        st_head_tile_q;
  logic               al_gnt_q;
  logic [23:0]        al_offset_q;
  logic               dr_credit_q;
  logic               ix_rd_q;
  logic [7:0]         ix_addr_q;
  logic               frame_start_q;
  logic [15:0]        frame_num_q;
  logic               flush_q;
  logic               bist_start_q;
  logic               bist_abort_q;

  // ingress and control
  logic               cmd_valid;
  logic [11:0]        cmd_tile;
  logic               tile_start;
  logic               pix_valid;
  logic [191:0]       pix_data;
  logic               pix_pop;
  logic               ingress_idle;
  logic               drain_idle;
  logic [11:0]        header_tile;
  logic [15:0]        header_frame;
  logic               gated_clk;

  // transform to coding path
  logic               busy;
  logic [1:0]         coef_valid;
  logic [1:0][15:0]   coef_value;
  logic [1:0][3:0]    coef_band;
  logic               coef_last;
  logic               coef_ready;

  // coding path to tile buffer
  logic               word_valid;
  logic [127:0]       word_data;
  logic               word_ready;
  logic               tile_done;
  logic [15:0]        tile_bits;
  logic               tile_fixed;
  logic [12:0]        tile_first_fixed;
  logic [31:0]        tile_crc;
  logic [7:0]         tile_rows;

  // tile buffer and drain
  logic               read_req;
  logic [7:0]         read_row;
  logic               read_free;
  logic               read_grant;
  logic [7:0]         keep_end;
  logic [7:0]         keep_rows;
  logic [7:0]         record_rows;
  logic               log_valid;
  logic               log_ready;
  logic [11:0]        log_tile;
  logic [23:0]        log_offset;

  // memories
  logic [1:0]         rb_rd_en;
  logic [1:0][5:0]    rb_rd_addr;
  logic [1:0][63:0]   rb_rd_data;
  logic [1:0]         rb_wr_en;
  logic [1:0][5:0]    rb_wr_addr;
  logic [1:0][63:0]   rb_wr_data;
  logic [3:0]         tb_ce;
  logic [3:0]         tb_we;
  logic [3:0][7:0]    tb_addr;
  logic [3:0][63:0]   tb_wdata;
  logic [3:0][63:0]   tb_rdata;
  logic               ix_ce;
  logic               ix_we;
  logic [7:0]         ix_mem_addr;
  logic [127:0]       ix_wdata;
  logic [127:0]       ix_rdata;
  logic               bist_busy_in;
  logic               bist_done_in;
  logic [6:0]         bist_fail_in;

  // Register every input at its pin; the reset is delayed with them to stay in step
  always_ff @(posedge clk) begin
    rst_q_n        <= rst_n;
    engine_id_q    <= engine_id;
    st_valid_q     <= st_valid;
    st_tag_q       <= st_tag;
    st_data_q      <= st_data;
    st_head_q      <= st_head;
    st_head_tag_q  <= st_head_tag;
    st_head_tile_q <= st_head_tile;
    al_gnt_q       <= al_gnt;
    al_offset_q    <= al_offset;
    dr_credit_q    <= dr_credit;
    ix_rd_q        <= ix_rd;
    ix_addr_q      <= ix_addr;
    frame_start_q  <= ctl_frame_start;
    frame_num_q    <= ctl_frame_num;
    flush_q        <= ctl_flush;
    bist_start_q   <= bist_start;
    bist_abort_q   <= bist_abort;
  end

  ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_q_n),
    .scan_en       (scan_en),
    .engine_id     (engine_id_q),
    .st_valid      (st_valid_q),
    .st_tag        (st_tag_q),
    .st_data       (st_data_q),
    .st_head       (st_head_q),
    .st_head_tag   (st_head_tag_q),
    .st_head_tile  (st_head_tile_q),
    .st_cmd_credit (st_cmd_credit),
    .st_pix_credit (st_pix_credit),
    .frame_start   (frame_start_q),
    .flush         (flush_q),
    .cmd_valid     (cmd_valid),
    .cmd_tile      (cmd_tile),
    .cmd_take      (tile_start),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_pop       (pix_pop),
    .idle          (ingress_idle)
  );

  engine_ctrl u_engine_ctrl (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start_q),
    .frame_num    (frame_num_q),
    .flush        (flush_q),
    .cmd_valid    (cmd_valid),
    .cmd_tile     (cmd_tile),
    .tile_start   (tile_start),
    .busy         (busy),
    .tile_done    (tile_done),
    .header_tile  (header_tile),
    .header_frame (header_frame),
    .ingress_idle (ingress_idle),
    .drain_idle   (drain_idle),
    .sts_idle     (sts_idle),
    .bist_busy_in (bist_busy_in),
    .bist_done_in (bist_done_in),
    .bist_fail_in (bist_fail_in),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .gated_clk    (gated_clk)
  );

  transform u_transform (
    .clk        (gated_clk),
    .rst_n      (rst_q_n),
    .flush      (flush_q),
    .tile_start (tile_start),
    .busy       (busy),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_pop    (pix_pop),
    .coef_valid (coef_valid),
    .coef_value (coef_value),
    .coef_band  (coef_band),
    .coef_last  (coef_last),
    .coef_ready (coef_ready),
    .rb_rd_en   (rb_rd_en),
    .rb_rd_addr (rb_rd_addr),
    .rb_rd_data (rb_rd_data),
    .rb_wr_en   (rb_wr_en),
    .rb_wr_addr (rb_wr_addr),
    .rb_wr_data (rb_wr_data)
  );

  coding_path u_coding_path (
    .clk              (gated_clk),
    .rst_n            (rst_q_n),
    .flush            (flush_q),
    .coef_valid       (coef_valid),
    .coef_value       (coef_value),
    .coef_band        (coef_band),
    .coef_last        (coef_last),
    .coef_ready       (coef_ready),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_ready       (word_ready),
    .tile_done        (tile_done),
    .tile_bits        (tile_bits),
    .tile_fixed       (tile_fixed),
    .tile_first_fixed (tile_first_fixed),
    .tile_crc         (tile_crc),
    .tile_rows        (tile_rows)
  );

  tile_buffer u_tile_buffer (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .flush            (flush_q),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_ready       (word_ready),
    .tile_done        (tile_done),
    .tile_bits        (tile_bits),
    .tile_fixed       (tile_fixed),
    .tile_first_fixed (tile_first_fixed),
    .tile_crc         (tile_crc),
    .tile_rows        (tile_rows),
    .tile_number      (header_tile),
    .frame_number     (header_frame),
    .engine_id        (engine_id_q),
    .read_req         (read_req),
    .read_row         (read_row),
    .read_free        (read_free),
    .read_grant       (read_grant),
    .keep_end         (keep_end),
    .keep_rows        (keep_rows),
    .tb_ce            (tb_ce),
    .tb_we            (tb_we),
    .tb_addr          (tb_addr),
    .tb_wdata         (tb_wdata)
  );

  drain_ctrl u_drain_ctrl (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .flush      (flush_q),
    .engine_id  (engine_id_q),
    .tile_done  (tile_done),
    .read_req   (read_req),
    .read_row   (read_row),
    .read_free  (read_free),
    .read_grant (read_grant),
    .tb_rdata   (tb_rdata),
    .keep_end   (keep_end),
    .keep_rows  (keep_rows),
    .al_req     (al_req),
    .rows       (record_rows),
    .al_gnt     (al_gnt_q),
    .al_offset  (al_offset_q),
    .log_valid  (log_valid),
    .tile       (log_tile),
    .offset     (log_offset),
    .log_ready  (log_ready),
    .dr_req     (dr_req),
    .dr_credit  (dr_credit_q),
    .dr_valid   (dr_valid),
    .dr_desc    (dr_desc),
    .dr_data    (dr_data),
    .idle       (drain_idle)
  );

  assign al_rows = record_rows;
  assign dr_rows = record_rows;

  index_log u_index_log (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .frame_start (frame_start_q),
    .log_valid   (log_valid),
    .log_tile    (log_tile),
    .log_offset  (log_offset),
    .log_rows    (record_rows),
    .log_ready   (log_ready),
    .ix_rd       (ix_rd_q),
    .ix_addr     (ix_addr_q),
    .ix_valid    (ix_valid),
    .ix_data     (ix_data),
    .entries     (sts_entries),
    .ix_ce       (ix_ce),
    .ix_we       (ix_we),
    .ix_mem_addr (ix_mem_addr),
    .ix_wdata    (ix_wdata),
    .ix_rdata    (ix_rdata)
  );

  engine_memories u_memories (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .rb_rd_en   (rb_rd_en),
    .rb_rd_addr (rb_rd_addr),
    .rb_rd_data (rb_rd_data),
    .rb_wr_en   (rb_wr_en),
    .rb_wr_addr (rb_wr_addr),
    .rb_wr_data (rb_wr_data),
    .tb_ce      (tb_ce),
    .tb_we      (tb_we),
    .tb_addr    (tb_addr),
    .tb_wdata   (tb_wdata),
    .tb_rdata   (tb_rdata),
    .ix_ce      (ix_ce),
    .ix_we      (ix_we),
    .ix_addr    (ix_mem_addr),
    .ix_wdata   (ix_wdata),
    .ix_rdata   (ix_rdata),
    .bist_start (bist_start_q),
    .bist_abort (bist_abort_q),
    .bist_busy  (bist_busy_in),
    .bist_done  (bist_done_in),
    .bist_fail  (bist_fail_in),
    .scan_mode  (scan_mode)
  );

  // Stitch the chains in the layout
  assign scan_out = '0;

endmodule
