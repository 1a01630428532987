// APB registers and core crossings

module apb_regs (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         clk,
  input  logic         rst_n,
  output logic         cfg_enable,
  output logic [7:0]   cfg_engine_en,
  output logic [39:12] cfg_frame_base,
  output logic [5:0]   cfg_tiles_across,
  output logic [6:0]   cfg_tiles_down,
  output logic [23:0]  cfg_inactivity,
  output logic         ctl_abort,
  output logic [2:0]   cfg_irq_enable,
  input  logic [2:0]   sts_frame_state,
  input  logic         sts_bist_busy,
  input  logic         sts_axi_error,
  input  logic [7:0]   sts_engines_idle,
  input  logic         evt_frame_done,
  input  logic         evt_axi_error,
  input  logic         evt_bist_done,
  input  logic [15:0]  sts_frame_count,
  input  logic [15:0]  sts_last_missing,
  input  logic [15:0]  sts_last_duplicate,
  input  logic [15:0]  sts_dropped,
  input  logic [15:0]  sts_axi_errors,
  input  logic [23:0]  sts_last_end,
  input  logic [7:0]   sts_last_reason
);

  typedef struct packed {
    logic [2:0]   irq_enable;
    logic         enable;
    logic [7:0]   engine_en;
    logic [39:12] frame_base;
    logic [5:0]   tiles_across;
    logic [6:0]   tiles_down;
    logic [23:0]  inactivity;
  } config_t;

  typedef struct packed {
    logic [2:0]  frame_state;
    logic        bist_busy;
    logic [7:0]  engines_idle;
    logic [15:0] frame_count;
    logic [15:0] last_missing;
    logic [15:0] last_duplicate;
    logic [15:0] dropped;
    logic [15:0] axi_errors;
    logic [23:0] last_end;
    logic [7:0]  last_reason;
  } status_t;

  localparam logic [31:0] FRAME_MAGIC = 32'h3145_5752;
  localparam config_t CONFIG_RESET = {3'd0, 1'b0, 8'hFF, 28'd0, 6'd32, 7'd68, 24'h01_0000};

  // Word offsets
  localparam logic [3:0] ID            = 4'd0;
  localparam logic [3:0] CTRL          = 4'd1;
  localparam logic [3:0] STATUS        = 4'd2;
  localparam logic [3:0] ENGINE_EN     = 4'd3;
  localparam logic [3:0] FRAME_BASE_LO = 4'd4;
  localparam logic [3:0] FRAME_BASE_HI = 4'd5;
  localparam logic [3:0] FRAME_SIZE    = 4'd6;
  localparam logic [3:0] INACTIVITY    = 4'd7;
  localparam logic [3:0] IRQ_STATUS    = 4'd8;
  localparam logic [3:0] FRAME_COUNT   = 4'd9;
  localparam logic [3:0] LAST_FRAME    = 4'd10;
  localparam logic [3:0] DROPPED       = 4'd11;
  localparam logic [3:0] AXI_ERRORS    = 4'd12;
  localparam logic [3:0] LAST_END      = 4'd13;

  logic        apb_reset_n;
  logic        access;
  logic        second_wait;
  logic        ready;
  logic        ending;
  logic [3:0]  word;
  logic        listed;
  logic        write;
  config_t     settings;
  logic [2:0]  irq_status;
  logic [2:0]  irq_clear;
  logic [31:0] register_data;
  logic [31:0] status_data;

  logic        settings_write;
  logic        config_start;
  config_t     config_hold;
  logic        config_request;
  logic        config_request_seen;
  logic        config_ack;
  logic        config_ack_seen;
  logic        config_pending;
  logic        config_loaded;
  logic        config_missing;
  logic [1:0]  config_sync_ready;
  logic        config_armed;
  logic        config_take;
  config_t     core_config;

  logic        abort_write;
  logic        abort_start;
  logic        abort_pending;
  logic        abort_request;
  logic        abort_request_seen;
  logic        abort_ack;
  logic        abort_ack_seen;

  logic [3:0]  status_timer;
  logic        status_start;
  logic        status_request;
  logic        status_request_seen;
  logic        status_ack;
  logic        status_ack_seen;
  logic        status_load;
  logic        status_capture;
  logic        status_valid;
  status_t     status_hold;
  status_t     status_copy;
  logic [2:0]  events;
  logic [2:0]  event_pending;
  logic [2:0]  event_hold;

  // Synchronise the APB reset
  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_reset_n)
  );

  // Count two wait states
  assign access = apb_psel & apb_penable;
  assign ending = access & second_wait;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      second_wait <= 1'b0;
      ready       <= 1'b0;
    end else begin
      second_wait <= access & !second_wait & !ready;
      ready       <= ending;
    end
  end

  // Gate pready with the reset at once, so that no transfer completes while the registers are being reset.
  assign apb_pready = ready & apb_reset_n;

  // Decode the address
  assign word   = apb_paddr[5:2];
  assign listed = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0) & (word <= LAST_END);
  assign write  = access & ready & apb_pwrite & listed;

  // Write the settings
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      settings <= CONFIG_RESET;
    end else if (write) begin
      case (word)
        CTRL: begin
          settings.irq_enable <= apb_pwdata[10:8];
          settings.enable     <= apb_pwdata[0];
        end
        ENGINE_EN: begin
          settings.engine_en <= apb_pwdata[7:0];
        end
        FRAME_BASE_LO: begin
          settings.frame_base[31:12] <= apb_pwdata[31:12];
        end
        FRAME_BASE_HI: begin
          settings.frame_base[39:32] <= apb_pwdata[7:0];
        end
        FRAME_SIZE: begin
          settings.tiles_across <= apb_pwdata[5:0];
          settings.tiles_down   <= apb_pwdata[14:8];
        end
        INACTIVITY: begin
          settings.inactivity <= apb_pwdata[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Set and clear interrupt flags, setting first
  assign irq_clear = (write && word == IRQ_STATUS) ? apb_pwdata[2:0] : 3'd0;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | (event_hold & {3{status_capture}});
    end
  end

  assign apb_irq = |(irq_status & settings.irq_enable);

  // Select read data. STATUS.AXI_ERROR reads the sticky interrupt flag, so sts_axi_error is not used.
  always_comb begin
    register_data = 32'd0;
    case (word)
      ID:            register_data = FRAME_MAGIC;
      CTRL:          register_data = {21'd0, settings.irq_enable, 7'd0, settings.enable};
      STATUS:        register_data = {26'd0, irq_status[1], 5'd0};
      ENGINE_EN:     register_data = {24'd0, settings.engine_en};
      FRAME_BASE_LO: register_data = {settings.frame_base[31:12], 12'd0};
      FRAME_BASE_HI: register_data = {24'd0, settings.frame_base[39:32]};
      FRAME_SIZE:    register_data = {17'd0, settings.tiles_down, 2'd0, settings.tiles_across};
      INACTIVITY:    register_data = {8'd0, settings.inactivity};
      IRQ_STATUS:    register_data = {29'd0, irq_status};
      default:       register_data = 32'd0;
    endcase
  end

  always_comb begin
    status_data = 32'd0;
    case (word)
      STATUS:      status_data = {16'd0, status_copy.engines_idle, 3'd0, status_copy.bist_busy, 1'b0, status_copy.frame_state};
      FRAME_COUNT: status_data = {16'd0, status_copy.frame_count};
      LAST_FRAME:  status_data = {status_copy.last_duplicate, status_copy.last_missing};
      DROPPED:     status_data = {16'd0, status_copy.dropped};
      AXI_ERRORS:  status_data = {16'd0, status_copy.axi_errors};
      LAST_END:    status_data = {status_copy.last_reason, status_copy.last_end};
      default:     status_data = 32'd0;
    endcase
  end

  // Register the response
  always_ff @(posedge apb_clk) begin
    if (ending & !apb_pwrite & listed) begin
      apb_prdata <= register_data | (status_data & {32{status_valid}});
    end else begin
      apb_prdata <= 32'd0;
    end
    apb_pslverr <= ending & !listed;
  end

  // Send the settings to the core
  sync_bit u_config_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (config_ack),
    .q     (config_ack_seen)
  );

  // Send after a write to the settings, and when the core has no copy (after rst_n). An APB reset alone
  // sends nothing, so the core keeps the configuration it runs with until software writes again.
  assign settings_write = apb_psel & apb_pwrite & listed & (word != ID) & (word != STATUS) & (word <= INACTIVITY);

  sync_bit u_config_missing_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (!config_loaded),
    .q     (config_missing)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      config_pending <= 1'b0;
    end else if ((write & settings_write) | config_missing) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  // Start a handshake once the last one has ended
  assign config_start = !config_request & !config_ack_seen & config_pending;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= !config_ack_seen & (config_request | config_pending);
    end
  end

  // Hold the set for the core from the start of the handshake, so that writes may go on meanwhile
  always_ff @(posedge apb_clk) begin
    if (config_start) begin
      config_hold <= settings;
    end
  end

  sync_bit u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_seen;
    end
  end

  // The core takes a set only from a handshake whose request it saw rise after rst_n. A request that is
  // already high when the synchroniser's output first counts (two cycles after the release) may belong to
  // a handshake that began before the reset, so its set may be older than the registers: the core
  // acknowledges it without taking it and keeps the reset values, and config_missing starts the handshake
  // that brings the set as the registers hold it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_sync_ready <= 2'b00;
      config_armed      <= 1'b0;
    end else begin
      config_sync_ready <= {config_sync_ready[0], 1'b1};
      if (config_sync_ready[1] & !config_request_seen) begin
        config_armed <= 1'b1;
      end
    end
  end

  assign config_take = config_armed & config_request_seen & !config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_config <= CONFIG_RESET;
    end else if (config_take) begin
      core_config <= config_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
    end else if (config_take) begin
      config_loaded <= 1'b1;
    end
  end

  assign cfg_irq_enable   = core_config.irq_enable;
  assign cfg_enable       = core_config.enable;
  assign cfg_engine_en    = core_config.engine_en;
  assign cfg_frame_base   = core_config.frame_base;
  assign cfg_tiles_across = core_config.tiles_across;
  assign cfg_tiles_down   = core_config.tiles_down;
  assign cfg_inactivity   = core_config.inactivity;

  // Queue each abort write for its own handshake
  assign abort_write = write && word == CTRL && apb_pwdata[1];
  assign abort_start = (abort_pending | abort_write) & !abort_request & !abort_ack_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      abort_pending <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      abort_pending <= (abort_pending | abort_write) & !abort_start;
      abort_request <= abort_start | (abort_request & !abort_ack_seen);
    end
  end

  sync_bit u_abort_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (abort_ack),
    .q     (abort_ack_seen)
  );

  sync_bit u_abort_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_request),
    .q     (abort_request_seen)
  );

  // Hold the acknowledge high in reset. The APB side then withdraws a request that the core reset has
  // overtaken well within the minimum reset length, so that it is dropped rather than taken twice. The reset
  // has closed the frame anyway. An abort written during the reset waits and is taken once after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_ack <= 1'b1;
      ctl_abort <= 1'b0;
    end else begin
      abort_ack <= abort_request_seen;
      ctl_abort <= abort_request_seen & !abort_ack;
    end
  end

  // Request a status copy every 16 cycles
  assign status_start   = (status_timer == 4'd15) & !status_request & !status_ack_seen;
  assign status_capture = status_request & status_ack_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      status_timer   <= 4'd0;
      status_request <= 1'b0;
      status_valid   <= 1'b0;
    end else begin
      status_timer   <= status_timer + 4'd1;
      status_request <= status_start | (status_request & !status_ack_seen);
      status_valid   <= status_valid | status_capture;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (status_capture) begin
      status_copy <= status_hold;
    end
  end

  sync_bit u_status_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  sync_bit u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  assign status_load = status_request_seen & !status_ack;
  assign events      = {evt_bist_done, evt_axi_error, evt_frame_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack    <= 1'b0;
      event_pending <= 3'd0;
    end else begin
      status_ack    <= status_request_seen;
      event_pending <= (event_pending & {3{!status_load}}) | events;
    end
  end

  // Hold the status and the events taken with it until the next request
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold.frame_state    <= sts_frame_state;
      status_hold.bist_busy      <= sts_bist_busy;
      status_hold.engines_idle   <= sts_engines_idle;
      status_hold.frame_count    <= sts_frame_count;
      status_hold.last_missing   <= sts_last_missing;
      status_hold.last_duplicate <= sts_last_duplicate;
      status_hold.dropped        <= sts_dropped;
      status_hold.axi_errors     <= sts_axi_errors;
      status_hold.last_end       <= sts_last_end;
      status_hold.last_reason    <= sts_last_reason;
      event_hold                 <= event_pending;
    end
  end

endmodule
