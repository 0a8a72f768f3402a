// Shifts a pseudo-random pattern through every scan chain of the final netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam integer CHAINS = 9;
  localparam integer PATTERN = 256;  // known bits checked at each scan_out after its chain is full
  localparam integer MAX_LENGTH = 4096;

  // PORTS
  reg         clk = 1'b0;
  reg         apb_pclk = 1'b0;
  reg  [8:0]  scan_in = 9'bx;  // unknown until the first sample, so no edge before it shifts a known bit
  wire [8:0]  scan_out;
  wire        pair_tready, res_tvalid, map_tready, apb_pready, apb_pslverr;
  wire [63:0] res_tdata;
  wire [31:0] apb_prdata;

  gae dut (
    .clk(clk), .rst_n(1'b1),
    .pair_tvalid(1'b0), .pair_tready(pair_tready), .pair_tdata(192'd0), .pair_tlast(1'b0),
    .res_tvalid(res_tvalid), .res_tdata(res_tdata),
    .map_tvalid(1'b0), .map_tready(map_tready), .map_tdata(64'd0), .map_tlast(1'b0),
    .apb_pclk(apb_pclk), .apb_presetn(1'b1), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  // Both domains shift at 100 MHz with rising edges at 10n + 5 ns.
  always #5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // EXPECTED CHAINS
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer chain, cycle, cycles, failed, value;
  reg [31:0] lfsr [0:CHAINS-1];
  reg        sent [0:CHAINS-1][0:MAX_LENGTH+PATTERN];
  integer    unknown [0:CHAINS-1];
  integer    first_known [0:CHAINS-1];
  integer    errors [0:CHAINS-1];
  reg [255:0] name;

  initial begin
    failed = 0;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no expected inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d has an expected length of %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] + PATTERN > cycles) cycles = length[chain] + PATTERN;
      lfsr[chain] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      unknown[chain] = 0;
      first_known[chain] = -1;
      errors[chain] = 0;
    end

    // SHIFT
    // scan_in changes at the falling edge, and scan_out is sampled 1 ns before the rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'd0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #4;
      // Sample k is taken before rising edge k, so the first bit sent must appear at sample length.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          if (first_known[chain] < 0) unknown[chain] = unknown[chain] + 1;
          else if (cycle < length[chain] + PATTERN) errors[chain] = errors[chain] + 1;
        end else begin
          if (first_known[chain] < 0) first_known[chain] = cycle;
          if (cycle >= length[chain] && cycle < length[chain] + PATTERN
              && scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain][0]))
            errors[chain] = errors[chain] + 1;
        end
      end
    end

    // RESULTS
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (first_known[chain] < 0) begin
        $display("chain %0d: FAIL, scan_out[%0d] stayed unknown for all %0d cycles (expected length %0d)",
                 chain, chain, cycles, length[chain]);
        failed = 1;
      end else if (first_known[chain] != length[chain] || errors[chain] != 0) begin
        $display("chain %0d: FAIL, measured length %0d, expected %0d, %0d of %0d pattern bits wrong (inversion %0d)",
                 chain, first_known[chain], length[chain], errors[chain], PATTERN, invert[chain]);
        failed = 1;
      end else begin
        $display("chain %0d: pass, length %0d, inversion %0d, %0d pattern bits", chain, first_known[chain],
                 invert[chain], PATTERN);
      end
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
