// APB completer on pclk that passes each access to the core domain as a
// four-phase request and acknowledge. We capture the address, data and
// direction of an access phase, check one cycle later that the access is
// still there, then raise req and wait for the core's ack to arrive through a
// synchroniser. The answer is registered, req falls, and the next access waits
// until ack has been seen low again.
module apb_if (
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        core_rst
);

  // An acknowledge for a request that the core sampled just before an APB
  // reset or a dropped access can arrive several cycles later. We take no
  // access for this many cycles afterwards, so that such an acknowledge is
  // seen and waited out instead of being taken for the next request. The
  // count holds while clk is at least as fast as pclk.
  localparam logic [2:0] SETTLE_AFTER_RESET = 3'd6;

  // The registered psel and penable still show a finished access for two
  // cycles after pready.
  localparam logic [2:0] SETTLE_AFTER_ANSWER = 3'd2;

  // input registers
  logic psel_q;
  logic penable_q;

  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
  end

  // crossings
  logic ack_seen;
  logic core_in_reset;

  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // transfer control
  logic       busy_q;
  logic       req_q;
  logic       pready_q;
  logic       pslverr_q;
  logic [2:0] settle_q;

  logic access_waiting;
  logic refuse;
  logic capture;
  logic cancel;
  logic abort;
  logic complete;
  logic answer;

  assign access_waiting = psel_q && penable_q && !busy_q && settle_q == '0;
  assign refuse = access_waiting && core_in_reset;
  assign capture = access_waiting && !core_in_reset && !ack_seen;

  // An access that disappears before its answer was dropped by a requester
  // reset that prst has not reached yet. We drop it too, so that no answer
  // goes out to a transfer that may start right after that reset. In the
  // cycle after a capture this also discards pins that changed under the
  // capture.
  assign cancel = busy_q && !(psel_q && penable_q);
  assign abort = busy_q && core_in_reset && !cancel;
  assign complete = busy_q && req_q && ack_seen && !core_in_reset && !cancel;
  assign answer = refuse || abort || complete;

  always_ff @(posedge pclk) begin
    if (prst) begin
      busy_q <= 1'b0;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      settle_q <= SETTLE_AFTER_RESET;
    end else begin
      busy_q <= capture || (busy_q && !cancel && !abort && !complete);
      req_q <= busy_q && !cancel && !abort && !complete;
      pready_q <= answer;
      pslverr_q <= refuse || abort || (complete && ack_err);
      if (cancel) begin
        settle_q <= SETTLE_AFTER_RESET;
      end else if (answer) begin
        settle_q <= SETTLE_AFTER_ANSWER;
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
    end
  end

  // Held access, not cleared by prst: the core may still be sampling it
  // when an APB reset comes.
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        write_q;

  always_ff @(posedge pclk) begin
    if (capture) begin
      addr_q <= apb_paddr[11:2];
      wdata_q <= apb_pwdata;
      write_q <= apb_pwrite;
    end
  end

  // Read data is zero except in the cycle that answers a read.
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    prdata_q <= (complete && !write_q) ? ack_rdata : '0;
  end

  assign req = req_q;
  assign req_addr = {addr_q, 2'b00};
  assign req_wdata = wdata_q;
  assign req_write = write_q;

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
