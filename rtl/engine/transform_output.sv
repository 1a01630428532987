// Coefficient serialiser of the transform

module transform_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              advance,
  input  logic [9:0]        next_valid,
  input  logic [9:0]        slot_valid,
  input  logic [9:0][15:0]  slot_value,
  input  logic              slot_last,
  output logic              bundle_done,
  output logic [1:0]        coef_valid,
  output logic [1:0][15:0]  coef_value,
  output logic [1:0][3:0]   coef_band,
  output logic              coef_last,
  input  logic              coef_ready
);

  // Slots in coded order: LH1 HH1 HL1 LH2 HH2 HL2 LH3 HH3 HL3 LL3
  localparam logic [39:0] BAND = {4'd9, 4'd6, 4'd8, 4'd7, 4'd3, 4'd5, 4'd4, 4'd0, 4'd2, 4'd1};

  logic [3:0] count;
  logic [3:0] next_count;
  logic       few;
  logic [9:0] taken;
  logic [9:0] remaining;
  logic [9:0] first;
  logic [9:0] rest;
  logic [9:0] second;

  // Count the coefficients left in the bundle
  always_comb begin
    next_count = '0;
    for (int i = 0; i < 10; i++) begin
      next_count = next_count + 4'(next_valid[i]);
    end
  end

  logic empty;

  assign few         = (count <= 4'd2);
  assign empty       = (count == 4'd0);
  assign bundle_done = empty || (few && coef_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (advance) begin
      count <= next_count;
    end else if (coef_ready && !few) begin
      count <= count - 4'd2;
    end else if (coef_ready) begin
      count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken <= '0;
    end else if (advance) begin
      taken <= '0;
    end else if (coef_ready) begin
      taken <= taken | first | second;
    end
  end

  // Present the first two coefficients left in the bundle
  assign remaining = slot_valid & ~taken;
  assign first     = remaining & (~remaining + 10'd1);
  assign rest      = remaining & ~first;
  assign second    = rest & (~rest + 10'd1);

  always_comb begin
    coef_value = '0;
    coef_band  = '0;
    for (int i = 0; i < 10; i++) begin
      coef_value[0] = coef_value[0] | (slot_value[i] & {16{first[i]}});
      coef_value[1] = coef_value[1] | (slot_value[i] & {16{second[i]}});
      coef_band[0]  = coef_band[0] | (BAND[4*i +: 4] & {4{first[i]}});
      coef_band[1]  = coef_band[1] | (BAND[4*i +: 4] & {4{second[i]}});
    end
  end

  assign coef_valid = {!few || (count == 4'd2), !empty};
  assign coef_last  = slot_last && few && !empty;

endmodule
