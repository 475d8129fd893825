// Scan shift of tdmr_detector with both clocks in phase
`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 65536;

  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;
  logic [7:0] pattern [0:MAX_CYCLES-1];
  string      pattern_file;
  string      trace_file;
  int         cycles;
  int         trace;

  tdmr_detector dut (
    .clk         (clock),
    .pclk        (clock),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_start   (1'b0),
    .smp_data    (14'd0),
    .nbr_valid   (1'b0),
    .nbr_start   (1'b0),
    .nbr_data    (24'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .llr_valid   (),
    .llr_data    (),
    .llr_window  (),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +pattern=FILE +cycles=N +trace=FILE");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "pattern length %0d out of range", cycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    // scan_out is recorded before scan_in changes, so a chain of L flops
    // returns the word of cycle n in the record of cycle n + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD / 4);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    $fclose(trace);
    $finish;
  end

endmodule
