// Control channel, settings, counters and the post-reset sweep. Commands wait
// in a two-entry buffer; the oldest is decoded and carried out in the cycle
// its reply loads into cfg_out, which cfg_out_ready allows directly. Every
// counter adds the events that the units registered in the previous cycle.
module l2pf_cfg #(
  parameter int BANKS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  cfg_in_valid,
  input  logic [63:0]           cfg_in_data,
  output logic                  cfg_in_ready,
  output logic                  cfg_out_valid,
  output logic [63:0]           cfg_out_data,
  input  logic                  cfg_out_ready,
  input  logic [2:0]            offered_events,
  input  logic [1:0]            conflict_events,
  input  logic [BANKS-1:0][1:0] bank_busy_events,
  input  logic [BANKS-1:0]      bank_trained_events,
  input  logic [BANKS-1:0]      bank_candidate_events,
  input  logic [BANKS-1:0]      bank_overwrite_events,
  input  logic [2:0]            stream_candidate_events,
  input  logic [4:0]            merge_drop_events,
  input  logic [4:0]            merge_cancel_events,
  input  logic [1:0]            filter_hit_events,
  input  logic [1:0]            enqueue_events,
  input  logic [1:0]            full_drop_events,
  input  logic [2:0]            filter_cancel_events,
  input  logic                  issued_events,
  input  logic [7:0][4:0]       queue_cancel_events,
  input  logic [1:0]            request_cancel_events,
  input  logic [BANKS-1:0]      walking,
  input  logic                  squash_arrived,
  output logic                  stride_enable,
  output logic                  stream_enable,
  output logic [3:0]            stride_distance,
  output logic [3:0]            stream_distance,
  output logic [2:0]            stride_threshold,
  output logic [1:0]            stream_threshold,
  output logic                  sweep_active,
  output logic [6:0]            sweep_index
);

  localparam int COUNTERS = 12;

  // Command buffer
  logic [1:0]       buffer_count;
  logic [53:0]      head_entry;
  logic [53:0]      tail_entry;
  logic [53:0]      incoming;
  logic             accept;
  logic             out_load;
  logic             execute;
  logic [1:0]       count_after_pop;
  logic [1:0]       count_next;

  assign incoming = {cfg_in_data[63:62], cfg_in_data[55:48], cfg_in_data[43:0]};
  assign accept = cfg_in_valid && cfg_in_ready;
  assign out_load = !cfg_out_valid || cfg_out_ready;
  assign execute = out_load && (buffer_count != 2'd0);
  assign count_after_pop = buffer_count - {1'b0, execute};
  assign count_next = count_after_pop + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    cfg_in_ready <= rst_n && (!reset_n || (count_next != 2'd2));
  end

  logic head_clk;
  logic tail_clk;
  logic head_write;
  logic tail_write;

  assign head_write = (accept && (count_after_pop == 2'd0)) || (execute && (buffer_count == 2'd2)) || !reset_n;
  assign tail_write = (accept && (count_after_pop == 2'd1)) || !reset_n;

  l2pf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  l2pf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_write),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= (buffer_count == 2'd2) ? tail_entry : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= incoming;
  end

  // Decode of the oldest command
  logic [1:0]  opcode;
  logic [7:0]  tag;
  logic [11:0] address;
  logic [31:0] write_value;

  assign opcode = head_entry[53:52];
  assign tag = head_entry[51:44];
  assign address = head_entry[43:32];
  assign write_value = head_entry[31:0];

  logic [COUNTERS-1:0] counter_selected;
  logic                settings_address;
  logic                known_address;
  logic                error;
  logic                write_ctrl;
  logic                write_distance;
  logic                write_threshold;

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counter_selected[counter] = address == 12'(12'h100 + 4 * counter);
    end
  end

  assign settings_address = (address == 12'h010) || (address == 12'h014) || (address == 12'h018);
  assign known_address = settings_address || (|counter_selected) || (address == 12'h000) || (address == 12'h004)
                      || (address == 12'h020) || (address == 12'h024) || (address == 12'h028);
  assign error = opcode[1] || !known_address || (opcode[0] && !settings_address);
  assign write_ctrl = execute && (opcode == 2'd1) && (address == 12'h010);
  assign write_distance = execute && (opcode == 2'd1) && (address == 12'h014);
  assign write_threshold = execute && (opcode == 2'd1) && (address == 12'h018);

  // Settings
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stride_enable <= 1'b1;
      stream_enable <= 1'b1;
      stride_distance <= 4'd4;
      stream_distance <= 4'd2;
      stride_threshold <= 3'd2;
      stream_threshold <= 2'd2;
    end else begin
      if (write_ctrl) begin
        stride_enable <= write_value[0];
        stream_enable <= write_value[1];
      end
      if (write_distance) begin
        stride_distance <= write_value[3:0];
        stream_distance <= write_value[11:8];
      end
      if (write_threshold) begin
        stride_threshold <= write_value[2:0];
        stream_threshold <= write_value[9:8];
      end
    end
  end

  // Post-reset sweep in cycles 1 to 128
  logic sweep_running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_running <= 1'b1;
      sweep_index <= 7'd0;
    end else if (sweep_running) begin
      sweep_index <= sweep_index + 7'd1;
      if (sweep_index == 7'd127) begin
        sweep_running <= 1'b0;
      end
    end
  end

  assign sweep_active = sweep_running || !reset_n;

  // Restore measurement, counting from the cycle after the squash at the port
  logic       measuring;
  logic [5:0] restore_count;
  logic [5:0] restore_last;
  logic [5:0] restore_max;
  logic       any_walking;

  assign any_walking = |walking;

  // walking is one cycle late and high in s+3 for every squash, so the first
  // cycle that can show the end is s+4, with restore_count at 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      measuring <= 1'b0;
      restore_count <= 6'd0;
      restore_last <= 6'd0;
      restore_max <= 6'd0;
    end else if (squash_arrived) begin
      measuring <= 1'b1;
      restore_count <= 6'd1;
    end else if (measuring) begin
      restore_count <= restore_count + 6'd1;
      if ((restore_count >= 6'd3) && !any_walking) begin
        measuring <= 1'b0;
        restore_last <= restore_count;
        if (restore_count > restore_max) begin
          restore_max <= restore_count;
        end
      end
    end
  end

  // Counter increments
  logic [COUNTERS-1:0][7:0] increment;

  always_comb begin
    increment = '0;
    increment[0] = {5'd0, offered_events};
    increment[2] = {6'd0, conflict_events};
    increment[4] = {5'd0, stream_candidate_events};
    for (int bank = 0; bank < BANKS; bank++) begin
      increment[1] = increment[1] + {7'd0, bank_trained_events[bank]};
      increment[3] = increment[3] + {6'd0, bank_busy_events[bank]};
      increment[4] = increment[4] + {7'd0, bank_candidate_events[bank]};
      increment[11] = increment[11] + {7'd0, bank_overwrite_events[bank]};
    end
    increment[5] = {3'd0, merge_drop_events};
    increment[6] = {6'd0, filter_hit_events};
    increment[7] = {6'd0, enqueue_events};
    increment[8] = {6'd0, full_drop_events};
    increment[9] = {7'd0, issued_events};
    increment[10] = {3'd0, merge_cancel_events} + {5'd0, filter_cancel_events} + {6'd0, request_cancel_events};
    for (int group = 0; group < 8; group++) begin
      increment[10] = increment[10] + {3'd0, queue_cancel_events[group]};
    end
  end

  // Counters, one clock gate each
  logic [COUNTERS-1:0][31:0] counter_value;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value_q;

    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|increment[counter]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        value_q <= 32'd0;
      end else begin
        value_q <= value_q + {24'd0, increment[counter]};
      end
    end

    assign counter_value[counter] = value_q;
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_value = read_value | ({32{counter_selected[counter]}} & counter_value[counter]);
    end
    case (address)
      12'h000: read_value = 32'h4C32_5046;
      12'h004: read_value = {16'd1, 8'd32, 8'(BANKS)};
      12'h010: read_value = {30'd0, stream_enable, stride_enable};
      12'h014: read_value = {20'd0, stream_distance, 4'd0, stride_distance};
      12'h018: read_value = {22'd0, stream_threshold, 5'd0, stride_threshold};
      12'h020: read_value = {30'd0, any_walking, sweep_running};
      12'h024: read_value = {26'd0, restore_last};
      12'h028: read_value = {26'd0, restore_max};
      default: ;
    endcase
  end

  // Reply
  logic [63:0] reply;

  assign reply = {1'b0, error, 6'd0, tag, 4'd0, address, (error || opcode[0]) ? 32'd0 : read_value};

  always_ff @(posedge clk) begin
    cfg_out_valid <= rst_n && reset_n && (out_load ? (buffer_count != 2'd0) : cfg_out_valid);
  end

  logic reply_clk;

  l2pf_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (execute || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    cfg_out_data <= reply;
  end

endmodule
