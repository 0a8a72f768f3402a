// Resets the final netlist from an all-unknown state and checks that its control outputs become known.
`timescale 1ns/1ps
module four_state_tb;

  localparam real RESET_NS = 40.0;  // minimum low time of both resets in the func mode
  localparam integer CYCLES = 500;  // clk cycles after the release

  // PORTS
  reg         clk = 1'b0;
  reg         apb_pclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         apb_presetn = 1'b0;
  wire        pair_tready, res_tvalid, map_tready, apb_pready, apb_pslverr;
  wire [63:0] res_tdata;
  wire [31:0] apb_prdata;
  wire [8:0]  scan_out;

  gae dut (
    .clk(clk), .rst_n(rst_n),
    .pair_tvalid(1'b0), .pair_tready(pair_tready), .pair_tdata(192'd0), .pair_tlast(1'b0),
    .res_tvalid(res_tvalid), .res_tdata(res_tdata),
    .map_tvalid(1'b0), .map_tready(map_tready), .map_tdata(64'd0), .map_tlast(1'b0),
    .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  // CLOCKS
  // clk runs at 889 ps, split 444 and 445 ps to stay on the 1 ps grid.
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end
  always #5 apb_pclk = ~apb_pclk;

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, from the release of the resets to the end.
  reg     checking = 1'b0;
  integer unknown_clk = 0, unknown_apb = 0, samples_clk = 0, samples_apb = 0;

  always @(negedge clk) if (checking) begin
    samples_clk = samples_clk + 1;
    if (^{pair_tready, res_tvalid, map_tready, res_tdata} === 1'bx) begin
      if (unknown_clk < 10)
        $display("%0.3f ns: unknown clk output, pair_tready %b res_tvalid %b map_tready %b res_tdata %h", $realtime,
                 pair_tready, res_tvalid, map_tready, res_tdata);
      unknown_clk = unknown_clk + 1;
    end
  end

  always @(negedge apb_pclk) if (checking) begin
    samples_apb = samples_apb + 1;
    if (^{apb_pready, apb_pslverr} === 1'bx) begin
      if (unknown_apb < 10)
        $display("%0.3f ns: unknown APB output, apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      unknown_apb = unknown_apb + 1;
    end
  end

  // RESET AND IDLE RUN
  // The outputs must start unknown, or the run would not show that the reset clears them.
  reg start_unknown;
  initial begin
    #0.1;
    start_unknown = (^{pair_tready, res_tvalid, map_tready, apb_pready, apb_pslverr} === 1'bx);
    #(RESET_NS - 0.1);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;
    repeat (CYCLES) @(posedge clk);
    #1;
    checking = 1'b0;

    $display("released at %0.3f ns, %0d clk and %0d apb_pclk samples", RESET_NS, samples_clk, samples_apb);
    $display("final values: pair_tready %b res_tvalid %b map_tready %b res_tdata %h apb_pready %b apb_pslverr %b",
             pair_tready, res_tvalid, map_tready, res_tdata, apb_pready, apb_pslverr);
    if (!start_unknown) $display("FOUR STATE FAIL: the outputs were known before the reset, so the start was not unknown");
    else if (samples_clk == 0 || samples_apb == 0) $display("FOUR STATE FAIL: no samples were taken");
    else if (unknown_clk + unknown_apb > 0)
      $display("FOUR STATE FAIL: %0d clk and %0d apb_pclk samples with an unknown output", unknown_clk, unknown_apb);
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
