// The part of the backprojector that carries the band rule: band control, request queues, scheduler,
// crossbar register, bank pipelines and the retire unit, wired as in the top level. The lanes are stand-ins
// driven from the ports, and so is everything ahead of them.
module band_slice #(
  parameter int LANES = 6,
  parameter int VOQ_DEPTH = 2,
  parameter logic [7:0] STEPPING_LANES = 8'h00,
  parameter int WORD_BITS = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // engine and front end
  input  logic                   start_pulse,
  input  logic                   stop_pulse,
  input  logic                   framing_error,
  input  logic                   between_lines,
  input  logic                   aligned,
  input  logic                   beat_valid,
  input  logic                   filter_empty,
  input  logic                   dispatch_empty,
  input  logic                   dispatch_blocked,
  input  logic                   view_done,
  input  logic [1:0]             view_done_tag,
  input  logic                   view_done_half,
  input  logic [4:0]             shift,

  // lanes
  input  logic [LANES-1:0]       ray_offer,
  input  logic [LANES-1:0]       ray_half,
  input  logic [LANES-1:0]       ray_end,
  input  logic [LANES-1:0]       emit,
  input  logic [LANES-1:0][2:0]  emit_bank,
  input  logic [LANES-1:0][8:0]  emit_word,
  input  logic [LANES-1:0][23:0] emit_value,
  input  logic [LANES-1:0]       ray_steep,
  input  logic [LANES-1:0]       ray_rising,
  input  logic [LANES-1:0][5:0]  ray_first,
  input  logic [LANES-1:0][8:0]  ray_lower,
  input  logic [LANES-1:0]       ray_step,

  // slice stream
  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  output logic [4:0]             engine_state,
  output logic [1:0]             half_writable
);

  localparam int VOXEL_QUEUE_DEPTH = 4;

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

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (STEPPING_LANES[i]) begin : g_stepping
      ray_stand_in u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .ray_offer      (ray_offer[i]),
        .ray_half       (ray_half[i]),
        .ray_steep      (ray_steep[i]),
        .ray_rising     (ray_rising[i]),
        .ray_first      (ray_first[i]),
        .ray_lower      (ray_lower[i]),
        .ray_step       (ray_step[i]),
        .half_writable  (half_writable),
        .update_valid   (update_valid[i]),
        .update_bank    (update_bank[i]),
        .update_payload (update_payload[i]),
        .queue_full     (queue_full[i*8 +: 8]),
        .holds_half     (lane_holds_half[i])
      );
    end else begin : g_free
      lane_stand_in u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .ray_offer      (ray_offer[i]),
        .ray_half       (ray_half[i]),
        .ray_end        (ray_end[i]),
        .emit           (emit[i]),
        .emit_bank      (emit_bank[i]),
        .emit_word      (emit_word[i] & 9'((1 << WORD_BITS) - 1)),
        .emit_value     (emit_value[i]),
        .half_writable  (half_writable),
        .update_valid   (update_valid[i]),
        .update_bank    (update_bank[i]),
        .update_payload (update_payload[i]),
        .queue_full     (queue_full[i*8 +: 8]),
        .holds_half     (lane_holds_half[i])
      );
    end

    voq #(
      .VOQ_DEPTH (VOQ_DEPTH)
    ) u_voq (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .push_valid   (update_valid[i]),
      .push_bank    (update_bank[i]),
      .push_payload (update_payload[i]),
      .full         (queue_full[i*8 +: 8]),
      .request      (queue_request[i*8 +: 8]),
      .head         (queue_head[i*8*34 +: 8*34]),
      .pop          (accept[i*8 +: 8]),
      .holds_half   (queue_holds_half[i])
    );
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
    .rst_n   (rst_n),
    .request (queue_request),
    .hold    (bank_hold),
    .accept  (accept)
  );

  crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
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
      .rst_n          (rst_n),
      .scan_en        (1'b0),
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
  logic slice_done;

  retire #(
    .VOXEL_QUEUE_DEPTH (VOXEL_QUEUE_DEPTH)
  ) u_retire (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
  logic       retiring;
  logic       ev_stopped;
  logic       run;
  logic       realign;
  logic       new_line_allowed;
  logic       flush;
  logic [1:0] lanes_hold_half;
  logic [1:0] queues_hold_half;
  logic [1:0] banks_hold_half;

  band_control u_band_control (
    .clk                 (clk),
    .rst_n               (rst_n),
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

  // claims gathered as in the top level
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

endmodule
