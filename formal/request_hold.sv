// Equivalence of the APB slave and its request-data mutant under the APB3 protocol.
module request_hold (
  input  logic        clk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_running
);

  logic        rst, synced_n;
  logic [31:0] prdata_ref, prdata_mut;
  logic        pready_ref, pready_mut, pslverr_ref, pslverr_mut, request_ref, request_mut;
  logic [9:0]  address_ref, address_mut;
  logic [17:0] wdata_ref, wdata_mut;
  logic        write_ref, write_mut;

  gae_reset_sync u_reset (.clk(clk), .reset_n(presetn), .scan_mode(1'b0), .synced_n(synced_n), .reset(rst));

  gae_apb u_ref (
    .clk(clk), .rst(rst), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata_ref), .pready(pready_ref), .pslverr(pslverr_ref), .request(request_ref),
    .request_address(address_ref), .request_wdata(wdata_ref), .request_write(write_ref),
    .core_ack(core_ack), .core_rdata(core_rdata), .core_running(core_running)
  );

  gae_apb_mutant u_mut (
    .clk(clk), .rst(rst), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata_mut), .pready(pready_mut), .pslverr(pslverr_mut), .request(request_mut),
    .request_address(address_mut), .request_wdata(wdata_mut), .request_write(write_mut),
    .core_ack(core_ack), .core_rdata(core_rdata), .core_running(core_running)
  );

  // STARTUP
  // The synchronizers have no reset, so apb_presetn is held low for four cycles and nothing is judged before.
  logic [2:0] age = 3'd0;
  always_ff @(posedge clk) if (age != 3'd4) age <= age + 3'd1;
  wire started = age == 3'd4;
  always_comb if (!started) assume (!presetn);

  // APB3 MASTER
  // Setup then access, wait states until PREADY, and address, direction and data held for the whole transfer (AMBA
  // APB Protocol Specification, Operating states). A master in reset drives PSEL low and anything else. NO_HOLD drops
  // the hold for the control run, which must fail.
  logic past_valid = 1'b0;
  logic past_psel, past_penable, past_pready, past_pwrite;
  logic [11:0] past_paddr;
  logic [31:0] past_pwdata;
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_psel <= psel;
    past_penable <= penable;
    past_pready <= pready_ref;
    past_pwrite <= pwrite;
    past_paddr <= paddr;
    past_pwdata <= pwdata;
  end
  wire past_ongoing = past_valid && past_psel && !(past_penable && past_pready);
  always_comb begin
    assume (!penable || psel);
    if (!presetn) assume (!psel);
    if (presetn && past_ongoing) assume (psel && (penable || !past_penable));
    if (presetn && past_valid && past_psel && !past_penable) assume (penable);
    if (past_valid && past_psel && past_penable && past_pready) assume (!penable);
`ifndef NO_HOLD
    if (presetn && past_ongoing) assume (paddr == past_paddr && pwrite == past_pwrite && pwdata == past_pwdata);
`endif
  end

  // CUT REQUESTS
  // apb_presetn low while a request is high, until the synchronized reset clears the request and PRDATA
  logic cut = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) cut <= 1'b0;
    else if (!presetn && request_ref) cut <= 1'b1;
  end

  // EQUIVALENCE
  // PRDATA may differ after a cut, which the cover below reaches. The last assertion keeps the induction to reachable
  // states, since outside a cut a request is high only inside a transfer whose address and data the original holds.
  always_comb if (started) begin
    assert (request_mut == request_ref);
    assert (pready_mut == pready_ref);
    assert (pslverr_mut == pslverr_ref);
    if (!cut) assert (prdata_mut == prdata_ref);
    if (request_ref && !cut) begin
      assert (address_mut == address_ref && wdata_mut == wdata_ref && write_mut == write_ref);
`ifndef NO_HOLD
      if (presetn) assert (psel && penable && !pready_ref && address_ref == paddr[11:2] && wdata_ref == pwdata[17:0]
                           && write_ref == pwrite);
`endif
    end
  end

  // REACHABILITY
  logic read_done = 1'b0, write_done = 1'b0;
  always_ff @(posedge clk) begin
    if (started && pready_ref && !pslverr_ref && !past_pwrite) read_done <= 1'b1;
    if (started && pready_ref && !pslverr_ref && past_pwrite) write_done <= 1'b1;
  end
  always_comb if (started) begin
    cover (read_done && write_done);
    cover (pready_ref && pslverr_ref);
    cover (cut && prdata_mut != prdata_ref);
  end

endmodule
