// Training input flops (T0) and the crossbar from the four lanes to the banks
module l2pf_ingress #(
  parameter int BANKS = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [3:0]             train_valid,
  input  logic [183:0]           train_paddr,
  input  logic [95:0]            train_pc_hash,
  input  logic [39:0]            train_epoch,
  input  logic [19:0]            train_type,
  output logic [BANKS-1:0]       bank_valid,
  output logic [BANKS-1:0][45:0] bank_paddr,
  output logic [BANKS-1:0][23:0] bank_pc_hash,
  output logic [BANKS-1:0][9:0]  bank_epoch,
  output logic [3:0]             lane_valid,
  output logic [3:0][45:0]       lane_paddr,
  output logic [3:0][9:0]        lane_epoch,
  output logic [2:0]             offered_events,
  output logic [1:0]             conflict_events
);

  localparam int SELECT_BITS = $clog2(BANKS);

  // Training types
  logic [3:0] lane_trains;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_trains[lane] = train_type[5*lane +: 5] <= 5'h02;
    end
  end

  // T0 flops
  logic [3:0][23:0] lane_pc_hash;

  always_ff @(posedge clk) begin
    lane_valid <= train_valid & lane_trains;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic [45:0] paddr;
    logic [23:0] pc_hash;
    logic [9:0]  epoch;

    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (train_valid[lane] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      paddr <= train_paddr[46*lane +: 46];
      pc_hash <= train_pc_hash[24*lane +: 24];
      epoch <= train_epoch[10*lane +: 10];
    end

    assign lane_paddr[lane] = paddr;
    assign lane_pc_hash[lane] = pc_hash;
    assign lane_epoch[lane] = epoch;
  end

  // Bank select, lowest lane first
  logic [3:0][SELECT_BITS-1:0] lane_bank;
  logic [BANKS-1:0][1:0]       bank_lane;
  logic [3:1]                  lane_conflict;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank[lane] = lane_pc_hash[lane][SELECT_BITS-1:0];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_valid[bank] = 1'b0;
      bank_lane[bank] = 2'd0;
      for (int lane = 3; lane >= 0; lane--) begin
        if (lane_valid[lane] && lane_bank[lane] == SELECT_BITS'(bank)) begin
          bank_valid[bank] = 1'b1;
          bank_lane[bank] = 2'(lane);
        end
      end
      bank_paddr[bank] = lane_paddr[bank_lane[bank]];
      bank_pc_hash[bank] = lane_pc_hash[bank_lane[bank]];
      bank_epoch[bank] = lane_epoch[bank_lane[bank]];
    end
  end

  always_comb begin
    for (int lane = 1; lane < 4; lane++) begin
      lane_conflict[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        if (lane_valid[lane] && lane_valid[lower] && lane_bank[lane] == lane_bank[lower]) begin
          lane_conflict[lane] = 1'b1;
        end
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offered_events <= 3'd0;
      conflict_events <= 2'd0;
    end else begin
      offered_events <= 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);
      conflict_events <= 2'(lane_conflict[1]) + 2'(lane_conflict[2]) + 2'(lane_conflict[3]);
    end
  end

endmodule
