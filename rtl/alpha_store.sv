// We keep the forward metrics of four window slots as 8-bit differences to
// state 0, slots 0 and 1 in the first two-port SRAM and slots 2 and 3 in the
// second. A write forms and registers the saturated differences and goes to
// the SRAM in the next cycle. The read data is registered after the bank
// select.
module alpha_store
  import tdmr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_en,
  input  logic                             wr_valid,
  input  logic [1:0]                       wr_slot,
  input  logic [5:0]                       wr_addr,
  input  logic [NUM_STATES*SM_WIDTH-1:0]   wr_metrics,
  input  logic                             rd_valid,
  input  logic [1:0]                       rd_slot,
  input  logic [5:0]                       rd_addr,
  output logic [ALPHA_WORD_WIDTH-1:0]      rd_alpha
);

  localparam int BANKS = 2;
  localparam int RAM_WIDTH = 64;
  localparam int RAM_ADDR_WIDTH = 7;
  localparam logic signed [SM_WIDTH-1:0] UPPER = SM_WIDTH'(2 ** (ALPHA_WIDTH - 1) - 1);
  localparam logic signed [SM_WIDTH-1:0] LOWER = SM_WIDTH'(-(2 ** (ALPHA_WIDTH - 1)));

  function automatic logic [ALPHA_WIDTH-1:0] saturate(input logic signed [SM_WIDTH-1:0] difference);
    if (difference > UPPER)
      return ALPHA_WIDTH'(UPPER);
    else if (difference < LOWER)
      return ALPHA_WIDTH'(LOWER);
    else
      return ALPHA_WIDTH'(difference);
  endfunction

  logic                                    write_clk;
  logic                                    read_clk;
  logic [NUM_STATES-1:1][ALPHA_WIDTH-1:0]  difference;
  logic [NUM_STATES-1:1][ALPHA_WIDTH-1:0]  difference_q;
  logic                                    write_valid_q;
  logic [1:0]                              write_slot_q;
  logic [5:0]                              write_addr_q;
  logic                                    read_valid_q;
  logic                                    read_bank_q;
  logic [BANKS-1:0]                        bank_we;
  logic [BANKS-1:0]                        bank_re;
  logic [RAM_ADDR_WIDTH-1:0]               write_address;
  logic [RAM_ADDR_WIDTH-1:0]               read_address;
  logic [RAM_WIDTH-1:0]                    write_word;
  logic [BANKS-1:0][RAM_WIDTH-1:0]         bank_rdata;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_valid | rst),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_valid_q | rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  // differences to state 0
  for (genvar s = 1; s < NUM_STATES; s++) begin : g_difference
    assign difference[s] = saturate(wr_metrics[SM_WIDTH*s +: SM_WIDTH] - wr_metrics[SM_WIDTH-1:0]);
  end

  always_ff @(posedge write_clk) begin
    difference_q <= difference;
    write_slot_q <= wr_slot;
    write_addr_q <= wr_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
      read_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= rd_slot[1];
  end

  // banks
  assign write_address = {write_slot_q[0], write_addr_q};
  assign read_address = {rd_slot[0], rd_addr};
  assign write_word = {difference_q, ALPHA_WIDTH'(0)};

  for (genvar b = 0; b < BANKS; b++) begin : bank
    assign bank_we[b] = write_valid_q && (write_slot_q[1] == b[0]);
    assign bank_re[b] = rd_valid && !rst && (rd_slot[1] == b[0]);

    sram_128x64_tp u_ram (
      .clk   (clk),
      .we    (bank_we[b]),
      .waddr (write_address),
      .wdata (write_word),
      .wmask ('1),
      .re    (bank_re[b]),
      .raddr (read_address),
      .rdata (bank_rdata[b])
    );

    always @(posedge clk) begin
      if (!rst && bank_we[b] && bank_re[b]) begin
        assert (write_address != read_address)
          else $error("alpha_store: read and write of address %0d in bank %0d in one cycle", read_address, b);
      end
    end
  end

  // read register
  always_ff @(posedge read_clk) begin
    rd_alpha <= bank_rdata[read_bank_q];
  end

endmodule
