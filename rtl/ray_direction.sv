// Ray direction: detector point of one channel minus the source, in units of 2^-17 voxel.
// The first cycle copies the ray's view out of the geometry into local registers, so that the
// wide view select ends in a register and the arithmetic sees only local operands. The leg
// products are then formed by a shift-and-add over the seven bits of the channel offsets, both
// axes in parallel, the two magnitudes are ordered into major and minor, and the last cycle takes
// the first quotient bit of the slope division with the same adder.
module ray_direction #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic [1151:0]            geometry,

  // channel in
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [6:0]               in_channel,
  input  logic [1:0]               in_tag,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,

  // direction out, with the division's first step done
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [31:0]              out_major,
  output logic [31:0]              out_doubled,
  output logic [31:0]              out_difference,
  output logic                     out_quotient_bit,
  output logic                     out_steep,
  output logic                     out_negative,
  output logic                     out_equal,
  output logic                     out_zero,
  output logic [1:0]               out_tag,
  output logic [PAYLOAD_WIDTH-1:0] out_payload,
  output logic                     idle
);

  localparam int STEP_VIEW = 0;
  localparam int STEP_LEGS = 1;
  localparam int STEP_ARM = 9;
  localparam int STEP_LEG_END = 10;
  localparam int STEP_MAGNITUDE = 11;
  localparam int STEP_ORDER = 12;
  localparam int STEP_DIVIDE = 13;

  logic                     busy;
  logic [3:0]               count;
  logic [6:0]               channel;
  logic [1:0]               tag;
  logic [PAYLOAD_WIDTH-1:0] payload;
  logic [6:0]               first_multiple;
  logic [6:0]               second_multiple;
  logic                     first_leg;
  logic signed [33:0]       accumulator [2];
  logic                     sign [2];
  logic                     steep;
  logic                     equal;
  logic                     zero;
  logic                     quotient_bit;
  logic [31:0]              difference;

  logic load;

  assign in_ready = !busy && (!out_valid || out_ready);
  assign load = in_valid && in_ready;
  assign idle = !busy && !out_valid;

  // local copy of the ray's view
  logic [263:0] view_operands;
  logic signed [31:0] source [2];
  logic signed [31:0] arm [2];
  logic signed [31:0] first_step [2];
  logic signed [31:0] second_step [2];
  logic [7:0] corner;

  logic view_load;
  logic view_clk;

  assign view_load = busy && (count == 4'(STEP_VIEW));

  clock_gate u_gate_view (
    .clk         (clk),
    .enable      (view_load),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  always_ff @(posedge view_clk or negedge rst_n) begin
    if (!rst_n) begin
      view_operands <= '0;
    end else begin
      view_operands <= geometry[288 * tag +: 264];
    end
  end

  assign source[0] = view_operands[31:0];
  assign source[1] = view_operands[63:32];
  assign arm[0] = view_operands[95:64];
  assign arm[1] = view_operands[127:96];
  assign first_step[0] = view_operands[159:128];
  assign first_step[1] = view_operands[191:160];
  assign second_step[0] = view_operands[223:192];
  assign second_step[1] = view_operands[255:224];
  assign corner = view_operands[263:256];

  // leg selection
  // The direction is 2 * (m1 * P + m2 * Q) + 2A - 2S - E, with (m1, m2, E) = (c, 0, P) on the
  // first leg and (K, c - K, Q) on the second.
  logic on_first_leg;
  logic [6:0] first_multiple_next;
  logic [6:0] second_multiple_next;

  assign on_first_leg = ({1'b0, channel} <= corner);
  assign first_multiple_next = on_first_leg ? channel : corner[6:0];
  assign second_multiple_next = on_first_leg ? 7'd0 : channel - corner[6:0];

  // operand selects
  // Every select of the adder operands is decoded a cycle ahead into a register, so that the adder
  // loop holds only an and-or in front of the carry-save layer.
  logic [3:0] next_count;
  logic [2:0] next_bit;
  logic next_first_bit;
  logic next_second_bit;
  logic next_shift;
  logic a_shift;
  logic a_negate;
  logic a_divide;
  logic b_first;
  logic b_first_inverted;
  logic b_second_inverted;
  logic b_arm;
  logic b_major;
  logic c_second;
  logic c_source;
  logic carry_in;

  assign next_count = count + 4'd1;
  assign next_bit = 3'(4'd8 - next_count);
  assign next_first_bit = (count == 4'(STEP_LEGS)) ? first_multiple_next[6] : first_multiple[next_bit];
  assign next_second_bit = (count == 4'(STEP_LEGS)) ? second_multiple_next[6] : second_multiple[next_bit];
  assign next_shift = (next_count > 4'(STEP_LEGS)) && (next_count < 4'(STEP_ARM));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_shift <= 1'b0;
      a_negate <= 1'b0;
      a_divide <= 1'b0;
      b_first <= 1'b0;
      b_first_inverted <= 1'b0;
      b_second_inverted <= 1'b0;
      b_arm <= 1'b0;
      b_major <= 1'b0;
      c_second <= 1'b0;
      c_source <= 1'b0;
      carry_in <= 1'b0;
    end else begin
      a_shift <= busy && (next_shift || (next_count == 4'(STEP_ARM)));
      a_negate <= busy && (next_count == 4'(STEP_MAGNITUDE));
      a_divide <= busy && (next_count == 4'(STEP_DIVIDE));
      b_first <= busy && next_shift && next_first_bit;
      b_first_inverted <= busy && (next_count == 4'(STEP_LEG_END)) && first_leg;
      b_second_inverted <= busy && (next_count == 4'(STEP_LEG_END)) && !first_leg;
      b_arm <= busy && (next_count == 4'(STEP_ARM));
      b_major <= busy && (next_count == 4'(STEP_DIVIDE));
      c_second <= busy && next_shift && next_second_bit;
      c_source <= busy && (next_count == 4'(STEP_ARM));
      carry_in <= busy && ((next_count == 4'(STEP_ARM)) || (next_count == 4'(STEP_LEG_END))
                           || (next_count == 4'(STEP_DIVIDE)));
    end
  end

  // adder per axis
  // The three operands go through a carry-save layer and then a carry-select adder. In the divide
  // step the minor axis forms 2 * minor - major from the low 32 bits of both. The block sums are
  // kept as nets, because synthesis otherwise folds the carry-select back into a slower ripple.
  logic [33:0] operand_a [2];
  logic [33:0] operand_b [2];
  logic [33:0] operand_c [2];
  logic carry [2];
  logic [33:0] save_sum [2];
  logic [33:0] save_carry [2];
  (* keep *) logic [12:0] low_sum [2];
  (* keep *) logic [11:0] middle_sum [2][2];
  (* keep *) logic [10:0] high_sum [2][2];
  logic middle_carry [2];
  logic signed [33:0] sum [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      operand_a[axis] = ({34{a_shift}} & (accumulator[axis] <<< 1))
                        | ({34{a_negate}} & (accumulator[axis] ^ {34{accumulator[axis][33]}}))
                        | ({34{a_divide}} & {1'b0, accumulator[1][31:0], 1'b0})
                        | ({34{!a_shift && !a_negate && !a_divide}} & accumulator[axis]);
      operand_b[axis] = ({34{b_first}} & 34'(first_step[axis]))
                        | ({34{b_first_inverted}} & ~34'(first_step[axis]))
                        | ({34{b_second_inverted}} & ~34'(second_step[axis]))
                        | ({34{b_arm}} & (34'(arm[axis]) <<< 1))
                        | ({34{b_major}} & ~{2'b0, accumulator[0][31:0]});
      operand_c[axis] = ({34{c_second}} & 34'(second_step[axis]))
                        | ({34{c_source}} & ~(34'(source[axis]) <<< 1));
      carry[axis] = carry_in || (a_negate && accumulator[axis][33]);

      save_sum[axis] = operand_a[axis] ^ operand_b[axis] ^ operand_c[axis];
      save_carry[axis] = {(operand_a[axis][32:0] & operand_b[axis][32:0])
                          | (operand_a[axis][32:0] & operand_c[axis][32:0])
                          | (operand_b[axis][32:0] & operand_c[axis][32:0]), carry[axis]};

      low_sum[axis] = {1'b0, save_sum[axis][11:0]} + {1'b0, save_carry[axis][11:0]};
      for (int c = 0; c < 2; c++) begin
        middle_sum[axis][c] = {1'b0, save_sum[axis][22:12]} + {1'b0, save_carry[axis][22:12]} + 12'(c);
        high_sum[axis][c] = save_sum[axis][33:23] + save_carry[axis][33:23] + 11'(c);
      end
      middle_carry[axis] = low_sum[axis][12] ? middle_sum[axis][1][11] : middle_sum[axis][0][11];
      sum[axis] = {middle_carry[axis] ? high_sum[axis][1] : high_sum[axis][0],
                   low_sum[axis][12] ? middle_sum[axis][1][10:0] : middle_sum[axis][0][10:0],
                   low_sum[axis][11:0]};
    end
  end

  // order into major and minor
  logic y_larger;
  logic y_equal;

  assign y_larger = (accumulator[1] > accumulator[0]);
  assign y_equal = (accumulator[1] == accumulator[0]);

  // first quotient bit: 2 * minor - major within 0 to 2^32 - 1
  // The divider picks its first remainder from the difference and the minor by this bit, which keeps
  // the bit's fanout out of the adder path here.
  logic divide_bit;

  assign divide_bit = (sum[1][33:32] == 2'b00);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      count <= '0;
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
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (busy) begin
        count <= next_count;
        if (count == 4'(STEP_VIEW)) begin
          accumulator[0] <= '0;
          accumulator[1] <= '0;
        end else if (count == 4'(STEP_ORDER)) begin
          steep <= y_larger;
          equal <= y_equal;
          zero <= (accumulator[0] == 34'sd0) && (accumulator[1] == 34'sd0);
          if (y_larger) begin
            accumulator[0] <= accumulator[1];
            accumulator[1] <= accumulator[0];
          end
        end else if (count == 4'(STEP_DIVIDE)) begin
          busy <= 1'b0;
          out_valid <= 1'b1;
        end else if (count != 4'(STEP_LEGS)) begin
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

  // channel and payload of the ray
  logic ray_load;
  logic ray_clk;

  assign ray_load = load && !flush;

  clock_gate u_gate_ray (
    .clk         (clk),
    .enable      (ray_load),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge ray_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      tag <= '0;
      payload <= '0;
    end else begin
      channel <= in_channel;
      tag <= in_tag;
      payload <= in_payload;
    end
  end

  // leg multiples
  logic legs_load;
  logic legs_clk;

  assign legs_load = busy && !flush && (count == 4'(STEP_LEGS));

  clock_gate u_gate_legs (
    .clk         (clk),
    .enable      (legs_load),
    .test_enable (scan_en),
    .gated_clk   (legs_clk)
  );

  always_ff @(posedge legs_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_multiple <= '0;
      second_multiple <= '0;
      first_leg <= 1'b0;
    end else begin
      first_multiple <= first_multiple_next;
      second_multiple <= second_multiple_next;
      first_leg <= on_first_leg;
    end
  end

  // first quotient bit and difference
  logic result_load;
  logic result_clk;

  assign result_load = busy && !flush && (count == 4'(STEP_DIVIDE));

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_bit <= 1'b0;
      difference <= '0;
    end else begin
      quotient_bit <= divide_bit;
      difference <= sum[1][31:0];
    end
  end

  assign out_major = accumulator[0][31:0];
  assign out_doubled = {accumulator[1][30:0], 1'b0};
  assign out_difference = difference;
  assign out_quotient_bit = quotient_bit;
  assign out_steep = steep;
  assign out_negative = sign[0] ^ sign[1];
  assign out_equal = equal;
  assign out_zero = zero;
  assign out_tag = tag;
  assign out_payload = payload;

endmodule
