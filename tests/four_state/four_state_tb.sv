// Four-state reset check: every control output of tdmr_detector, and every
// register read back over APB, must be known once the resets have acted,
// with the data inputs left unknown.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 4.0;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 3000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'bx;
  logic [13:0] smp_data = 'x;
  logic        nbr_valid = 1'b0;
  logic        nbr_start = 1'bx;
  logic [23:0] nbr_data = 'x;
  logic        llr_valid;
  logic [11:0] llr_data;
  logic [8:0]  llr_window;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  int failures = 0;
  int llr_pairs = 0;
  bit checking = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  tdmr_detector dut (.*);

  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // control outputs, every core cycle once the resets are over
  always @(posedge clk) begin
    if (checking) begin
      if (unknown({31'd0, llr_valid}) || unknown({30'd0, apb_pready, apb_pslverr}) || unknown({24'd0, scan_out})) begin
        failures++;
        if (failures <= 10) begin
          $display("FOUR-STATE FAIL at %0t: llr_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                   $time, llr_valid, apb_pready, apb_pslverr, scan_out);
        end
      end
      if (llr_valid === 1'b1) begin
        llr_pairs++;
      end
      if (llr_valid === 1'b1 && unknown({11'd0, llr_window, llr_data})) begin
        failures++;
        $display("FOUR-STATE FAIL at %0t: llr_valid with unknown data %h window %h", $time, llr_data, llr_window);
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #0.2;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #0.2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic read_back(input logic [11:0] address);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, 'x, value, error);
    if (unknown(value) || error !== 1'b0) begin
      failures++;
      $display("FOUR-STATE FAIL: register %h reads %h, pslverr %b", address, value, error);
    end
  endtask

  // one short sector, so that every pipeline has carried data once
  task automatic stream_sector();
    logic [31:0] value;
    logic error;
    apb_access(1'b1, 12'h008, 32'd1, value, error);
    apb_access(1'b1, 12'h000, 32'd1, value, error);
    @(posedge clk);
    for (int beat = 0; beat < 80; beat++) begin
      #0.1;
      nbr_valid = 1'b1;
      nbr_start = beat == 0;
      nbr_data = 24'(beat * 37);
      @(posedge clk);
    end
    for (int pair = 0; pair < 64; pair++) begin
      #0.1;
      nbr_valid = 1'b1;
      nbr_start = 1'b0;
      nbr_data = 24'(pair * 11);
      smp_valid = 1'b1;
      smp_start = pair == 0;
      smp_data = 14'(pair * 301);
      @(posedge clk);
    end
    #0.1;
    smp_valid = 1'b0;
    smp_start = 1'bx;
    smp_data = 'x;
    nbr_valid = 1'b0;
    nbr_start = 1'bx;
    nbr_data = 'x;
  endtask

  initial begin
    repeat (RESET_CYCLES + 4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) @(posedge clk);
    checking = 1'b1;

    for (int address = 12'h000; address <= 12'h018; address += 4) begin
      read_back(12'(address));
    end
    for (int row = 0; row < 72; row++) begin
      read_back(12'h100 + 12'(4 * row));
    end

    stream_sector();
    repeat (CHECK_CYCLES) @(posedge clk);

    if (llr_pairs != 64) begin
      failures++;
      $display("FOUR-STATE FAIL: %0d LLR pairs, expected 64", llr_pairs);
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown values", failures);
    $fatal(1, "four-state check failed");
  end

  initial begin
    #200000;
    $display("FOUR-STATE FAIL: watchdog");
    $fatal(1, "four-state check timed out");
  end

endmodule
