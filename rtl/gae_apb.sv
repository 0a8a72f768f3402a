// APB3 slave that passes each access to the core over a four-phase handshake.
module gae_apb (
  input  logic        clk,            // apb_pclk
  input  logic        rst,

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE
  output logic        request,
  output logic [9:0]  request_address,  // word address, held while request is high
  output logic [17:0] request_wdata,    // bits that some register keeps, held while request is high
  output logic        request_write,    // held while request is high
  input  logic        core_ack,         // core domain
  input  logic [31:0] core_rdata,       // core domain, held while core_ack is high
  input  logic        core_running      // core domain, synchronized rst_n
);

  logic ack_seen;
  logic running_seen;
  logic access;
  logic error_wait;
  logic [9:0] word;
  logic readable;
  logic writable;
  logic refused;

  // CROSSINGS FROM THE CORE
  gae_sync u_ack_sync (
    .clk(clk),
    .d(core_ack),
    .q(ack_seen)
  );

  gae_sync u_running_sync (
    .clk(clk),
    .d(core_running),
    .q(running_seen)
  );

  // A new request waits until the acknowledge of the last one has fallen.
  assign access = psel && penable && !pready && !request && !error_wait && !ack_seen;

  // ADDRESS DECODE
  // The decode reads paddr, because request_address is loaded on the same edge that must already know the outcome.
  assign word = paddr[11:2];
  assign writable = word == 10'h001 || word == 10'h002 || (word >= 10'h010 && word <= 10'h01b);
  assign readable = writable || word == 10'h000 || (word >= 10'h040 && word <= 10'h078);
  assign refused = !running_seen || (pwrite ? !writable : !readable);

  // REQUEST DATA
  // No reset, so that a reset of this side alone cannot change the data under a request that the core is about to take.
  always_ff @(posedge clk) begin
    if (access && running_seen) begin
      request_address <= paddr[11:2];
      request_wdata <= pwdata[17:0];
      request_write <= pwrite;
    end
  end

  // ACCESS CONTROL
  // A refused access waits one cycle in error_wait, so that it also takes four cycles. It is refused for the core
  // reset, an unmapped address or a write to a read-only register.
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      error_wait <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      error_wait <= access && refused;
      if (access && !refused) begin
        request <= 1'b1;
      end
      if (error_wait) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end
      if (request && ack_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        if (!request_write) begin
          prdata <= core_rdata;
        end
      end else if (request && !running_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end
    end
  end

endmodule
