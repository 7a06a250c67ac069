// Register file with free read data, for the survivor proof
// Each read returns read_word, a free value in every cycle. The miter ties
// the words of the two bank copies together when both read one address in
// one cycle, and it checks the write ports apart, so no storage is needed.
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

  logic [63:0]     free_word;
  logic [BITS-1:0] read_word;

  l2pf_free_word u_free (
    .word (free_word)
  );

  assign read_word = free_word[BITS-1:0];

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= read_word;
    end
  end

endmodule
