// Checkers bound into RTL modules of the backprojector. Sign-off's bench may not reach inside the design, so this
// file is left out of it and built only with the RTL (make test-probes). A netlist has none of these modules.

// Lane-cycles with a request, counted from the request flags of one lane's queues
module lane_request_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] request
);
  import backprojector_tb_pkg::*;

  initial probe_lanes++;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_lane_request_cycles = 0;
    end
    else if (request != 8'd0) begin
      probe_lane_request_cycles++;
      probe_request_time = $realtime;
    end
  end
endmodule

// Band rule in one bank: while a half retires, no update of that half is written into a word that the sweep
// has already read. The pipeline is in order, so the order of the writes is the order of the reads, and an
// update written before the sweep's zero of its word was forwarded into the retired voxel.
module band_rule_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       write_valid,
  input logic       write_update,
  input logic [9:0] write_address,
  input logic       retire_valid
);
  import backprojector_tb_pkg::*;

  // Each retirement of a half is one sweep, numbered from 1. A word holds the number of the sweep that last read it.
  longint sweep_number [2] = '{0, 0};
  bit was_retiring [2] = '{1'b0, 1'b0};
  longint read_by [1024];
  longint cycle = 0;
  int bank_index = -1;

  initial begin
    string path;
    probe_banks++;
    foreach (read_by[i]) read_by[i] = 0;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") bank_index = path.substr(i + 7, i + 7).atoi();
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_retiring = '{1'b0, 1'b0};
    end
    else begin
      for (int h = 0; h < 2; h++) begin
        if (probe_half_retiring[h] && !was_retiring[h]) sweep_number[h]++;
        was_retiring[h] = probe_half_retiring[h];
      end

      if (write_valid && retire_valid) begin
        read_by[write_address] = sweep_number[write_address[9]];
        probe_retire_reads++;
      end

      if (write_valid && write_update && probe_half_retiring[write_address[9]]) begin
        int half;
        int word;
        half = int'(write_address[9]);
        word = int'(write_address[8:0]);
        if (read_by[write_address] == sweep_number[half]) begin
          probe_band_errors++;
          $error("band rule: bank %0d, word %0d (row %0d), half %0d, cycle %0d: %s", bank_index, word, word / 8, half,
                 cycle, "update written after the retirement sweep read the word");
        end
        else begin
          probe_updates_ahead++;
        end
      end
    end
  end
endmodule

// States of the band halves for the bank checkers, and the cycles in which a retirement that was due waited
// only for updates in the request queues or the bank pipelines
module band_state_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] half_retiring,
  input logic [1:0] half_due,
  input logic [1:0] holds_seen,
  input logic [1:0] lane_holds_half,
  input logic [1:0] queue_holds_half,
  input logic [1:0] crossbar_holds_half,
  input logic [1:0] bank_holds_half
);
  import backprojector_tb_pkg::*;

  logic [1:0] queue_seen;
  logic [1:0] bank_seen;
  logic [1:0] front_seen;

  initial probe_band_controls++;

  always_comb begin
    probe_half_retiring[0] = half_retiring[0];
    probe_half_retiring[1] = half_retiring[1];
  end

  // registered like the band controller's own sample of the claims
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_seen <= '0;
      bank_seen <= '0;
      front_seen <= '0;
    end
    else begin
      queue_seen <= queue_holds_half;
      bank_seen <= bank_holds_half;
      front_seen <= lane_holds_half | crossbar_holds_half;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        if (half_due[h] && holds_seen[h] && !front_seen[h] && !bank_seen[h] && queue_seen[h]) probe_queue_waits++;
        if (half_due[h] && holds_seen[h] && !front_seen[h] && (bank_seen[h] || queue_seen[h])) probe_pipeline_waits++;
      end
    end
  end
endmodule

bind voq lane_request_probe u_lane_request_probe (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (request)
);

bind bank band_rule_probe u_band_rule_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_valid   (write_valid),
  .write_update  (write_update),
  .write_address (write_address),
  .retire_valid  (retire_valid)
);

// A half is due when the band controller would start its retirement but for the claims of updates in flight
bind band_control band_state_probe u_band_state_probe (
  .clk                 (clk),
  .rst_n               (rst_n),
  .half_retiring       ({half_state[1] == Retiring, half_state[0] == Retiring}),
  .half_due            ({active && half_state[1] == Pending && armed[1] && !sweeping && !slice_in_flight
                          && retire_pick,
                         active && half_state[0] == Pending && armed[0] && !sweeping && !slice_in_flight
                          && !retire_pick}),
  .holds_seen          (holds_seen),
  .lane_holds_half     (lane_holds_half),
  .queue_holds_half    (queue_holds_half),
  .crossbar_holds_half (crossbar_holds_half),
  .bank_holds_half     (bank_holds_half)
);
