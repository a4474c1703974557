// Ray dispatch: buffers a block of 16 filtered samples and turns each into a ray in a spreading
// order, so that the rays in flight start about a voxel apart. A ray passes three sequential
// stages (direction, slope division, start) of at most 16 cycles each and waits in the last one
// until its half is writable and a lane is free. A slot of the block is refilled as soon as its
// ray has left the first stage.
module ray_dispatch #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // filtered samples
  input  logic             sample_valid,
  output logic             sample_ready,
  input  logic [15:0]      sample_value,
  input  logic [6:0]       sample_channel,
  input  logic [1:0]       sample_tag,
  input  logic             sample_parity,

  input  logic [1151:0]    geometry,
  input  logic [1:0]       half_writable,
  input  logic             flush,

  // rays to lanes
  output logic [LANES-1:0] ray_valid,
  input  logic [LANES-1:0] ray_ready,
  output logic [15:0]      ray_sample,
  output logic [17:0]      ray_slope,
  output logic [31:0]      ray_start,
  output logic             ray_steep,
  output logic             ray_half,

  // state
  output logic             view_done,
  output logic [1:0]       view_done_tag,
  output logic             view_done_half,
  output logic             empty,
  output logic             blocked
);

  // Hand-out order within a block of 16 channels, entry j at bits 4j+3:4j. Entry j is channel 3j mod 16,
  // so rays in flight start about 1.5 voxels apart; the cycle model chose it over an even-odd order because
  // it keeps views near slope -1 above 0.8 grants per lane.
  localparam logic [63:0] ORDER = {
    4'd13, 4'd10, 4'd7, 4'd4, 4'd1, 4'd14, 4'd11, 4'd8,
    4'd5, 4'd2, 4'd15, 4'd12, 4'd9, 4'd6, 4'd3, 4'd0
  };

  // sample block
  logic [15:0] slot_value [16];
  logic [1:0]  slot_tag [16];
  logic        slot_parity [16];
  logic [2:0]  slot_block [16];
  logic [15:0] slot_full;
  logic [3:0]  order_index;

  logic [3:0] write_slot;
  logic [3:0] read_slot;
  logic sample_write;
  logic direction_in_ready;
  logic read_take;

  assign write_slot = sample_channel[3:0];
  assign sample_ready = !slot_full[write_slot];
  assign sample_write = sample_valid && sample_ready;
  assign read_slot = ORDER[4 * order_index +: 4];
  assign read_take = slot_full[read_slot] && direction_in_ready;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic        slot_write;
    logic        slot_clk;
    logic [15:0] value;
    logic [1:0]  tag;
    logic        parity;
    logic [2:0]  block;

    assign slot_write = sample_write && (write_slot == 4'(i));

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
        tag <= '0;
        parity <= 1'b0;
        block <= '0;
      end else begin
        value <= sample_value;
        tag <= sample_tag;
        parity <= sample_parity;
        block <= sample_channel[6:4];
      end
    end

    assign slot_value[i] = value;
    assign slot_tag[i] = tag;
    assign slot_parity[i] = parity;
    assign slot_block[i] = block;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      order_index <= '0;
    end else if (flush) begin
      slot_full <= '0;
      order_index <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (sample_write && (write_slot == 4'(i))) begin
          slot_full[i] <= 1'b1;
        end else if (read_take && (read_slot == 4'(i))) begin
          slot_full[i] <= 1'b0;
        end
      end
      if (read_take) begin
        order_index <= order_index + 4'd1;
      end
    end
  end

  // direction stage
  localparam int DIRECTION_PAYLOAD = 18;

  logic direction_valid;
  logic divider_in_ready;
  logic [31:0] direction_major;
  logic [31:0] direction_doubled;
  logic [31:0] direction_difference;
  logic direction_quotient_bit;
  logic direction_steep;
  logic direction_negative;
  logic direction_equal;
  logic direction_zero;
  logic [1:0] direction_tag;
  logic [DIRECTION_PAYLOAD-1:0] direction_payload;
  logic direction_idle;
  logic view_last;

  assign view_last = (slot_block[read_slot] == 3'd7) && (order_index == 4'd15);

  ray_direction #(
    .PAYLOAD_WIDTH(DIRECTION_PAYLOAD)
  ) u_direction (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .geometry(geometry),
    .in_valid(slot_full[read_slot]),
    .in_ready(direction_in_ready),
    .in_channel({slot_block[read_slot], read_slot}),
    .in_tag(slot_tag[read_slot]),
    .in_payload({slot_value[read_slot], slot_parity[read_slot], view_last}),
    .out_valid(direction_valid),
    .out_ready(divider_in_ready),
    .out_major(direction_major),
    .out_doubled(direction_doubled),
    .out_difference(direction_difference),
    .out_quotient_bit(direction_quotient_bit),
    .out_steep(direction_steep),
    .out_negative(direction_negative),
    .out_equal(direction_equal),
    .out_zero(direction_zero),
    .out_tag(direction_tag),
    .out_payload(direction_payload),
    .idle(direction_idle)
  );

  // slope division
  localparam int DIVIDER_PAYLOAD = DIRECTION_PAYLOAD + 6;

  logic quotient_valid;
  logic intercept_in_ready;
  logic [15:0] quotient;
  logic [DIVIDER_PAYLOAD-1:0] quotient_payload;
  logic divider_idle;

  ray_divider #(
    .PAYLOAD_WIDTH(DIVIDER_PAYLOAD)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .in_valid(direction_valid),
    .in_ready(divider_in_ready),
    .in_doubled(direction_doubled),
    .in_difference(direction_difference),
    .in_quotient_bit(direction_quotient_bit),
    .in_divisor(direction_major),
    .in_payload({direction_steep, direction_negative, direction_equal, direction_zero, direction_tag,
                 direction_payload}),
    .out_valid(quotient_valid),
    .out_ready(intercept_in_ready),
    .out_quotient(quotient),
    .out_payload(quotient_payload),
    .idle(divider_idle)
  );

  logic quotient_steep;
  logic quotient_negative;
  logic quotient_equal;
  logic quotient_zero;
  logic [1:0] quotient_tag;
  logic [DIRECTION_PAYLOAD-1:0] quotient_rest;

  assign {quotient_steep, quotient_negative, quotient_equal, quotient_zero, quotient_tag, quotient_rest} =
         quotient_payload;

  // start
  localparam int INTERCEPT_PAYLOAD = DIRECTION_PAYLOAD + 1;

  logic ray_out_valid;
  logic ray_out_ready;
  logic [1:0] ray_tag;
  logic [INTERCEPT_PAYLOAD-1:0] ray_payload;
  logic intercept_idle;
  logic ray_skip;
  logic ray_parity;
  logic ray_last;

  ray_intercept #(
    .PAYLOAD_WIDTH(INTERCEPT_PAYLOAD)
  ) u_intercept (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .geometry(geometry),
    .in_valid(quotient_valid),
    .in_ready(intercept_in_ready),
    .in_quotient(quotient),
    .in_equal(quotient_equal),
    .in_negative(quotient_negative),
    .in_steep(quotient_steep),
    .in_tag(quotient_tag),
    .in_payload({quotient_zero, quotient_rest}),
    .out_valid(ray_out_valid),
    .out_ready(ray_out_ready),
    .out_slope(ray_slope),
    .out_start(ray_start),
    .out_steep(ray_steep),
    .out_tag(ray_tag),
    .out_payload(ray_payload),
    .idle(intercept_idle)
  );

  assign {ray_skip, ray_sample, ray_parity, ray_last} = ray_payload;

  // hand-out
  // A degenerate ray is dropped here rather than earlier, so that it also waits for its half and
  // view_done keeps the order of the rays.
  logic writable;
  logic [LANES-1:0] free_lane;

  assign ray_half = ray_tag[1] ? ray_parity : !ray_parity;
  assign writable = half_writable[ray_half];
  assign free_lane = ray_ready & ~(ray_ready - LANES'(1));
  assign ray_out_ready = writable && (ray_skip || (ray_ready != '0));
  assign ray_valid = (ray_out_valid && writable && !ray_skip) ? free_lane : '0;
  assign blocked = ray_out_valid && !writable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_done <= 1'b0;
      view_done_tag <= '0;
      view_done_half <= 1'b0;
    end else begin
      view_done <= ray_out_valid && ray_out_ready && ray_last && !flush;
      if (ray_out_valid && ray_out_ready && ray_last) begin
        view_done_tag <= ray_tag;
        view_done_half <= ray_half;
      end
    end
  end

  assign empty = (slot_full == '0) && direction_idle && divider_idle && intercept_idle;

endmodule
