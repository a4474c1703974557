// Ray direction: detector point of one channel minus the source, in units of 2^-17 voxel.
// The leg products are formed by a shift-and-add over the seven bits of the channel offsets,
// both axes in parallel, and the two magnitudes are then ordered into major and minor.
module ray_direction #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic [1151:0]            geometry,

  // channel in
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [6:0]               in_channel,
  input  logic [1:0]               in_tag,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,

  // direction out
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [31:0]              out_major,
  output logic [31:0]              out_minor,
  output logic                     out_steep,
  output logic                     out_negative,
  output logic                     out_equal,
  output logic                     out_zero,
  output logic [1:0]               out_tag,
  output logic [PAYLOAD_WIDTH-1:0] out_payload,
  output logic                     idle
);

  localparam int STEP_LEGS = 1;
  localparam int STEP_ARM = 8;
  localparam int STEP_LEG_END = 9;
  localparam int STEP_MAGNITUDE = 10;
  localparam int STEP_ORDER = 11;

  logic                     busy;
  logic [3:0]               count;
  logic [6:0]               channel;
  logic [1:0]               tag;
  logic [PAYLOAD_WIDTH-1:0] payload;
  logic [7:0]               first_multiple;
  logic [7:0]               second_multiple;
  logic                     first_leg;
  logic signed [33:0]       accumulator [2];
  logic                     sign [2];
  logic                     steep;
  logic                     equal;
  logic                     zero;

  logic load;

  assign in_ready = !busy && (!out_valid || out_ready);
  assign load = in_valid && in_ready;
  assign idle = !busy && !out_valid;

  // view geometry
  logic signed [31:0] source [2];
  logic signed [31:0] arm [2];
  logic signed [31:0] first_step [2];
  logic signed [31:0] second_step [2];
  logic [7:0] corner;

  assign source[0] = geometry[288 * tag +: 32];
  assign source[1] = geometry[288 * tag + 32 +: 32];
  assign arm[0] = geometry[288 * tag + 64 +: 32];
  assign arm[1] = geometry[288 * tag + 96 +: 32];
  assign first_step[0] = geometry[288 * tag + 128 +: 32];
  assign first_step[1] = geometry[288 * tag + 160 +: 32];
  assign second_step[0] = geometry[288 * tag + 192 +: 32];
  assign second_step[1] = geometry[288 * tag + 224 +: 32];
  assign corner = geometry[288 * tag + 256 +: 8];

  // leg selection
  // The direction is 2 * (m1 * P + m2 * Q) + 2A - 2S - E, with (m1, m2, E) = (c, 0, P) on the
  // first leg and (K, c - K, Q) on the second.
  logic on_first_leg;

  assign on_first_leg = ({1'b0, channel} <= corner);

  // shift-and-add step per axis
  logic [2:0] bit_index;
  logic first_bit;
  logic second_bit;
  logic signed [33:0] operand_a [2];
  logic signed [33:0] operand_b [2];
  logic signed [33:0] operand_c [2];
  logic carry [2];
  logic signed [33:0] sum [2];

  assign bit_index = 3'd7 - count[2:0];
  assign first_bit = first_multiple[bit_index];
  assign second_bit = second_multiple[bit_index];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      operand_a[axis] = '0;
      operand_b[axis] = '0;
      operand_c[axis] = '0;
      carry[axis] = 1'b0;
      if (count >= 4'(STEP_LEGS) && count < 4'(STEP_ARM)) begin
        operand_a[axis] = accumulator[axis] <<< 1;
        operand_b[axis] = first_bit ? 34'(first_step[axis]) : 34'sd0;
        operand_c[axis] = second_bit ? 34'(second_step[axis]) : 34'sd0;
      end else if (count == 4'(STEP_ARM)) begin
        operand_a[axis] = accumulator[axis] <<< 1;
        operand_b[axis] = 34'(arm[axis]) <<< 1;
        operand_c[axis] = ~(34'(source[axis]) <<< 1);
        carry[axis] = 1'b1;
      end else if (count == 4'(STEP_LEG_END)) begin
        operand_a[axis] = accumulator[axis];
        operand_b[axis] = first_leg ? ~34'(first_step[axis]) : ~34'(second_step[axis]);
        carry[axis] = 1'b1;
      end else if (count == 4'(STEP_MAGNITUDE)) begin
        operand_a[axis] = accumulator[axis][33] ? ~accumulator[axis] : accumulator[axis];
        carry[axis] = accumulator[axis][33];
      end
      sum[axis] = operand_a[axis] + operand_b[axis] + operand_c[axis] + 34'(carry[axis]);
    end
  end

  // order into major and minor
  logic y_larger;
  logic y_equal;

  assign y_larger = (accumulator[1] > accumulator[0]);
  assign y_equal = (accumulator[1] == accumulator[0]);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      count <= '0;
      channel <= '0;
      tag <= '0;
      payload <= '0;
      first_multiple <= '0;
      second_multiple <= '0;
      first_leg <= 1'b0;
      for (int axis = 0; axis < 2; axis++) begin
        accumulator[axis] <= '0;
        sign[axis] <= 1'b0;
      end
      steep <= 1'b0;
      equal <= 1'b0;
      zero <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      out_valid <= 1'b0;
      count <= '0;
      channel <= in_channel;
      tag <= in_tag;
      payload <= in_payload;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd0) begin
          first_leg <= on_first_leg;
          first_multiple <= on_first_leg ? {1'b0, channel} : {1'b0, corner[6:0]};
          second_multiple <= on_first_leg ? 8'd0 : {1'b0, channel - corner[6:0]};
          accumulator[0] <= '0;
          accumulator[1] <= '0;
        end else if (count == 4'(STEP_ORDER)) begin
          busy <= 1'b0;
          out_valid <= 1'b1;
          steep <= y_larger;
          equal <= y_equal;
          zero <= (accumulator[0] == 34'sd0) && (accumulator[1] == 34'sd0);
          if (y_larger) begin
            accumulator[0] <= accumulator[1];
            accumulator[1] <= accumulator[0];
          end
        end else begin
          accumulator[0] <= sum[0];
          accumulator[1] <= sum[1];
          if (count == 4'(STEP_MAGNITUDE)) begin
            sign[0] <= accumulator[0][33];
            sign[1] <= accumulator[1][33];
          end
        end
      end
    end
  end

  assign out_major = accumulator[0][31:0];
  assign out_minor = accumulator[1][31:0];
  assign out_steep = steep;
  assign out_negative = sign[0] ^ sign[1];
  assign out_equal = equal;
  assign out_zero = zero;
  assign out_tag = tag;
  assign out_payload = payload;

endmodule
