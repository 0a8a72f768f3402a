// Round to nearest even by a fixed shift, then saturate.
module gae_round #(
  parameter int IN_WIDTH = 38,
  parameter int SHIFT = 16,
  parameter int OUT_WIDTH = 18
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] rounded,
  output logic                 saturated
);

  localparam int KEEP = IN_WIDTH - SHIFT;

  logic [KEEP-1:0] truncated;
  logic            guard;
  logic            sticky;
  logic            up;
  logic [KEEP:0]   total;
  logic [KEEP:OUT_WIDTH-1] high;

  assign truncated = value[IN_WIDTH-1:SHIFT];
  assign guard = value[SHIFT-1];
  assign sticky = |value[SHIFT-2:0];
  assign up = guard & (sticky | truncated[0]);
  assign total = {truncated[KEEP-1], truncated} + (KEEP+1)'(up);

  assign high = total[KEEP:OUT_WIDTH-1];
  assign saturated = !((&high) | (~|high));

  always_comb begin
    if (!saturated)
      rounded = total[OUT_WIDTH-1:0];
    else if (total[KEEP])
      rounded = {1'b1, {(OUT_WIDTH-1){1'b0}}};
    else
      rounded = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  end

endmodule
