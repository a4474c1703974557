// Slice backprojector top level
module backprojector #(
  parameter int LANES = 6,
  parameter int VOQ_DEPTH = 2,
  parameter int SCAN_CHAINS = 16
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lite_clk,
  input  logic                   lite_rst_n,

  // sample stream from the line hub
  input  logic [63:0]            s_axis_tdata,
  input  logic [1:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // slice stream to the line hub
  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  // register port
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  output logic                   irq,

  // scan, stitched after placement
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);


  localparam int VOXEL_QUEUE_DEPTH = 4;

  // resets
  logic core_arst_n;
  logic core_srst_n;
  logic lite_arst_n;
  logic lite_srst_n;

  reset_sync u_reset_core (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  reset_sync u_reset_lite (
    .clk       (lite_clk),
    .raw_rst_n (lite_rst_n),
    .test_mode (test_mode),
    .arst_n    (lite_arst_n),
    .srst_n    (lite_srst_n)
  );

  // register port
  logic          req_toggle;
  logic          req_write;
  logic [9:0]    req_addr;
  logic [31:0]   req_wdata;
  logic [3:0]    req_wstrb;
  logic          ack_toggle;
  logic [31:0]   ack_rdata;
  logic          ack_error;
  logic [4:0]    engine_state;
  logic          retiring;
  logic          start_pulse;
  logic          stop_pulse;
  logic          ev_stopped;
  logic          ev_saturation;
  logic          slice_done;
  logic          framing_error;
  logic          line_first_beat;
  logic [3:0]    lane_request_count;
  logic [3:0]    grant_count;
  logic [3:0]    update_count;
  logic [3:0]    retire_hold_count;
  logic [4:0]    shift;
  logic [191:0]  coeff;
  logic [1151:0] geometry;

  lite_slave u_lite_slave (
    .lite_clk       (lite_clk),
    .lite_arst_n    (lite_arst_n),
    .lite_srst_n    (lite_srst_n),
    .core_srst_n    (core_srst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_arst_n),
    .core_srst_n        (core_srst_n),
    .lite_srst_n        (lite_srst_n),
    .scan_en            (scan_en),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .engine_state       (engine_state),
    .retiring           (retiring),
    .ev_framing         (framing_error),
    .ev_saturation      (ev_saturation),
    .ev_stopped         (ev_stopped),
    .ev_slice           (slice_done),
    .ev_line_first_beat (line_first_beat),
    .cnt_lane_requests  (lane_request_count),
    .cnt_grants         (grant_count),
    .cnt_updates        (update_count),
    .cnt_retire_hold    (retire_hold_count),
    .start_pulse        (start_pulse),
    .stop_pulse         (stop_pulse),
    .shift              (shift),
    .coeff              (coeff),
    .geometry           (geometry),
    .irq                (irq)
  );

  // ingress
  logic        run;
  logic        realign;
  logic        new_line_allowed;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [1:0]  beat_tag;
  logic [4:0]  beat_index;
  logic        beat_parity;
  logic        line_last_beat;
  logic        aligned;
  logic        between_lines;

  ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_arst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .run              (run),
    .realign          (realign),
    .new_line_allowed (new_line_allowed),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_tag         (beat_tag),
    .beat_index       (beat_index),
    .beat_parity      (beat_parity),
    .framing_error    (framing_error),
    .line_first_beat  (line_first_beat),
    .line_last_beat   (line_last_beat),
    .aligned          (aligned),
    .between_lines    (between_lines)
  );

  // ramp filter
  logic        flush;
  logic        sample_valid;
  logic        sample_ready;
  logic [15:0] sample_value;
  logic [6:0]  sample_channel;
  logic [1:0]  sample_tag;
  logic        sample_parity;
  logic        filter_empty;

  ramp_filter u_ramp_filter (
    .clk            (clk),
    .rst_n          (core_arst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_tag       (beat_tag),
    .beat_index     (beat_index),
    .beat_parity    (beat_parity),
    .coeff          (coeff),
    .flush          (flush),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_value   (sample_value),
    .sample_channel (sample_channel),
    .sample_tag     (sample_tag),
    .sample_parity  (sample_parity),
    .empty          (filter_empty)
  );

  // ray dispatch
  logic [1:0]       half_writable;
  logic [LANES-1:0] ray_valid;
  logic [LANES-1:0] ray_ready;
  logic [15:0]      ray_sample;
  logic [17:0]      ray_slope;
  logic [31:0]      ray_start;
  logic             ray_steep;
  logic             ray_half;
  logic             view_done;
  logic [1:0]       view_done_tag;
  logic             view_done_half;
  logic             dispatch_empty;
  logic             dispatch_blocked;

  ray_dispatch #(
    .LANES (LANES)
  ) u_ray_dispatch (
    .clk            (clk),
    .rst_n          (core_arst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_value   (sample_value),
    .sample_channel (sample_channel),
    .sample_tag     (sample_tag),
    .sample_parity  (sample_parity),
    .geometry       (geometry),
    .half_writable  (half_writable),
    .flush          (flush),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_sample     (ray_sample),
    .ray_slope      (ray_slope),
    .ray_start      (ray_start),
    .ray_steep      (ray_steep),
    .ray_half       (ray_half),
    .view_done      (view_done),
    .view_done_tag  (view_done_tag),
    .view_done_half (view_done_half),
    .empty          (dispatch_empty),
    .blocked        (dispatch_blocked)
  );

  // lanes and their request queues
  logic [LANES-1:0]        update_valid;
  logic [LANES-1:0][2:0]   update_bank;
  logic [LANES-1:0][33:0]  update_payload;
  logic [LANES-1:0][1:0]   lane_holds_half;
  logic [LANES*8-1:0]      queue_full;
  logic [LANES*8-1:0]      queue_request;
  logic [LANES*8*34-1:0]   queue_head;
  logic [LANES*8-1:0]      accept;
  logic [LANES-1:0][1:0]   queue_holds_half;
  logic [LANES-1:0]        lane_requesting;
  logic [LANES-1:0]        update_pushed;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ray_lane u_ray_lane (
      .clk            (clk),
      .rst_n          (core_arst_n),
      .scan_en        (scan_en),
      .ray_valid      (ray_valid[i]),
      .ray_ready      (ray_ready[i]),
      .ray_sample     (ray_sample),
      .ray_slope      (ray_slope),
      .ray_start      (ray_start),
      .ray_steep      (ray_steep),
      .ray_half       (ray_half),
      .update_valid   (update_valid[i]),
      .update_bank    (update_bank[i]),
      .update_payload (update_payload[i]),
      .queue_full     (queue_full[i*8 +: 8]),
      .holds_half     (lane_holds_half[i])
    );

    voq #(
      .VOQ_DEPTH (VOQ_DEPTH)
    ) u_voq (
      .clk          (clk),
      .rst_n        (core_arst_n),
      .scan_en      (scan_en),
      .push_valid   (update_valid[i]),
      .push_bank    (update_bank[i]),
      .push_payload (update_payload[i]),
      .full         (queue_full[i*8 +: 8]),
      .request      (queue_request[i*8 +: 8]),
      .head         (queue_head[i*8*34 +: 8*34]),
      .pop          (accept[i*8 +: 8]),
      .holds_half   (queue_holds_half[i])
    );

    logic [7:0] lane_full;

    assign lane_full = queue_full[i*8 +: 8];
    assign update_pushed[i] = update_valid[i] & ~lane_full[update_bank[i]];
    assign lane_requesting[i] = |queue_request[i*8 +: 8];
  end

  // scheduler and crossbar
  logic [7:0]      bank_hold;
  logic [7:0]      xbar_valid;
  logic [8*34-1:0] xbar_payload;
  logic [1:0]      crossbar_holds_half;

  islip #(
    .LANES (LANES)
  ) u_islip (
    .clk     (clk),
    .rst_n   (core_arst_n),
    .request (queue_request),
    .hold    (bank_hold),
    .accept  (accept)
  );

  crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk          (clk),
    .rst_n        (core_arst_n),
    .accept       (accept),
    .head         (queue_head),
    .xbar_valid   (xbar_valid),
    .xbar_payload (xbar_payload),
    .holds_half   (crossbar_holds_half)
  );

  // banks
  logic            clear_start;
  logic            retire_start;
  logic            retire_half;
  logic            retire_hold;
  logic [7:0]      sweep_busy;
  logic [7:0][1:0] bank_holds_half;
  logic [7:0]      bank_saturation;
  logic [7:0]      voxel_valid;
  logic [127:0]    voxel_data;
  logic            voxel_taken;

  for (genvar j = 0; j < 8; j++) begin : g_bank
    bank #(
      .VOXEL_QUEUE_DEPTH (VOXEL_QUEUE_DEPTH)
    ) u_bank (
      .clk            (clk),
      .rst_n          (core_arst_n),
      .scan_en        (scan_en),
      .update_valid   (xbar_valid[j]),
      .update_payload (xbar_payload[j*34 +: 34]),
      .clear_start    (clear_start),
      .retire_start   (retire_start),
      .retire_half    (retire_half),
      .retire_hold    (retire_hold),
      .shift          (shift),
      .sweep_busy     (sweep_busy[j]),
      .hold           (bank_hold[j]),
      .holds_half     (bank_holds_half[j]),
      .saturation     (bank_saturation[j]),
      .voxel_valid    (voxel_valid[j]),
      .voxel_data     (voxel_data[j*16 +: 16]),
      .voxel_taken    (voxel_taken)
    );
  end

  // retirement
  retire #(
    .VOXEL_QUEUE_DEPTH (VOXEL_QUEUE_DEPTH)
  ) u_retire (
    .clk           (clk),
    .rst_n         (core_arst_n),
    .scan_en       (scan_en),
    .voxel_valid   (voxel_valid),
    .voxel_data    (voxel_data),
    .voxel_taken   (voxel_taken),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .slice_done    (slice_done)
  );

  // band and engine control
  logic [1:0] lanes_hold_half;
  logic [1:0] queues_hold_half;
  logic [1:0] banks_hold_half;

  band_control u_band_control (
    .clk                 (clk),
    .rst_n               (core_arst_n),
    .start_pulse         (start_pulse),
    .stop_pulse          (stop_pulse),
    .engine_state        (engine_state),
    .retiring            (retiring),
    .ev_stopped          (ev_stopped),
    .framing_error       (framing_error),
    .between_lines       (between_lines),
    .aligned             (aligned),
    .beat_valid          (beat_valid),
    .run                 (run),
    .realign             (realign),
    .new_line_allowed    (new_line_allowed),
    .filter_empty        (filter_empty),
    .dispatch_empty      (dispatch_empty),
    .dispatch_blocked    (dispatch_blocked),
    .view_done           (view_done),
    .view_done_tag       (view_done_tag),
    .view_done_half      (view_done_half),
    .flush               (flush),
    .half_writable       (half_writable),
    .lane_holds_half     (lanes_hold_half),
    .queue_holds_half    (queues_hold_half),
    .crossbar_holds_half (crossbar_holds_half),
    .bank_holds_half     (banks_hold_half),
    .sweep_busy          (sweep_busy),
    .slice_done          (slice_done),
    .clear_start         (clear_start),
    .retire_start        (retire_start),
    .retire_half         (retire_half),
    .retire_hold         (retire_hold)
  );

  // halves held in flight
  always_comb begin
    lanes_hold_half = '0;
    queues_hold_half = '0;
    for (int i = 0; i < LANES; i++) begin
      lanes_hold_half = lanes_hold_half | lane_holds_half[i];
      queues_hold_half = queues_hold_half | queue_holds_half[i];
    end
    banks_hold_half = '0;
    for (int j = 0; j < 8; j++) begin
      banks_hold_half = banks_hold_half | bank_holds_half[j];
    end
  end

  assign ev_saturation = |bank_saturation;

  // Per-cycle counts. Grants are counted from the crossbar register, one cycle after the match, because the
  // match itself ends the scheduler's one-cycle loop and has no time left for a 64-input count.
  always_comb begin
    lane_request_count = '0;
    update_count = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_request_count = lane_request_count + 4'(lane_requesting[i]);
      update_count = update_count + 4'(update_pushed[i]);
    end
    grant_count = '0;
    retire_hold_count = '0;
    for (int j = 0; j < 8; j++) begin
      grant_count = grant_count + 4'(xbar_valid[j]);
      retire_hold_count = retire_hold_count + 4'(bank_hold[j]);
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
