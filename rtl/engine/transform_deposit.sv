// Row buffer word assembly

module transform_deposit #(
  parameter int FIELD = 32,
  parameter int UNIT  = 32,
  parameter int OB    = 1
) (
  input  logic [1:0][63:0]    assembly,
  input  logic [1:0][FIELD-1:0] field,
  input  logic [OB-1:0]       offset,
  output logic [1:0][63:0]    merged,
  output logic [1:0][FIELD-1:0] upper
);

  logic [63:0]           keep_mask;
  logic [1:0][63+FIELD:0] placed;

  // Keep the bits below the field, take the field and everything above it
  assign keep_mask = ~(64'hffff_ffff_ffff_ffff << (int'(offset) * UNIT));

  for (genvar r = 0; r < 2; r++) begin : g_ram
    assign placed[r] = (64 + FIELD)'(field[r]) << (int'(offset) * UNIT);
    assign merged[r] = (assembly[r] & keep_mask) | (placed[r][63:0] & ~keep_mask);
    assign upper[r]  = placed[r][63+FIELD:64];
  end

endmodule
