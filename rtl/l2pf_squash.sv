// Squash and retire inputs, with one second-stage copy for each user
module l2pf_squash #(
  parameter int BANKS = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  squash_valid,
  input  logic [9:0]            squash_epoch,
  input  logic                  retire_valid,
  input  logic [9:0]            retire_epoch,
  output logic [BANKS-1:0]      bank_kill_valid,
  output logic [BANKS-1:0][9:0] bank_kill_epoch,
  output logic [BANKS-1:0]      bank_retire_valid,
  output logic [BANKS-1:0][9:0] bank_retire_epoch,
  output logic                  stream_kill_valid,
  output logic [9:0]            stream_kill_epoch,
  output logic                  east_kill_valid,
  output logic [9:0]            east_kill_epoch,
  output logic [8:0]            queue_kill_valid,
  output logic [8:0][9:0]       queue_kill_epoch,
  output logic                  squash_arrived
);

  // Input flops
  logic       squash_valid_q;
  logic [9:0] squash_epoch_q;
  logic       retire_valid_q;
  logic [9:0] retire_epoch_q;

  always_ff @(posedge clk) begin
    squash_valid_q <= squash_valid;
    squash_epoch_q <= squash_epoch;
    retire_valid_q <= retire_valid;
    retire_epoch_q <= retire_epoch;
  end

  assign squash_arrived = squash_valid_q;

  // Second-stage copies
  // Every copy is a register of its own, so that placement can put it beside
  // its user. Synthesis must keep them apart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_kill_valid <= '0;
      bank_retire_valid <= '0;
      stream_kill_valid <= 1'b0;
      east_kill_valid <= 1'b0;
      queue_kill_valid <= '0;
    end else begin
      bank_kill_valid <= {BANKS{squash_valid_q}};
      bank_retire_valid <= {BANKS{retire_valid_q}};
      stream_kill_valid <= squash_valid_q;
      east_kill_valid <= squash_valid_q;
      queue_kill_valid <= {9{squash_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    bank_kill_epoch <= {BANKS{squash_epoch_q}};
    bank_retire_epoch <= {BANKS{retire_epoch_q}};
    stream_kill_epoch <= squash_epoch_q;
    east_kill_epoch <= squash_epoch_q;
    queue_kill_epoch <= {9{squash_epoch_q}};
  end

endmodule
