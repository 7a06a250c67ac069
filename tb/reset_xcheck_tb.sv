// Four-state reset check: after reset no control output is unknown, and the
// gated registers read back their reset values
`timescale 1ns/1ps
module l2pf_reset_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         l2req_valid;
  logic [39:0]  l2req_line;
  logic [9:0]   l2req_epoch;
  logic         cfg_in_valid;
  logic [63:0]  cfg_in_data;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [63:0]  cfg_out_data;
  logic [15:0]  scan_out;
  int           faults;
  int           cycle;

  l2pf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .train_valid   (4'b0),
    .train_paddr   (184'b0),
    .train_pc_hash (96'b0),
    .train_epoch   (40'b0),
    .train_type    (20'b0),
    .squash_valid  (1'b0),
    .squash_epoch  (10'b0),
    .retire_valid  (1'b0),
    .retire_epoch  (10'b0),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (1'b1),
    .l2req_line    (l2req_line),
    .l2req_epoch   (l2req_epoch),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.476 clk = ~clk;
  end

  // control outputs, every cycle from the second cycle of reset
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 2) begin
      if ($isunknown({l2req_valid, cfg_in_ready, cfg_out_valid, scan_out})) begin
        $display("XCHECK unknown control output in cycle %0d: l2req_valid %b cfg_in_ready %b cfg_out_valid %b",
                 cycle, l2req_valid, cfg_in_ready, cfg_out_valid);
        faults++;
      end
      if (l2req_valid === 1'b1 && $isunknown({l2req_line, l2req_epoch})) begin
        $display("XCHECK unknown l2req data in cycle %0d", cycle);
        faults++;
      end
      if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) begin
        $display("XCHECK unknown reply %h in cycle %0d", cfg_out_data, cycle);
        faults++;
      end
    end
  end

  // one read, checked against its reset value
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    @(posedge clk);
    cfg_in_valid <= 1'b1;
    cfg_in_data <= {2'd0, 6'd0, 8'(address >> 2), 4'd0, address, 32'd0};
    do @(posedge clk); while (cfg_in_ready !== 1'b1);
    cfg_in_valid <= 1'b0;
    do @(posedge clk); while (cfg_out_valid !== 1'b1);
    if (cfg_out_data[31:0] !== expected || cfg_out_data[63:62] !== 2'd0) begin
      $display("XCHECK register %h reads %h, expected %h", address, cfg_out_data, expected);
      faults++;
    end
  endtask

  initial begin
    faults = 0;
    cycle = 0;
    rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = 64'd0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;

    // after the sweep
    repeat (140) @(posedge clk);
    read_register(12'h000, 32'h4C325046);
    read_register(12'h010, 32'h3);
    read_register(12'h014, 32'h204);
    read_register(12'h018, 32'h202);
    read_register(12'h020, 32'h0);
    read_register(12'h024, 32'h0);
    read_register(12'h028, 32'h0);
    for (int counter = 0; counter < 12; counter++) begin
      read_register(12'(12'h100 + 4 * counter), 32'h0);
    end
    repeat (20) @(posedge clk);

    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
