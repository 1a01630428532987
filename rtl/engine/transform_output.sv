// Coefficient serialiser of the transform

module transform_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              advance,
  input  logic [9:0]        slot_valid,
  input  logic [9:0][15:0]  slot_value,
  input  logic              slot_last,
  output logic              bundle_done,
  output logic              empty,
  output logic [1:0]        coef_valid,
  output logic [1:0][15:0]  coef_value,
  output logic [1:0][3:0]   coef_band,
  output logic              coef_last,
  input  logic              coef_ready
);

  // Slots in coded order: LH1 HH1 HL1 LH2 HH2 HL2 LH3 HH3 HL3 LL3
  localparam logic [9:0][3:0] BAND = {4'd9, 4'd6, 4'd8, 4'd7, 4'd3, 4'd5, 4'd4, 4'd0, 4'd2, 4'd1};

  logic [9:0]  taken;
  logic [9:0]  remaining;
  logic [9:0]  first;
  logic [9:0]  rest;
  logic [9:0]  second;
  logic [9:0]  after;
  logic        space;
  logic        emit;
  logic        emit_last;
  logic [15:0] value_first;
  logic [15:0] value_second;
  logic [3:0]  band_first;
  logic [3:0]  band_second;

  assign remaining = slot_valid & ~taken;
  assign first     = remaining & (~remaining + 10'd1);
  assign rest      = remaining & ~first;
  assign second    = rest & (~rest + 10'd1);
  assign after     = rest & ~second;

  // Pick the first two coefficients left in the bundle
  always_comb begin
    value_first  = '0;
    value_second = '0;
    band_first   = '0;
    band_second  = '0;
    for (int i = 0; i < 10; i++) begin
      value_first  = value_first | (slot_value[i] & {16{first[i]}});
      value_second = value_second | (slot_value[i] & {16{second[i]}});
      band_first   = band_first | (BAND[i] & {4{first[i]}});
      band_second  = band_second | (BAND[i] & {4{second[i]}});
    end
  end

  // output queue of two bundles, entry 0 at the ports
  logic [1:0]       count;
  logic             pop;
  logic [1:0]       entry_pair;
  logic [1:0][15:0] entry_first;
  logic [1:0][15:0] entry_second;
  logic [1:0][3:0]  entry_band_first;
  logic [1:0][3:0]  entry_band_second;
  logic [1:0]       entry_last;

  assign space       = (count != 2'd2);
  assign emit        = space && (remaining != '0);
  assign emit_last   = slot_last && (after == '0);
  assign bundle_done = (remaining == '0) || (space && (after == '0));
  assign pop         = coef_ready && (count != 2'd0);
  assign empty       = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken <= '0;
    end else if (advance) begin
      taken <= '0;
    end else if (emit) begin
      taken <= taken | first | second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, emit} - {1'b0, pop};
    end
  end

  // Load entry 0 when it is free or leaving, otherwise entry 1
  logic load_head;
  logic load_tail;

  assign load_head = emit && ((count == 2'd0) || ((count == 2'd1) && pop));
  assign load_tail = emit && !load_head;

  always_ff @(posedge clk) begin
    if (load_head) begin
      entry_pair[0]        <= (second != '0);
      entry_first[0]       <= value_first;
      entry_second[0]      <= value_second;
      entry_band_first[0]  <= band_first;
      entry_band_second[0] <= band_second;
      entry_last[0]        <= emit_last;
    end else if (pop) begin
      entry_pair[0]        <= entry_pair[1];
      entry_first[0]       <= entry_first[1];
      entry_second[0]      <= entry_second[1];
      entry_band_first[0]  <= entry_band_first[1];
      entry_band_second[0] <= entry_band_second[1];
      entry_last[0]        <= entry_last[1];
    end
    if (load_tail) begin
      entry_pair[1]        <= (second != '0);
      entry_first[1]       <= value_first;
      entry_second[1]      <= value_second;
      entry_band_first[1]  <= band_first;
      entry_band_second[1] <= band_second;
      entry_last[1]        <= emit_last;
    end
  end

  assign coef_valid    = {entry_pair[0] && !empty, !empty};
  assign coef_value[0] = entry_first[0];
  assign coef_value[1] = entry_second[0];
  assign coef_band[0]  = entry_band_first[0];
  assign coef_band[1]  = entry_band_second[0];
  assign coef_last     = entry_last[0] && !empty;

endmodule
