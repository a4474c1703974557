// Unit bench of the band slice: replays a stimulus of the band rule harness and checks every retired slice
`timescale 1ns/1ps

module band_unit_tb;
  import backprojector_tb_pkg::*;

  localparam int LANES = 6;
  localparam logic [4:0] IDLE = 5'b00001;
  localparam logic [4:0] RUNNING = 5'b00010;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // inputs of the slice
  logic                   start_pulse = 1'b0;
  logic                   stop_pulse = 1'b0;
  logic                   framing_error = 1'b0;
  logic                   between_lines = 1'b0;
  logic                   aligned = 1'b0;
  logic                   beat_valid = 1'b0;
  logic                   filter_empty = 1'b1;
  logic                   dispatch_empty = 1'b1;
  logic                   dispatch_blocked = 1'b0;
  logic                   view_done = 1'b0;
  logic [1:0]             view_done_tag = '0;
  logic                   view_done_half = 1'b0;
  logic                   m_axis_tready = 1'b1;
  logic [LANES-1:0]       ray_offer = '0;
  logic [LANES-1:0]       ray_half = '0;
  logic [LANES-1:0]       ray_end = '0;
  logic [LANES-1:0]       emit = '0;
  logic [LANES-1:0][2:0]  emit_bank = '0;
  logic [LANES-1:0][8:0]  emit_word = '0;
  logic [LANES-1:0][23:0] emit_value;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [4:0]   engine_state;
  logic [1:0]   half_writable;

  // Every update carries its own value, so that a lost update shows in the retired voxel.
  for (genvar i = 0; i < LANES; i++) begin : g_value
    assign emit_value[i] = 24'(256 * (i + 1) + cycle[7:0]);
  end

  band_slice #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_pulse      (start_pulse),
    .stop_pulse       (stop_pulse),
    .framing_error    (framing_error),
    .between_lines    (between_lines),
    .aligned          (aligned),
    .beat_valid       (beat_valid),
    .filter_empty     (filter_empty),
    .dispatch_empty   (dispatch_empty),
    .dispatch_blocked (dispatch_blocked),
    .view_done        (view_done),
    .view_done_tag    (view_done_tag),
    .view_done_half   (view_done_half),
    .shift            (5'd0),
    .ray_offer        (ray_offer),
    .ray_half         (ray_half),
    .ray_end          (ray_end),
    .emit             (emit),
    .emit_bank        (emit_bank),
    .emit_word        (emit_word),
    .emit_value       (emit_value),
    .ray_steep        ('0),
    .ray_rising       ('0),
    .ray_first        ('0),
    .ray_lower        ('0),
    .ray_step         ('0),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .engine_state     (engine_state),
    .half_writable    (half_writable)
  );

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // stimulus
  string stimulus_path = "tests/cases/band_queue_claims.txt";
  int stimulus_file;
  int stimulus_lines = 0;

  function automatic bit read_line();
    string line;
    int fields;
    logic [63:0] value [19];
    while (!$feof(stimulus_file)) begin
      line = "";
      void'($fgets(line, stimulus_file));
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8],
                       value[9], value[10], value[11], value[12], value[13], value[14], value[15], value[16],
                       value[17], value[18]);
      if (fields != 19) begin
        error($sformatf("%s: line with %0d fields, expected 19: %s", stimulus_path, fields, line));
        return 1'b0;
      end
      start_pulse = value[0][0];
      stop_pulse = value[1][0];
      framing_error = value[2][0];
      between_lines = value[3][0];
      aligned = value[4][0];
      beat_valid = value[5][0];
      filter_empty = value[6][0];
      dispatch_empty = value[7][0];
      dispatch_blocked = value[8][0];
      view_done = value[9][0];
      view_done_tag = value[10][1:0];
      view_done_half = value[11][0];
      m_axis_tready = value[12][0];
      ray_offer = value[13][LANES-1:0];
      ray_half = value[14][LANES-1:0];
      ray_end = value[15][LANES-1:0];
      emit = value[16][LANES-1:0];
      emit_bank = value[17][LANES*3-1:0];
      emit_word = value[18][LANES*9-1:0];
      stimulus_lines++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic quiet();
    start_pulse = 1'b0;
    view_done = 1'b0;
    dispatch_blocked = 1'b0;
    ray_offer = '0;
    ray_end = '1;
    emit = '0;
    m_axis_tready = 1'b1;
  endtask

  // expected sums of each half, taken from the updates that enter the request queues
  longint expected [2][8][512];
  longint retiring [8][512];
  int retire_half_queue [$];

  initial begin
    foreach (expected[h, j, w]) expected[h][j][w] = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        if (dut.update_valid[i]) begin
          logic [2:0] bank;
          logic [9:0] address;
          bank = dut.update_bank[i];
          address = dut.update_payload[i][9:0];
          expected[address[9]][bank][address[8:0]] += longint'($signed(dut.update_payload[i][33:10]));
          if (dut.u_band_control.half_state[address[9]] == 2'd2) begin
            error($sformatf("lane %0d sent an update of half %0d, which is retiring", i, address[9]));
          end
        end
      end
      if (dut.retire_start) begin
        retire_half_queue.push_back(int'(dut.retire_half));
      end
    end
  end

  // retired slices
  int beat = 0;
  int slices = 0;
  int slice_half = -1;
  int voxel_errors = 0;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (beat == 0) begin
        if (retire_half_queue.size() == 0) begin
          error("a slice leaves without a retirement");
        end else begin
          slice_half = retire_half_queue.pop_front();
          foreach (retiring[j, w]) begin
            retiring[j][w] = expected[slice_half][j][w];
            expected[slice_half][j][w] = 0;
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        int bank;
        longint sum;
        logic [15:0] voxel;
        bank = (i + beat / 8) % 8;
        sum = (slice_half < 0) ? 0 : retiring[bank][beat];
        voxel = (sum < 0) ? 16'd0 : (sum > 65535) ? 16'hFFFF : 16'(sum);
        if (m_axis_tdata[16*i +: 16] !== voxel) begin
          voxel_errors++;
          if (voxel_errors <= 5) begin
            error($sformatf("slice %0d (half %0d), beat %0d, voxel %0d (bank %0d, word %0d) is %0d, expected %0d",
                            slices, slice_half, beat, i, bank, beat, m_axis_tdata[16*i +: 16], voxel));
          end
        end
      end
      if (m_axis_tlast != (beat == 511)) begin
        error($sformatf("tlast %0d on beat %0d", m_axis_tlast, beat));
      end
      beat = (beat + 1) % 512;
      if (beat == 0) slices++;
    end
  end

  // run
  initial begin
    if ($value$plusargs("stimulus=%s", stimulus_path)) begin end
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0) begin
      $display("ERROR: cannot open %s", stimulus_path);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (engine_state == IDLE);
    @(negedge clk);
    start_pulse = 1'b1;
    @(negedge clk);
    start_pulse = 1'b0;

    // The first line stands for the cycle before the engine runs, whose inputs the band controller samples.
    if (!read_line()) error($sformatf("%s holds no stimulus", stimulus_path));
    start_pulse = 1'b0;
    while (engine_state != RUNNING) @(negedge clk);
    while (read_line()) @(negedge clk);
    @(negedge clk);
    quiet();
    $display("replayed %0d lines of %s, up to cycle %0d", stimulus_lines, stimulus_path, cycle);

    // Every slice that is pending is retired, and both halves end up accumulating.
    fork
      begin
        wait (slices >= 1 && dut.u_band_control.half_state[0] == 2'd0 && dut.u_band_control.half_state[1] == 2'd0
              && !dut.u_band_control.slice_in_flight && retire_half_queue.size() == 0 && beat == 0);
      end
      begin
        repeat (20000) @(posedge clk);
        error("slices still pending 20,000 cycles after the stimulus");
      end
    join_any
    disable fork;

    if (probe_banks != 8 || probe_band_controls != 1) begin
      error($sformatf("checkers incomplete: %0d banks, %0d band controllers", probe_banks, probe_band_controls));
    end
    $display("PROBES band rule: %0d retire reads, %0d updates of a retiring half ahead of the sweep, %0d behind it",
             probe_retire_reads, probe_updates_ahead, probe_band_errors);
    $display("PROBES retirement due and held back only by queued updates for %0d cycles", probe_queue_waits);
    if (probe_band_errors != 0) error("the band rule checker failed");
    $display("%0d slices retired, %0d voxels differ", slices, voxel_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
