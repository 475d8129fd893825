// Branch-metric store: one single-port bank per window slot, and a registered
// 4:1 selector for each of the two read jobs.
module bm_store
  import tdmr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  input  logic                     wr_valid,
  input  logic [1:0]               wr_bank,
  input  logic [5:0]               wr_addr,
  input  logic [BM_WORD_WIDTH-1:0] wr_word,

  input  logic                     wu_valid,
  input  logic [1:0]               wu_bank,
  input  logic [5:0]               wu_addr,
  output logic [BM_WORD_WIDTH-1:0] wu_word,

  input  logic                     bw_valid,
  input  logic [1:0]               bw_bank,
  input  logic [5:0]               bw_addr,
  output logic [BM_WORD_WIDTH-1:0] bw_word
);

  logic [3:0][BM_WORD_WIDTH-1:0] read_data;

  // banks
  for (genvar i = 0; i < 4; i++) begin : bank
    logic       write;
    logic       warmup_read;
    logic       backward_read;
    logic [5:0] addr;

    assign write = wr_valid && wr_bank == 2'(i);
    assign warmup_read = wu_valid && wu_bank == 2'(i);
    assign backward_read = bw_valid && bw_bank == 2'(i);
    assign addr = write ? wr_addr : (warmup_read ? wu_addr : bw_addr);

    sram_64x256_sp u_sram (
      .clk   (clk),
      .ce    (write || warmup_read || backward_read),
      .we    (write),
      .addr  (addr),
      .wdata (wr_word),
      .rdata (read_data[i])
    );

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (32'(write) + 32'(warmup_read) + 32'(backward_read) <= 32'd1);
      end
    end
  end

  // read selectors
  logic       warmup_read_q;
  logic       backward_read_q;
  logic [1:0] warmup_bank_q;
  logic [1:0] backward_bank_q;
  logic       warmup_clk;
  logic       backward_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      warmup_read_q <= 1'b0;
      backward_read_q <= 1'b0;
    end else begin
      warmup_read_q <= wu_valid;
      backward_read_q <= bw_valid;
    end
    warmup_bank_q <= wu_bank;
    backward_bank_q <= bw_bank;
  end

  clock_gate u_warmup_gate (
    .clk     (clk),
    .enable  (warmup_read_q || rst),
    .test_en (test_en),
    .gclk    (warmup_clk)
  );

  clock_gate u_backward_gate (
    .clk     (clk),
    .enable  (backward_read_q || rst),
    .test_en (test_en),
    .gclk    (backward_clk)
  );

  always_ff @(posedge warmup_clk) begin
    wu_word <= read_data[warmup_bank_q];
  end

  always_ff @(posedge backward_clk) begin
    bw_word <= read_data[backward_bank_q];
  end

endmodule
