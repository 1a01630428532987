// Raw wavelet tile encoder

module encoder #(
  parameter int NUM_ENGINES = 8
) (
  // Tile commands
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [11:0]            cmd_tile,
  input  logic                   cmd_first,
  input  logic                   cmd_last,
  output logic [2:0]             cmd_engine,

  // Pixels
  input  logic                   pix_valid,
  input  logic [2:0]             pix_tag,
  input  logic [191:0]           pix_data,
  output logic [NUM_ENGINES-1:0] pix_credit,

  // AXI4 write master
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [39:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  output logic [255:0]           m_axi_wdata,
  output logic                   m_axi_wlast,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,
  input  logic [1:0]             m_axi_bresp,

  // APB
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // TAP
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // Test
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out,

  // Core
  input  logic                   clk,
  input  logic                   rst_n
);

  localparam int COLUMNS = NUM_ENGINES / 2;
  localparam int CHAINS  = 72 / NUM_ENGINES;

  logic                              rst_sync_n;

  // Configuration and status
  logic                              cfg_enable;
  logic [7:0]                        cfg_engine_en;
  logic [39:12]                      cfg_frame_base;
  logic [5:0]                        cfg_tiles_across;
  logic [6:0]                        cfg_tiles_down;
  logic [23:0]                       cfg_inactivity;
  logic                              ctl_abort;
  logic [2:0]                        sts_frame_state;
  logic                              sts_bist_busy;
  logic                              sts_axi_error;
  logic [7:0]                        sts_engines_idle;
  logic                              evt_frame_done;
  logic                              evt_axi_error;
  logic                              evt_bist_done;
  logic [15:0]                       sts_frame_count;
  logic [15:0]                       sts_last_missing;
  logic [15:0]                       sts_last_duplicate;
  logic [15:0]                       sts_dropped;
  logic [15:0]                       sts_axi_errors;
  logic [23:0]                       sts_last_end;
  logic [7:0]                        sts_last_reason;

  // TAP requests
  logic                              bist_start_req;
  logic                              bist_clear_req;
  logic                              bist_abort_req;
  logic [66:0]                       bist_status;

  // Frame copy and control
  logic [NUM_ENGINES-1:0]            engine_en;
  logic [39:12]                      frame_base;
  logic [5:0]                        tiles_across;
  logic [6:0]                        tiles_down;
  logic [12:0]                       tiles;
  logic [10:0]                       table_beats;
  logic [15:0]                       frame_num;
  logic [2:0]                        close_reason;
  logic                              open_en;
  logic                              dispatch_en;
  logic                              flush;
  logic                              hold_credits;
  logic                              acc_any;
  logic                              acc_open;
  logic                              acc_dispatch;
  logic                              acc_last;
  logic                              offered_first;
  logic                              forwarded;
  logic                              owed_any;
  logic                              reader_waits;
  logic                              all_full;
  logic                              drop_clear;
  logic [15:0]                       dropped_frame;
  logic                              alloc_en;
  logic                              alloc_load;
  logic [23:0]                       alloc_start;
  logic [23:0]                       end_offset;
  logic                              merge_start;
  logic                              merge_table_done;
  logic                              merge_done;
  logic [12:0]                       merge_missing;
  logic [12:0]                       merge_duplicate;
  logic                              bist_start;

  // Writer and merge unit
  logic                              rec_start;
  logic                              rec_header;
  logic                              rec_ready;
  logic                              lane_valid;
  logic [63:0]                       lane_data;
  logic                              wbuf_space;
  logic                              drained;
  logic                              quiet;
  logic                              merge_ix_rd;
  logic [2:0]                        merge_ix_engine;
  logic [7:0]                        merge_ix_addr;

  // Stream, west to east; entry c feeds column c
  logic                              rst_chain         [COLUMNS+1];
  logic                              st_valid_chain    [COLUMNS+1];
  logic [2:0]                        st_tag_chain      [COLUMNS+1];
  logic [191:0]                      st_data_chain     [COLUMNS+1];
  logic                              st_head_chain     [COLUMNS+1];
  logic [2:0]                        st_head_tag_chain [COLUMNS+1];
  logic [11:0]                       st_head_tile_chain[COLUMNS+1];
  logic                              start_chain       [COLUMNS+1];
  logic                              flush_chain       [COLUMNS+1];
  logic [15:0]                       frame_num_chain   [COLUMNS+1];
  logic                              bist_start_chain  [COLUMNS+1];
  logic                              bist_abort_chain  [COLUMNS+1];
  logic                              ix_rd_chain       [COLUMNS+1];
  logic [2:0]                        ix_engine_chain   [COLUMNS+1];
  logic [7:0]                        ix_addr_chain     [COLUMNS+1];

  // Drain beats and index words, west to east on one data bus; entry c feeds column c
  logic                              dr_valid_chain    [COLUMNS+1];
  logic                              dr_desc_chain     [COLUMNS+1];
  logic [255:0]                      dr_data_chain     [COLUMNS+1];
  logic                              ix_valid_chain    [COLUMNS+1];

  // Credits, east to west; entry c leaves column c
  logic [NUM_ENGINES-1:0]            cmd_credit_chain  [COLUMNS+1];
  logic [NUM_ENGINES-1:0]            pix_credit_chain  [COLUMNS+1];
  logic                              dc_chain          [COLUMNS+1];
  logic [2:0]                        dc_engine_chain   [COLUMNS+1];

  // Per-engine signals at the top, through the column stages
  logic [NUM_ENGINES-1:0]            al_req;
  logic [NUM_ENGINES-1:0][7:0]       al_rows;
  logic [NUM_ENGINES-1:0]            al_gnt;
  logic [23:0]                       al_offset;
  logic [NUM_ENGINES-1:0]            dr_req;
  logic [NUM_ENGINES-1:0][7:0]       dr_rows;
  logic [NUM_ENGINES-1:0]            engines_idle;
  logic [NUM_ENGINES-1:0][9:0]       entries;
  logic [NUM_ENGINES-1:0]            bist_busy;
  logic [NUM_ENGINES-1:0]            bist_done;
  logic [NUM_ENGINES-1:0][6:0]       bist_fail;

  // Engine pins
  logic [NUM_ENGINES-1:0]            eng_rst_n;
  logic [NUM_ENGINES-1:0]            eng_ix_rd;
  logic [NUM_ENGINES-1:0]            eng_dr_credit;
  logic [NUM_ENGINES-1:0]            eng_al_gnt;
  logic [NUM_ENGINES-1:0][23:0]      eng_al_offset;
  logic [NUM_ENGINES-1:0][15:0]      eng_frame_num;
  logic [NUM_ENGINES-1:0]            eng_bist_start;
  logic [NUM_ENGINES-1:0]            eng_bist_abort;
  logic [NUM_ENGINES-1:0]            eng_cmd_credit;
  logic [NUM_ENGINES-1:0]            eng_pix_credit;
  logic [NUM_ENGINES-1:0]            eng_al_req;
  logic [NUM_ENGINES-1:0][7:0]       eng_al_rows;
  logic [NUM_ENGINES-1:0]            eng_dr_req;
  logic [NUM_ENGINES-1:0][7:0]       eng_dr_rows;
  logic [NUM_ENGINES-1:0]            eng_dr_valid;
  logic [NUM_ENGINES-1:0]            eng_dr_desc;
  logic [NUM_ENGINES-1:0][255:0]     eng_dr_data;
  logic [NUM_ENGINES-1:0]            eng_ix_valid;
  logic [NUM_ENGINES-1:0][127:0]     eng_ix_data;
  logic [NUM_ENGINES-1:0]            eng_sts_idle;
  logic [NUM_ENGINES-1:0][9:0]       eng_sts_entries;
  logic [NUM_ENGINES-1:0]            eng_bist_busy;
  logic [NUM_ENGINES-1:0]            eng_bist_done;
  logic [NUM_ENGINES-1:0][6:0]       eng_bist_fail;
  logic [NUM_ENGINES-1:0][CHAINS-1:0] eng_scan_in;
  logic [NUM_ENGINES-1:0][CHAINS-1:0] eng_scan_out;

  // Synchronise the core reset
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  // APB registers
  apb_regs u_apb_regs (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .cfg_enable         (cfg_enable),
    .cfg_engine_en      (cfg_engine_en),
    .cfg_frame_base     (cfg_frame_base),
    .cfg_tiles_across   (cfg_tiles_across),
    .cfg_tiles_down     (cfg_tiles_down),
    .cfg_inactivity     (cfg_inactivity),
    .ctl_abort          (ctl_abort),
    .cfg_irq_enable     (),
    .sts_frame_state    (sts_frame_state),
    .sts_bist_busy      (sts_bist_busy),
    .sts_axi_error      (sts_axi_error),
    .sts_engines_idle   (sts_engines_idle),
    .evt_frame_done     (evt_frame_done),
    .evt_axi_error      (evt_axi_error),
    .evt_bist_done      (evt_bist_done),
    .sts_frame_count    (sts_frame_count),
    .sts_last_missing   (sts_last_missing),
    .sts_last_duplicate (sts_last_duplicate),
    .sts_dropped        (sts_dropped),
    .sts_axi_errors     (sts_axi_errors),
    .sts_last_end       (sts_last_end),
    .sts_last_reason    (sts_last_reason)
  );

  assign sts_axi_error    = sts_axi_errors != '0;
  assign sts_engines_idle = 8'(engines_idle);

  // Test access port
  tap_ctrl u_tap_ctrl (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .bist_start_req (bist_start_req),
    .bist_clear_req (bist_clear_req),
    .bist_abort     (bist_abort_req),
    .bist_status    (bist_status)
  );

  // Input stage
  input_stage #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input_stage (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_tile       (cmd_tile),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_engine     (cmd_engine),
    .pix_valid      (pix_valid),
    .pix_tag        (pix_tag),
    .pix_data       (pix_data),
    .pix_credit     (pix_credit),
    .open_en        (open_en),
    .dispatch_en    (dispatch_en),
    .engine_en      (engine_en),
    .cfg_engine_en  (cfg_engine_en[NUM_ENGINES-1:0]),
    .frame_end      (evt_frame_done),
    .flush          (flush),
    .hold_credits   (hold_credits),
    .acc_any        (acc_any),
    .acc_open       (acc_open),
    .acc_dispatch   (acc_dispatch),
    .acc_last       (acc_last),
    .offered_first  (offered_first),
    .forwarded      (forwarded),
    .owed_any       (owed_any),
    .reader_waits   (reader_waits),
    .all_full       (all_full),
    .drop_clear     (drop_clear),
    .dropped_total  (sts_dropped),
    .dropped_frame  (dropped_frame),
    .st_valid       (st_valid_chain[0]),
    .st_tag         (st_tag_chain[0]),
    .st_data        (st_data_chain[0]),
    .st_head        (st_head_chain[0]),
    .st_head_tag    (st_head_tag_chain[0]),
    .st_head_tile   (st_head_tile_chain[0]),
    .st_frame_start (start_chain[0]),
    .cmd_credit_in  (cmd_credit_chain[0]),
    .pix_credit_in  (pix_credit_chain[0])
  );

  // Frame control
  frame_ctrl #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_frame_ctrl (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .cfg_enable         (cfg_enable),
    .cfg_engine_en      (cfg_engine_en),
    .cfg_frame_base     (cfg_frame_base),
    .cfg_tiles_across   (cfg_tiles_across),
    .cfg_tiles_down     (cfg_tiles_down),
    .cfg_inactivity     (cfg_inactivity),
    .ctl_abort          (ctl_abort),
    .engine_en          (engine_en),
    .frame_base         (frame_base),
    .tiles_across       (tiles_across),
    .tiles_down         (tiles_down),
    .tiles              (tiles),
    .table_beats        (table_beats),
    .frame_num          (frame_num),
    .reason             (close_reason),
    .open_en            (open_en),
    .dispatch_en        (dispatch_en),
    .flush              (flush),
    .hold_credits       (hold_credits),
    .acc_any            (acc_any),
    .acc_open           (acc_open),
    .acc_dispatch       (acc_dispatch),
    .acc_last           (acc_last),
    .offered_first      (offered_first),
    .forwarded          (forwarded),
    .owed_any           (owed_any),
    .reader_waits       (reader_waits),
    .choice_held        (cmd_ready),
    .all_full           (all_full),
    .engines_idle       (engines_idle),
    .alloc_en           (alloc_en),
    .alloc_load         (alloc_load),
    .alloc_start        (alloc_start),
    .end_offset         (end_offset),
    .drained            (drained),
    .merge_start        (merge_start),
    .merge_table_done   (merge_table_done),
    .merge_done         (merge_done),
    .merge_missing      (merge_missing),
    .merge_duplicate    (merge_duplicate),
    .bist_start_req     (bist_start_req),
    .bist_clear_req     (bist_clear_req),
    .bist_abort_req     (bist_abort_req),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_status        (bist_status),
    .sts_frame_state    (sts_frame_state),
    .sts_bist_busy      (sts_bist_busy),
    .evt_frame_done     (evt_frame_done),
    .evt_bist_done      (evt_bist_done),
    .sts_frame_count    (sts_frame_count),
    .sts_last_missing   (sts_last_missing),
    .sts_last_duplicate (sts_last_duplicate),
    .sts_last_end       (sts_last_end),
    .sts_last_reason    (sts_last_reason)
  );

  // Offset allocator
  allocator #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_allocator (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .enable       (alloc_en),
    .load         (alloc_load),
    .start_offset (alloc_start),
    .end_offset   (end_offset),
    .req          (al_req),
    .rows         (al_rows),
    .gnt          (al_gnt),
    .offset       (al_offset)
  );

  // Merge unit
  merge_unit #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_merge_unit (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .start        (merge_start),
    .tiles        (tiles),
    .table_beats  (table_beats),
    .table_done   (merge_table_done),
    .done         (merge_done),
    .missing      (merge_missing),
    .duplicate    (merge_duplicate),
    .frame_num    (frame_num),
    .tiles_across (tiles_across),
    .tiles_down   (tiles_down),
    .dropped      (dropped_frame),
    .drop_clear   (drop_clear),
    .end_offset   (end_offset),
    .reason       (close_reason),
    .entries      (entries),
    .ix_rd        (merge_ix_rd),
    .ix_engine    (merge_ix_engine),
    .ix_addr      (merge_ix_addr),
    .ix_valid     (ix_valid_chain[COLUMNS]),
    .ix_data      (dr_data_chain[COLUMNS][127:0]),
    .rec_ready    (rec_ready),
    .space        (wbuf_space),
    .quiet        (quiet),
    .rec_start    (rec_start),
    .rec_header   (rec_header),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data)
  );

  // AXI writer
  axi_writer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_axi_writer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .frame_base       (frame_base),
    .dr_req           (dr_req),
    .dr_rows          (dr_rows),
    .dr_credit        (dc_chain[COLUMNS]),
    .dr_credit_engine (dc_engine_chain[COLUMNS]),
    .dr_valid         (dr_valid_chain[COLUMNS]),
    .dr_desc          (dr_desc_chain[COLUMNS]),
    .dr_data          (dr_data_chain[COLUMNS]),
    .rec_start        (rec_start),
    .rec_header       (rec_header),
    .rec_beats        (table_beats),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .rec_ready        (rec_ready),
    .space            (wbuf_space),
    .drained          (drained),
    .quiet            (quiet),
    .axi_error        (evt_axi_error),
    .axi_errors       (sts_axi_errors),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bresp      (m_axi_bresp)
  );

  // Feed the west ends of the chains
  assign rst_chain[0]       = rst_sync_n;
  assign flush_chain[0]     = flush;
  assign frame_num_chain[0] = frame_num;
  assign bist_start_chain[0] = bist_start;
  assign bist_abort_chain[0] = bist_abort_req;
  assign ix_rd_chain[0]     = merge_ix_rd;
  assign ix_engine_chain[0] = merge_ix_engine;
  assign ix_addr_chain[0]   = merge_ix_addr;
  assign dr_valid_chain[0]  = 1'b0;
  assign dr_desc_chain[0]   = 1'b0;
  assign dr_data_chain[0]   = '0;
  assign ix_valid_chain[0]  = 1'b0;

  // Feed the east ends of the credit chains
  assign cmd_credit_chain[COLUMNS] = '0;
  assign pix_credit_chain[COLUMNS] = '0;

  // Engine columns
  // Column c holds engine c in the north row and engine c + NUM_ENGINES / 2 in the south row.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    logic [1:0]       al_req_col;
    logic [1:0][7:0]  al_rows_col;
    logic [1:0]       dr_req_col;
    logic [1:0][7:0]  dr_rows_col;
    logic [1:0]       idle_col;
    logic [1:0][9:0]  entries_col;
    logic [1:0]       bist_busy_col;
    logic [1:0]       bist_done_col;
    logic [1:0][6:0]  bist_fail_col;
    logic [1:0]       ix_rd_col;
    logic [1:0]       dr_credit_col;
    logic [1:0]       al_gnt_col;
    logic [23:0]      al_offset_col;

    column_stage #(
      .NUM_ENGINES (NUM_ENGINES),
      .COLUMN      (c)
    ) u_column_stage (
      .clk                   (clk),
      .rst_n_west            (rst_chain[c]),
      .rst_n_east            (rst_chain[c+1]),
      .st_valid_west         (st_valid_chain[c]),
      .st_tag_west           (st_tag_chain[c]),
      .st_data_west          (st_data_chain[c]),
      .st_head_west          (st_head_chain[c]),
      .st_head_tag_west      (st_head_tag_chain[c]),
      .st_head_tile_west     (st_head_tile_chain[c]),
      .frame_start_west      (start_chain[c]),
      .flush_west            (flush_chain[c]),
      .frame_num_west        (frame_num_chain[c]),
      .bist_start_west       (bist_start_chain[c]),
      .bist_abort_west       (bist_abort_chain[c]),
      .ix_rd_west            (ix_rd_chain[c]),
      .ix_engine_west        (ix_engine_chain[c]),
      .ix_addr_west          (ix_addr_chain[c]),
      .st_valid_east         (st_valid_chain[c+1]),
      .st_tag_east           (st_tag_chain[c+1]),
      .st_data_east          (st_data_chain[c+1]),
      .st_head_east          (st_head_chain[c+1]),
      .st_head_tag_east      (st_head_tag_chain[c+1]),
      .st_head_tile_east     (st_head_tile_chain[c+1]),
      .frame_start_east      (start_chain[c+1]),
      .flush_east            (flush_chain[c+1]),
      .frame_num_east        (frame_num_chain[c+1]),
      .bist_start_east       (bist_start_chain[c+1]),
      .bist_abort_east       (bist_abort_chain[c+1]),
      .ix_rd_east            (ix_rd_chain[c+1]),
      .ix_engine_east        (ix_engine_chain[c+1]),
      .ix_addr_east          (ix_addr_chain[c+1]),
      .dr_valid_west         (dr_valid_chain[c]),
      .dr_desc_west          (dr_desc_chain[c]),
      .dr_data_west          (dr_data_chain[c]),
      .dr_valid_east         (dr_valid_chain[c+1]),
      .dr_desc_east          (dr_desc_chain[c+1]),
      .dr_data_east          (dr_data_chain[c+1]),
      .ix_valid_west         (ix_valid_chain[c]),
      .ix_valid_east         (ix_valid_chain[c+1]),
      .cmd_credit_east       (cmd_credit_chain[c+1]),
      .pix_credit_east       (pix_credit_chain[c+1]),
      .cmd_credit_west       (cmd_credit_chain[c]),
      .pix_credit_west       (pix_credit_chain[c]),
      .dr_credit_east        (dc_chain[c+1]),
      .dr_credit_engine_east (dc_engine_chain[c+1]),
      .dr_credit_west        (dc_chain[c]),
      .dr_credit_engine_west (dc_engine_chain[c]),
      .al_gnt_in             ({al_gnt[SOUTH], al_gnt[NORTH]}),
      .al_offset_in          (al_offset),
      .al_req_out            (al_req_col),
      .al_rows_out           (al_rows_col),
      .dr_req_out            (dr_req_col),
      .dr_rows_out           (dr_rows_col),
      .sts_idle_out          (idle_col),
      .sts_entries_out       (entries_col),
      .bist_busy_out         (bist_busy_col),
      .bist_done_out         (bist_done_col),
      .bist_fail_out         (bist_fail_col),
      .eng_ix_rd             (ix_rd_col),
      .eng_dr_credit         (dr_credit_col),
      .eng_al_gnt            (al_gnt_col),
      .eng_al_offset         (al_offset_col),
      .eng_cmd_credit        ({eng_cmd_credit[SOUTH], eng_cmd_credit[NORTH]}),
      .eng_pix_credit        ({eng_pix_credit[SOUTH], eng_pix_credit[NORTH]}),
      .eng_al_req            ({eng_al_req[SOUTH], eng_al_req[NORTH]}),
      .eng_al_rows           ({eng_al_rows[SOUTH], eng_al_rows[NORTH]}),
      .eng_dr_req            ({eng_dr_req[SOUTH], eng_dr_req[NORTH]}),
      .eng_dr_rows           ({eng_dr_rows[SOUTH], eng_dr_rows[NORTH]}),
      .eng_dr_valid          ({eng_dr_valid[SOUTH], eng_dr_valid[NORTH]}),
      .eng_dr_desc           ({eng_dr_desc[SOUTH], eng_dr_desc[NORTH]}),
      .eng_dr_data           ({eng_dr_data[SOUTH], eng_dr_data[NORTH]}),
      .eng_ix_valid          ({eng_ix_valid[SOUTH], eng_ix_valid[NORTH]}),
      .eng_ix_data           ({eng_ix_data[SOUTH], eng_ix_data[NORTH]}),
      .eng_sts_idle          ({eng_sts_idle[SOUTH], eng_sts_idle[NORTH]}),
      .eng_sts_entries       ({eng_sts_entries[SOUTH], eng_sts_entries[NORTH]}),
      .eng_bist_busy         ({eng_bist_busy[SOUTH], eng_bist_busy[NORTH]}),
      .eng_bist_done         ({eng_bist_done[SOUTH], eng_bist_done[NORTH]}),
      .eng_bist_fail         ({eng_bist_fail[SOUTH], eng_bist_fail[NORTH]})
    );

    // Collect the column's requests and status
    assign al_req[NORTH]       = al_req_col[0];
    assign al_req[SOUTH]       = al_req_col[1];
    assign al_rows[NORTH]      = al_rows_col[0];
    assign al_rows[SOUTH]      = al_rows_col[1];
    assign dr_req[NORTH]       = dr_req_col[0];
    assign dr_req[SOUTH]       = dr_req_col[1];
    assign dr_rows[NORTH]      = dr_rows_col[0];
    assign dr_rows[SOUTH]      = dr_rows_col[1];
    assign engines_idle[NORTH] = idle_col[0];
    assign engines_idle[SOUTH] = idle_col[1];
    assign entries[NORTH]      = entries_col[0];
    assign entries[SOUTH]      = entries_col[1];
    assign bist_busy[NORTH]    = bist_busy_col[0];
    assign bist_busy[SOUTH]    = bist_busy_col[1];
    assign bist_done[NORTH]    = bist_done_col[0];
    assign bist_done[SOUTH]    = bist_done_col[1];
    assign bist_fail[NORTH]    = bist_fail_col[0];
    assign bist_fail[SOUTH]    = bist_fail_col[1];

    // Drive the column's engine pins
    assign eng_rst_n[NORTH]      = rst_chain[c+1];
    assign eng_rst_n[SOUTH]      = rst_chain[c+1];
    assign eng_ix_rd[NORTH]      = ix_rd_col[0];
    assign eng_ix_rd[SOUTH]      = ix_rd_col[1];
    assign eng_dr_credit[NORTH]  = dr_credit_col[0];
    assign eng_dr_credit[SOUTH]  = dr_credit_col[1];
    assign eng_al_gnt[NORTH]     = al_gnt_col[0];
    assign eng_al_gnt[SOUTH]     = al_gnt_col[1];
    assign eng_al_offset[NORTH]  = al_offset_col;
    assign eng_al_offset[SOUTH]  = al_offset_col;
    assign eng_frame_num[NORTH]  = frame_num_chain[c+1];
    assign eng_frame_num[SOUTH]  = frame_num_chain[c+1];
    assign eng_bist_start[NORTH] = bist_start_chain[c+1];
    assign eng_bist_start[SOUTH] = bist_start_chain[c+1];
    assign eng_bist_abort[NORTH] = bist_abort_chain[c+1];
    assign eng_bist_abort[SOUTH] = bist_abort_chain[c+1];

    // Chain i enters the north engine of column i / CHAINS at its chain i mod CHAINS, then the
    // south engine's chain of the same index. The top segments and lockup latches are stitched in
    // the layout, where a gate at each segment's end holds the north engine's scan input low
    // outside shift, as this one does.
    assign eng_scan_in[NORTH] = scan_in[CHAINS*c +: CHAINS] & {CHAINS{scan_en}};
    assign eng_scan_in[SOUTH] = eng_scan_out[NORTH];
  end

  // Engines
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    localparam int COLUMN = e % COLUMNS;

    // The engine is a hardened block, so it takes no parameter here; its own NUM_ENGINES default
    // must equal this one.
    engine u_engine (
      .clk             (clk),
      .rst_n           (eng_rst_n[e]),
      .engine_id       (3'(e)),
      .st_valid        (st_valid_chain[COLUMN+1]),
      .st_tag          (st_tag_chain[COLUMN+1]),
      .st_data         (st_data_chain[COLUMN+1]),
      .st_head         (st_head_chain[COLUMN+1]),
      .st_head_tag     (st_head_tag_chain[COLUMN+1]),
      .st_head_tile    (st_head_tile_chain[COLUMN+1]),
      .st_cmd_credit   (eng_cmd_credit[e]),
      .st_pix_credit   (eng_pix_credit[e]),
      .al_req          (eng_al_req[e]),
      .al_rows         (eng_al_rows[e]),
      .al_gnt          (eng_al_gnt[e]),
      .al_offset       (eng_al_offset[e]),
      .dr_req          (eng_dr_req[e]),
      .dr_rows         (eng_dr_rows[e]),
      .dr_credit       (eng_dr_credit[e]),
      .dr_valid        (eng_dr_valid[e]),
      .dr_desc         (eng_dr_desc[e]),
      .dr_data         (eng_dr_data[e]),
      .ix_rd           (eng_ix_rd[e]),
      .ix_addr         (ix_addr_chain[COLUMN+1]),
      .ix_valid        (eng_ix_valid[e]),
      .ix_data         (eng_ix_data[e]),
      .ctl_frame_start (start_chain[COLUMN+1]),
      .ctl_frame_num   (eng_frame_num[e]),
      .ctl_flush       (flush_chain[COLUMN+1]),
      .sts_idle        (eng_sts_idle[e]),
      .sts_entries     (eng_sts_entries[e]),
      .bist_start      (eng_bist_start[e]),
      .bist_abort      (eng_bist_abort[e]),
      .bist_busy       (eng_bist_busy[e]),
      .bist_done       (eng_bist_done[e]),
      .bist_fail       (eng_bist_fail[e]),
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .scan_in         (eng_scan_in[e]),
      .scan_out        (eng_scan_out[e])
    );
  end

  // Scan outputs are stitched in the layout
  assign scan_out = '0;

endmodule
