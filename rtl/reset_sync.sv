// Reset synchroniser with an optional stretch after release
module reset_sync #(
  parameter int HOLD_CYCLES = 0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic released;
  logic domain_rst;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (released)
  );

  if (HOLD_CYCLES == 0) begin : g_plain
    assign domain_rst = !released;
  end else begin : g_hold
    localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

    logic [COUNT_WIDTH-1:0] hold_count;
    logic holding;

    // holding is hold_count != 0 kept in its own flop. The reset that leaves
    // this domain is an OR of two flops, and it can glitch low for a moment
    // when rst_n falls again exactly as the hold ends (released falls on the
    // edge where holding falls). A receiving synchroniser may then see one
    // cycle of release, in which at most one APB access is taken and then
    // answered with an error.
    always_ff @(posedge clk) begin
      if (!released) begin
        hold_count <= COUNT_WIDTH'(HOLD_CYCLES);
        holding <= 1'b1;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
        holding <= hold_count > COUNT_WIDTH'(1);
      end
    end

    assign domain_rst = !released || holding;
  end

  // scan takes the pin directly
  assign rst = test_mode ? !rst_n_pin : domain_rst;

endmodule
