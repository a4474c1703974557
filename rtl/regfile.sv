// Control and status registers, performance counters and the interrupt, in the clk domain. An access from the
// slave is pending while req_toggle differs from ack_toggle. It is decoded and performed in one cycle, and the
// same edge returns read data and error with ack_toggle. The handshake registers have no asynchronous reset and
// are cleared from the synchronized resets of both domains, while the registers behind them use rst_n.
module regfile (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_srst_n,
  input  logic          lite_srst_n,
  input  logic          scan_en,

  input  logic          req_toggle,
  input  logic          req_write,
  input  logic [9:0]    req_addr,
  input  logic [31:0]   req_wdata,
  input  logic [3:0]    req_wstrb,
  output logic          ack_toggle,
  output logic [31:0]   ack_rdata,
  output logic          ack_error,

  input  logic [4:0]    engine_state,
  input  logic          retiring,
  input  logic          ev_framing,
  input  logic          ev_saturation,
  input  logic          ev_stopped,
  input  logic          ev_slice,
  input  logic          ev_line_first_beat,
  input  logic [3:0]    cnt_lane_requests,
  input  logic [3:0]    cnt_grants,
  input  logic [3:0]    cnt_updates,
  input  logic [3:0]    cnt_retire_hold,

  output logic          start_pulse,
  output logic          stop_pulse,
  output logic [4:0]    shift,
  output logic [191:0]  coeff,
  output logic [1151:0] geometry,
  output logic          irq
);

  localparam logic [31:0] ID_VALUE = 32'h4250_0001;

  logic        link_up;
  logic        pending;
  logic        write;
  logic [9:0]  word;
  logic        engine_idle;

  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_shift;
  logic        hit_line_count;
  logic        hit_counter;
  logic        hit_view;
  logic        hit_coeff;
  logic        hit_config;
  logic        mapped;
  logic        error;
  logic        config_write;
  logic [31:0] read_value;

  logic [1023:0] view_words;
  logic [31:0]   corners;
  logic          coeff_enable;
  logic          coeff_clk;

  logic        framing_pulse;
  logic        saturation_pulse;
  logic        stopped_pulse;
  logic        slice_pulse;
  logic        line_pulse;
  logic [3:0]  lane_request_count;
  logic [3:0]  grant_count;
  logic [3:0]  update_count;
  logic [3:0]  retire_hold_count;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_event;
  logic        saturated;

  logic [31:0] line_count;
  logic [31:0] cycles;
  logic [31:0] lane_request_cycles;
  logic [31:0] grants;
  logic [31:0] retire_hold_cycles;
  logic [31:0] slices_retired;
  logic [31:0] framing_errors;
  logic [31:0] updates;
  logic        line_started;
  logic [31:0] line_timer;
  logic [31:0] line_cycles_last;
  logic [31:0] line_cycles_max;

  // pending access
  assign link_up = core_srst_n & lite_srst_n;
  assign pending = link_up & (req_toggle ^ ack_toggle);
  assign write = pending & req_write;
  assign word = req_addr;

  // engine state
  // A local copy keeps the wire from the band controller out of the wide configuration write enables. It
  // lags by one cycle, far less than the time between two register accesses.
  logic [4:0] state_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_seen <= 5'b01000;
    end else begin
      state_seen <= engine_state;
    end
  end

  assign engine_idle = state_seen[0];

  // address decode
  assign hit_id = word == 10'h000;
  assign hit_ctrl = word == 10'h001;
  assign hit_status = word == 10'h002;
  assign hit_irq_status = word == 10'h003;
  assign hit_irq_enable = word == 10'h004;
  assign hit_shift = word == 10'h005;
  assign hit_line_count = word == 10'h006;
  assign hit_counter = (word[9:4] == 6'h01) & (word[3:0] <= 4'h8);
  assign hit_view = (word[9:6] == 4'h1) & (word[3:0] <= 4'h8);
  assign hit_coeff = word[9:4] == 6'h08;
  assign hit_config = hit_shift | hit_view | hit_coeff;
  assign mapped = hit_id | hit_ctrl | hit_status | hit_irq_status | hit_irq_enable | hit_shift | hit_line_count
                | hit_counter | hit_view | hit_coeff;
  assign error = ~mapped | (req_write & hit_config & ~engine_idle);
  assign config_write = write & hit_config & engine_idle;

  // read data
  always_comb begin
    read_value = 32'h0;
    if (hit_view) begin
      read_value = word[3] ? {24'h0, corners[word[5:4]*8 +: 8]} : view_words[{word[5:4], word[2:0]}*32 +: 32];
    end
    if (hit_coeff) begin
      read_value = {20'h0, coeff[word[3:0]*12 +: 12]};
    end
    case (word)
      10'h000: read_value = ID_VALUE;
      10'h002: read_value = {25'h0, saturated, retiring, state_seen};
      10'h003: read_value = {28'h0, irq_status};
      10'h004: read_value = {28'h0, irq_enable};
      10'h005: read_value = {27'h0, shift};
      10'h006: read_value = line_count;
      10'h010: read_value = cycles;
      10'h011: read_value = lane_request_cycles;
      10'h012: read_value = grants;
      10'h013: read_value = line_cycles_last;
      10'h014: read_value = line_cycles_max;
      10'h015: read_value = retire_hold_cycles;
      10'h016: read_value = slices_retired;
      10'h017: read_value = framing_errors;
      10'h018: read_value = updates;
      default: ;
    endcase
  end

  // Acknowledge. These registers are read by the slave, so they take no reset pin and are cleared only from the
  // synchronized resets.
  always_ff @(posedge clk) begin
    if (!link_up) begin
      ack_toggle <= 1'b0;
      ack_rdata <= 32'h0;
      ack_error <= 1'b0;
    end else if (pending) begin
      ack_toggle <= req_toggle;
      ack_rdata <= read_value;
      ack_error <= error;
    end
  end

  // view geometry, one clock gate per view
  for (genvar v = 0; v < 4; v++) begin : g_view
    logic         view_enable;
    logic         view_clk;
    logic [255:0] word_value;
    logic [7:0]   corner_value;

    assign view_enable = config_write & hit_view & (word[5:4] == 2'(v));

    clock_gate u_gate_view (
      .clk         (clk),
      .enable      (view_enable),
      .test_enable (scan_en),
      .gated_clk   (view_clk)
    );

    always_ff @(posedge view_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_value <= '0;
        corner_value <= 8'h0;
      end else begin
        for (int r = 0; r < 8; r++) begin
          for (int b = 0; b < 4; b++) begin
            if (view_enable && word[3:0] == 4'(r) && req_wstrb[b]) begin
              word_value[32*r + 8*b +: 8] <= req_wdata[8*b +: 8];
            end
          end
        end
        if (view_enable && word[3:0] == 4'h8 && req_wstrb[0]) begin
          corner_value <= req_wdata[7:0];
        end
      end
    end

    assign view_words[v*256 +: 256] = word_value;
    assign corners[v*8 +: 8] = corner_value;
    assign geometry[v*288 +: 288] = {24'h0, corner_value, word_value};
  end

  // coefficients and shift
  assign coeff_enable = config_write & (hit_coeff | hit_shift);

  clock_gate u_gate_coeff (
    .clk         (clk),
    .enable      (coeff_enable),
    .test_enable (scan_en),
    .gated_clk   (coeff_clk)
  );

  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff <= '0;
      shift <= 5'h0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (coeff_enable && hit_coeff && word[3:0] == 4'(k) && req_wstrb[0]) begin
          coeff[12*k +: 8] <= req_wdata[7:0];
        end
        if (coeff_enable && hit_coeff && word[3:0] == 4'(k) && req_wstrb[1]) begin
          coeff[12*k + 8 +: 4] <= req_wdata[11:8];
        end
      end
      if (coeff_enable && hit_shift && req_wstrb[0]) begin
        shift <= req_wdata[4:0];
      end
    end
  end

  // control pulses, filtered by the engine state so that an ignored start clears nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      stop_pulse <= 1'b0;
    end else begin
      start_pulse <= write & hit_ctrl & req_wstrb[0] & req_wdata[0] & engine_idle;
      stop_pulse <= write & hit_ctrl & req_wstrb[0] & req_wdata[1] & (state_seen[1] | state_seen[4]);
    end
  end

  // Register the activity inputs, which come from across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_pulse <= 1'b0;
      saturation_pulse <= 1'b0;
      stopped_pulse <= 1'b0;
      slice_pulse <= 1'b0;
      line_pulse <= 1'b0;
      lane_request_count <= 4'h0;
      grant_count <= 4'h0;
      update_count <= 4'h0;
      retire_hold_count <= 4'h0;
    end else begin
      framing_pulse <= ev_framing;
      saturation_pulse <= ev_saturation;
      stopped_pulse <= ev_stopped;
      slice_pulse <= ev_slice;
      line_pulse <= ev_line_first_beat;
      lane_request_count <= cnt_lane_requests;
      grant_count <= cnt_grants;
      update_count <= cnt_updates;
      retire_hold_count <= cnt_retire_hold;
    end
  end

  // Interrupt status. An event in the cycle of the clearing write wins.
  assign irq_clear = (write & hit_irq_status & req_wstrb[0]) ? req_wdata[3:0] : 4'h0;
  assign irq_event = {slice_pulse, stopped_pulse, saturation_pulse, framing_pulse};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'h0;
      irq_enable <= 4'h0;
      irq <= 1'b0;
      saturated <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write && hit_irq_enable && req_wstrb[0]) begin
        irq_enable <= req_wdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
      if (start_pulse) begin
        saturated <= 1'b0;
      end else if (saturation_pulse) begin
        saturated <= 1'b1;
      end
    end
  end

  // counters
  perf_counter #(.STEP_WIDTH(1)) u_line_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (line_pulse),
    .count (line_count)
  );

  perf_counter #(.STEP_WIDTH(1)) u_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (engine_state[1] | engine_state[2]),
    .count (cycles)
  );

  perf_counter #(.STEP_WIDTH(4)) u_lane_request_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (lane_request_count),
    .count (lane_request_cycles)
  );

  perf_counter #(.STEP_WIDTH(4)) u_grants (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (grant_count),
    .count (grants)
  );

  perf_counter #(.STEP_WIDTH(4)) u_retire_hold_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (retire_hold_count),
    .count (retire_hold_cycles)
  );

  perf_counter #(.STEP_WIDTH(1)) u_slices_retired (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (slice_pulse),
    .count (slices_retired)
  );

  perf_counter #(.STEP_WIDTH(1)) u_framing_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (framing_pulse),
    .count (framing_errors)
  );

  perf_counter #(.STEP_WIDTH(4)) u_updates (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start_pulse),
    .step  (update_count),
    .count (updates)
  );

  // Line interval. The timer holds the cycles since the last first beat, so it reads 1 in the cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_started <= 1'b0;
      line_timer <= 32'h0;
      line_cycles_last <= 32'h0;
      line_cycles_max <= 32'h0;
    end else if (start_pulse) begin
      line_started <= 1'b0;
      line_timer <= 32'h0;
      line_cycles_last <= 32'h0;
      line_cycles_max <= 32'h0;
    end else begin
      if (line_pulse) begin
        line_started <= 1'b1;
        line_timer <= 32'h1;
      end else if (line_started && line_timer != 32'hFFFF_FFFF) begin
        line_timer <= line_timer + 32'h1;
      end
      if (line_pulse && line_started) begin
        line_cycles_last <= line_timer;
      end
      if (line_pulse && line_started && line_timer > line_cycles_max) begin
        line_cycles_max <= line_timer;
      end
    end
  end

endmodule
