// Behavioural model of fakeregfile_64x64 with the pins of its LEF view
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0] raddr_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [5:0] waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [63:0] mem [0:63];

  // A set mask bit writes that bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of a word written at the same edge returns the old word. The
  // kit promises no read data after an edge without a read, so it goes
  // unknown there.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
