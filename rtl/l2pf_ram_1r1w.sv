// One register-file macro with a read port and a write port on clk
module l2pf_ram_1r1w #(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [BITS-1:0]         read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         write_mask
);

  generate
    if (WORDS == 128 && BITS == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  (write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  (write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end else if (WORDS == 32 && BITS == 46) begin : g_32x46
      fakeregfile_32x46 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  (write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end
  endgenerate

endmodule
