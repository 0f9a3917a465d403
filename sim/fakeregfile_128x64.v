//==============================================================================
// fakeregfile_128x64.v
// Behavioural 128x64 register file, Liberty pin names
//==============================================================================

/* verilator lint_off BLKSEQ */

module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);
  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg [63:0] memory [0:127];
  reg [63:0] read_data;
  integer    word;

  // Stamps of the last access on each port
  realtime   write_time;
  reg  [6:0] write_address;
  realtime   read_time;
  reg  [6:0] read_address;
  realtime   collision_time;

  initial begin
    write_time     = 0;
    read_time      = 1;
    collision_time = 2;
  end

  // Write port
  // An unknown enable or address spoils the whole array.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      write_time    = $realtime;
      write_address = waddr_in;
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        for (word = 0; word < 128; word = word + 1)
          memory[word] = {64{1'bx}};
      end
      else begin
        memory[waddr_in] = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      read_time    = $realtime;
      read_address = raddr_in;
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
        read_data <= {64{1'bx}};
      else
        read_data <= memory[raddr_in];
    end
  end

  // Read and write of one address on one edge
  // Checked half a cycle later, so the order of the two port blocks does not matter.
  always @(negedge rclk) begin
    if (read_time == write_time && read_address == write_address)
      collision_time = read_time;
  end

  assign rdata_out = (collision_time == read_time) ? {64{1'bx}} : read_data;
endmodule
