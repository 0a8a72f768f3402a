// Copies of a value, each loaded once per round from the one before it.
module gae_value_chain #(
  parameter int WIDTH = 18,
  parameter int COPIES = 1,
  parameter bit EXTERNAL = 1'b0             // copy 0 is the input itself
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         enable,   // high in the cycle before the load edge
  input  logic [WIDTH-1:0]             d,
  output logic [COPIES-1:0][WIDTH-1:0] q
);

  logic [WIDTH-1:0] head;

  if (EXTERNAL) begin : g_external
    assign head = d;
  end

  if (!EXTERNAL || COPIES > 1) begin : g_registers
    logic clk_gated;

    gae_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable | rst),
      .test_enable (scan_en),
      .clk_gated   (clk_gated)
    );

    if (!EXTERNAL) begin : g_head
      always_ff @(posedge clk_gated)
        head <= d;
    end

    if (COPIES > 1) begin : g_later
      logic [COPIES-2:0][WIDTH-1:0] later;

      always_ff @(posedge clk_gated) begin
        later[0] <= head;
        for (int c = 1; c < COPIES - 1; c++)
          later[c] <= later[c-1];
      end

      assign q[COPIES-1:1] = later;
    end
  end

  assign q[0] = head;

endmodule
