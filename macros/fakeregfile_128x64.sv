// Behavioural model of the ASAP7 fakeregfile_128x64 two-port macro
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];
  logic [63:0] read_word;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  realtime     write_time;
  realtime     read_time;
  realtime     last_read_edge;
  logic        collision;

  initial begin
    write_address = '0;
    read_address = '0;
    write_time = -1.0;
    read_time = -2.0;
    last_read_edge = -3.0;
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_address <= waddr_in;
      write_time <= $realtime;
    end
  end

  always @(posedge rclk) begin
    last_read_edge <= $realtime;
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_address <= raddr_in;
      read_time <= $realtime;
    end
  end

  // The clocks are separate pins, so a read and a write of one address count
  // as one cycle when their edges fall at the same time. The read data then
  // stays unknown until the next read or write. We check on the falling edge
  // because the stamps may pass through a false match while they update.
  assign collision = (write_time == read_time) && (write_address == read_address);
  assign rdata_out = collision ? 'x : read_word;

  always @(negedge rclk) begin
    if (read_time == last_read_edge) begin
      assert (!collision) else $error("fakeregfile_128x64: read and write of address %0d in one cycle", read_address);
    end
  end

endmodule
