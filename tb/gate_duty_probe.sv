// Load enable duty and data input activity of the register groups that clock gating can take. Bound into the RTL
// for scripts/gate_duty.py only, and never part of sign-off's bench.

package gate_duty_pkg;
  // Window 0 is the engine in RUNNING or STOPPING (the cycles that CYCLES counts), window 1 every cycle out of
  // reset. Both are set from the band controller's state.
  bit engine_window;
  bit run_window;
endpackage

module gate_duty_window (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] state
);
  import gate_duty_pkg::*;

  longint engine_cycles = 0;
  longint run_cycles = 0;

  always_comb begin
    engine_window = rst_n && (state[1] || state[2]);
    run_window = rst_n;
  end

  always @(posedge clk) begin
    if (engine_window) engine_cycles++;
    if (run_window) run_cycles++;
  end

  final $display("DUTY_WINDOW\t%0d\t%0d", engine_cycles, run_cycles);
endmodule

// One register group in one instance. At each clock edge the enable and the data input are read as they stand
// before the edge. A cycle with the enable low adds the bits in which the data input differs from the cycle
// before, which a gated flip-flop pays for through its open master latch.
module gate_duty_counter #(
  parameter string GROUP = "",
  parameter string UNIT = "",
  parameter string ENABLE = "",
  parameter string KIND = "existing",
  parameter string NOTE = "",
  parameter int    WIDTH = 1,
  parameter bit    ISOLATED = 1'b0
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] data,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] isolated
);
  import gate_duty_pkg::*;

  longint observed [2] = '{0, 0};
  longint enabled [2] = '{0, 0};
  longint changes [2] = '{0, 0};
  longint isolated_changes [2] = '{0, 0};
  longint loaded [2] = '{0, 0};
  logic [WIDTH-1:0] data_last = '0;
  logic [WIDTH-1:0] isolated_last = '0;
  logic [WIDTH-1:0] value_last = '0;

  always @(posedge clk) begin
    bit counting [2];
    counting[0] = engine_window;
    counting[1] = run_window;
    for (int w = 0; w < 2; w++) begin
      if (counting[w]) begin
        observed[w]++;
        if (enable) begin
          enabled[w]++;
        end
        else begin
          changes[w] += $countones(data ^ data_last);
          isolated_changes[w] += $countones(isolated ^ isolated_last);
        end
        if (value != value_last) loaded[w]++;
      end
    end
    data_last = data;
    isolated_last = isolated;
    value_last = value;
  end

  final begin
    for (int w = 0; w < 2; w++) begin
      $display("DUTY\t%0d\t%s\t%s\t%s\t%s\t%s\t%m\t%0d\t%0d\t%0d\t%0d\t%0d\t%s\t%0d", w, GROUP, UNIT, KIND, ENABLE,
               NOTE, WIDTH, observed[w], enabled[w], changes[w], loaded[w], ISOLATED ? "isolated" : "-",
               isolated_changes[w]);
    end
  end
endmodule

// request queues
module gate_duty_voq #(
  parameter int DEPTH = 2,
  parameter int POINTER_WIDTH = 1
) (
  input logic                                clk,
  input logic [7:0]                          push,
  input logic [7:0][POINTER_WIDTH-1:0]       write_pointer,
  input logic [33:0]                         push_payload,
  input logic [7:0][DEPTH-1:0][33:0]         entry
);
  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic [33:0] queue_payload;

    // operand isolation per queue, an AND with the queue's push
    assign queue_payload = push[q] ? push_payload : '0;

    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      gate_duty_counter #(
        .GROUP ("voq entries"), .UNIT ("voq"), .WIDTH (34), .ISOLATED (1'b1),
        .ENABLE ("push[q] && write_pointer[q] == k"),
        .NOTE ("data is the lane's update bus; isolated: the bus ANDed with the queue's push")
      ) u_entry (
        .clk (clk), .enable (push[q] && (write_pointer[q] == POINTER_WIDTH'(k))), .data (push_payload),
        .value (entry[q][k]), .isolated (queue_payload)
      );
    end
  end
endmodule

bind voq gate_duty_voq #(.DEPTH (VOQ_DEPTH), .POINTER_WIDTH (POINTER_WIDTH)) u_gate_duty (
  .clk (clk), .push (push), .write_pointer (write_pointer), .push_payload (push_payload), .entry (entry)
);

// ramp filter
module gate_duty_ramp_filter (
  input logic               clk,
  input logic               flush,
  input logic               advance,
  input logic [2:0]         step,
  input logic               fresh,
  input logic               pre_real,
  input logic               product_real,
  input logic               term_real,
  input logic               sum_done,
  input logic               rounded_valid,
  input logic               result_write_pointer,
  input logic signed [7:0]  position,
  input logic signed [7:0]  position_next,
  input logic [15:0]        left [16],
  input logic [15:0]        right [16],
  input logic [16:0]        pre_sum [2],
  input logic signed [11:0] pre_coeff [2],
  input logic               pre_first,
  input logic               pre_last,
  input logic [6:0]         pre_channel,
  input logic [1:0]         pre_tag,
  input logic               pre_parity,
  input logic [15:0]        left_next_0,
  input logic [15:0]        left_next_1,
  input logic [15:0]        right_next_14,
  input logic [15:0]        right_next_15,
  input logic [191:0]       coeff,
  input logic [6:0]         position_channel,
  input logic [1:0]         view_tag,
  input logic               view_parity,
  input logic [22:0]        low_product [2],
  input logic signed [23:0] high_product [2],
  input logic               product_first,
  input logic               product_last,
  input logic [6:0]         product_channel,
  input logic [1:0]         product_tag,
  input logic               product_parity,
  input logic signed [32:0] term,
  input logic signed [32:0] term_next,
  input logic               term_first,
  input logic               term_last,
  input logic [6:0]         term_channel,
  input logic [1:0]         term_tag,
  input logic               term_parity,
  input logic signed [32:0] accumulator,
  input logic signed [32:0] accumulator_next,
  input logic [6:0]         sum_channel,
  input logic [1:0]         sum_tag,
  input logic               sum_parity,
  input logic signed [21:0] rounded,
  input logic signed [21:0] rounded_next,
  input logic [6:0]         rounded_channel,
  input logic [1:0]         rounded_tag,
  input logic               rounded_parity,
  input logic [15:0]        saturated,
  input logic [15:0]        result_value [2],
  input logic [6:0]         result_channel [2],
  input logic [1:0]         result_tag [2],
  input logic               result_parity [2]
);
  logic [511:0] rings;
  logic [69:0]  pre_stage;
  logic [69:0]  pre_next;
  logic [105:0] product_stage;
  logic [105:0] product_next;
  logic [44:0]  term_stage;
  logic [44:0]  term_stage_next;
  logic [42:0]  sum_stage;
  logic [42:0]  sum_stage_next;
  logic [31:0]  round_stage;
  logic [31:0]  round_stage_next;
  logic [22:0]  low_next [2];
  logic signed [23:0] high_next [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rings[16*i +: 16] = left[i];
      rings[256 + 16*i +: 16] = right[i];
    end
  end

  assign pre_stage = {pre_sum[1], pre_sum[0], pre_coeff[1], pre_coeff[0], pre_first, pre_last, pre_channel, pre_tag,
                      pre_parity};
  assign pre_next = {{1'b0, left_next_1} + {1'b0, right_next_14}, {1'b0, left_next_0} + {1'b0, right_next_15},
                     coeff[24 * step + 12 +: 12], coeff[24 * step +: 12], step == 3'd0, step == 3'd7, position_channel,
                     view_tag, view_parity};
  assign product_stage = {low_product[1], low_product[0], high_product[1], high_product[0], product_first,
                          product_last, product_channel, product_tag, product_parity};
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      low_next[i] = pre_sum[i] * pre_coeff[i][5:0];
      high_next[i] = $signed({1'b0, pre_sum[i]}) * $signed(pre_coeff[i][11:6]);
    end
  end

  assign product_next = {low_next[1], low_next[0], high_next[1], high_next[0], pre_first, pre_last, pre_channel,
                         pre_tag, pre_parity};
  assign term_stage = {term, term_first, term_last, term_channel, term_tag, term_parity};
  assign term_stage_next = {term_next, product_first, product_last, product_channel, product_tag, product_parity};
  assign sum_stage = {accumulator, sum_channel, sum_tag, sum_parity};
  assign sum_stage_next = {accumulator_next, term_channel, term_tag, term_parity};
  assign round_stage = {rounded, rounded_channel, rounded_tag, rounded_parity};
  assign round_stage_next = {rounded_next, sum_channel, sum_tag, sum_parity};

  gate_duty_counter #(
    .GROUP ("ramp_filter window rings"), .UNIT ("ramp_filter"), .WIDTH (512), .KIND ("none"),
    .ENABLE ("loads every cycle (turn or advance)"), .NOTE ("no load enable")
  ) u_rings (.clk (clk), .enable (1'b1), .data (rings), .value (rings), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ramp_filter position"), .UNIT ("ramp_filter"), .WIDTH (8),
    .ENABLE ("flush || (step == 7 && advance)")
  ) u_position (.clk (clk), .enable (flush || (step == 3'd7 && advance)), .data (flush ? -8'sd32 : position_next),
                .value (position), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ramp_filter pre-add stage"), .UNIT ("ramp_filter"), .WIDTH (70), .KIND ("stage valid"),
    .ENABLE ("fresh"), .NOTE ("loads every cycle; enable is the stage's valid (pre_real's source)")
  ) u_pre (.clk (clk), .enable (fresh), .data (pre_next), .value (pre_stage), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ramp_filter product stage"), .UNIT ("ramp_filter"), .WIDTH (106), .KIND ("stage valid"),
    .ENABLE ("pre_real"), .NOTE ("loads every cycle; enable is the stage's valid")
  ) u_product (.clk (clk), .enable (pre_real), .data (product_next), .value (product_stage), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ramp_filter term stage"), .UNIT ("ramp_filter"), .WIDTH (45), .KIND ("stage valid"),
    .ENABLE ("product_real"), .NOTE ("loads every cycle; enable is the stage's valid")
  ) u_term (.clk (clk), .enable (product_real), .data (term_stage_next), .value (term_stage), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ramp_filter accumulator stage"), .UNIT ("ramp_filter"), .WIDTH (43), .KIND ("stage valid"),
    .ENABLE ("term_real"), .NOTE ("loads every cycle; enable is the stage's valid")
  ) u_sum (.clk (clk), .enable (term_real), .data (sum_stage_next), .value (sum_stage), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ramp_filter round stage"), .UNIT ("ramp_filter"), .WIDTH (32), .KIND ("stage valid"),
    .ENABLE ("sum_done"), .NOTE ("loads every cycle; enable is the stage's valid")
  ) u_round (.clk (clk), .enable (sum_done), .data (round_stage_next), .value (round_stage), .isolated ('0));

  for (genvar i = 0; i < 2; i++) begin : g_result
    gate_duty_counter #(
      .GROUP ("ramp_filter output buffer entries"), .UNIT ("ramp_filter"), .WIDTH (26),
      .ENABLE ("rounded_valid && result_write_pointer == i")
    ) u_entry (
      .clk (clk), .enable (rounded_valid && (result_write_pointer == 1'(i))),
      .data ({saturated, rounded_channel, rounded_tag, rounded_parity}),
      .value ({result_value[i], result_channel[i], result_tag[i], result_parity[i]}), .isolated ('0)
    );
  end
endmodule

bind ramp_filter gate_duty_ramp_filter u_gate_duty (
  .clk (clk), .flush (flush), .advance (advance), .step (step), .fresh (fresh), .pre_real (pre_real),
  .product_real (product_real), .term_real (term_real), .sum_done (sum_done), .rounded_valid (rounded_valid),
  .result_write_pointer (result_write_pointer), .position (position), .position_next (position_next),
  .left (left), .right (right), .pre_sum (pre_sum), .pre_coeff (pre_coeff), .pre_first (pre_first),
  .pre_last (pre_last), .pre_channel (pre_channel), .pre_tag (pre_tag), .pre_parity (pre_parity),
  .left_next_0 (left[0]), .left_next_1 (left[1]), .right_next_14 (right[14]), .right_next_15 (right[15]),
  .coeff (coeff), .position_channel (position[6:0]), .view_tag (view_tag), .view_parity (view_parity),
  .low_product (low_product), .high_product (high_product), .product_first (product_first),
  .product_last (product_last), .product_channel (product_channel), .product_tag (product_tag),
  .product_parity (product_parity), .term (term),
  .term_next ($signed({10'd0, low_product[0]}) + $signed({10'd0, low_product[1]})
              + $signed({{3{high_product[0][23]}}, high_product[0], 6'd0})
              + $signed({{3{high_product[1][23]}}, high_product[1], 6'd0})),
  .term_first (term_first), .term_last (term_last), .term_channel (term_channel), .term_tag (term_tag),
  .term_parity (term_parity), .accumulator (accumulator), .accumulator_next (accumulator_base + term),
  .sum_channel (sum_channel), .sum_tag (sum_tag), .sum_parity (sum_parity), .rounded (rounded),
  .rounded_next (22'((accumulator + rounding_bias) >>> 11)), .rounded_channel (rounded_channel),
  .rounded_tag (rounded_tag), .rounded_parity (rounded_parity), .saturated (saturated),
  .result_value (result_value), .result_channel (result_channel), .result_tag (result_tag),
  .result_parity (result_parity)
);

// ingress beat buffer
module gate_duty_ingress (
  input logic        clk,
  input logic        beat_taken,
  input logic        write_pointer,
  input logic [63:0] s_axis_tdata,
  input logic [1:0]  view_count,
  input logic [4:0]  beat_count,
  input logic        line_parity,
  input logic [63:0] entry_data [2],
  input logic [1:0]  entry_tag [2],
  input logic [4:0]  entry_index [2],
  input logic        entry_parity [2]
);
  for (genvar i = 0; i < 2; i++) begin : g_entry
    gate_duty_counter #(
      .GROUP ("ingress buffer entries"), .UNIT ("ingress"), .WIDTH (72),
      .ENABLE ("beat_taken && write_pointer == i"), .NOTE ("enable takes s_axis_tvalid, a port")
    ) u_entry (
      .clk (clk), .enable (beat_taken && (write_pointer == 1'(i))),
      .data ({s_axis_tdata, view_count, beat_count, line_parity}),
      .value ({entry_data[i], entry_tag[i], entry_index[i], entry_parity[i]}), .isolated ('0)
    );
  end
endmodule

bind ingress gate_duty_ingress u_gate_duty (
  .clk (clk), .beat_taken (beat_taken), .write_pointer (write_pointer), .s_axis_tdata (s_axis_tdata),
  .view_count (view_count), .beat_count (beat_count), .line_parity (line_parity), .entry_data (entry_data),
  .entry_tag (entry_tag), .entry_index (entry_index), .entry_parity (entry_parity)
);

// ray dispatch sample block
module gate_duty_ray_dispatch (
  input logic        clk,
  input logic        sample_write,
  input logic [3:0]  write_slot,
  input logic [15:0] sample_value,
  input logic [1:0]  sample_tag,
  input logic        sample_parity,
  input logic [6:0]  sample_channel,
  input logic [15:0] slot_value [16],
  input logic [1:0]  slot_tag [16],
  input logic        slot_parity [16],
  input logic [2:0]  slot_block [16]
);
  for (genvar i = 0; i < 16; i++) begin : g_slot
    gate_duty_counter #(
      .GROUP ("ray_dispatch sample slots"), .UNIT ("ray_dispatch"), .WIDTH (22),
      .ENABLE ("sample_write && write_slot == i")
    ) u_slot (
      .clk (clk), .enable (sample_write && (write_slot == 4'(i))),
      .data ({sample_value, sample_tag, sample_parity, sample_channel[6:4]}),
      .value ({slot_value[i], slot_tag[i], slot_parity[i], slot_block[i]}), .isolated ('0)
    );
  end
endmodule

bind ray_dispatch gate_duty_ray_dispatch u_gate_duty (
  .clk (clk), .sample_write (sample_write), .write_slot (write_slot), .sample_value (sample_value),
  .sample_tag (sample_tag), .sample_parity (sample_parity), .sample_channel (sample_channel),
  .slot_value (slot_value), .slot_tag (slot_tag), .slot_parity (slot_parity), .slot_block (slot_block)
);

// ray direction
module gate_duty_ray_direction #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input logic                     clk,
  input logic                     flush,
  input logic                     load,
  input logic                     busy,
  input logic [3:0]               count,
  input logic [1:0]               tag,
  input logic [1151:0]            geometry,
  input logic [263:0]             view_operands,
  input logic [6:0]               in_channel,
  input logic [1:0]               in_tag,
  input logic [PAYLOAD_WIDTH-1:0] in_payload,
  input logic [6:0]               channel,
  input logic [PAYLOAD_WIDTH-1:0] payload,
  input logic                     on_first_leg,
  input logic [6:0]               first_multiple_next,
  input logic [6:0]               second_multiple_next,
  input logic                     first_leg,
  input logic [6:0]               first_multiple,
  input logic [6:0]               second_multiple,
  input logic                     y_larger,
  input logic signed [33:0]       accumulator [2],
  input logic signed [33:0]       sum [2],
  input logic                     divide_bit,
  input logic                     quotient_bit,
  input logic [31:0]              difference
);
  logic stepping;
  logic accumulator_load;

  assign stepping = !flush && !load && busy;
  assign accumulator_load = stepping && ((count == 4'd0) || ((count == 4'd12) && y_larger)
                                         || ((count != 4'd1) && (count != 4'd12) && (count != 4'd13)));

  gate_duty_counter #(
    .GROUP ("ray_direction view operands"), .UNIT ("ray_direction"), .WIDTH (264),
    .ENABLE ("busy && count == STEP_VIEW")
  ) u_view (.clk (clk), .enable (busy && (count == 4'd0)), .data (geometry[288 * tag +: 264]),
            .value (view_operands), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_direction ray inputs"), .UNIT ("ray_direction"), .WIDTH (9 + PAYLOAD_WIDTH),
    .ENABLE ("!flush && load")
  ) u_inputs (.clk (clk), .enable (!flush && load), .data ({in_channel, in_tag, in_payload}),
              .value ({channel, tag, payload}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_direction leg multiples"), .UNIT ("ray_direction"), .WIDTH (15),
    .ENABLE ("!flush && !load && busy && count == STEP_LEGS")
  ) u_legs (.clk (clk), .enable (stepping && (count == 4'd1)),
            .data ({on_first_leg, first_multiple_next, second_multiple_next}),
            .value ({first_leg, first_multiple, second_multiple}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_direction accumulators"), .UNIT ("ray_direction"), .WIDTH (68),
    .ENABLE ("!flush && !load && busy && count not in {LEGS, DIVIDE} (ORDER only when swapping)"),
    .NOTE ("data: zero at STEP_VIEW, swapped at STEP_ORDER, else the adder sums")
  ) u_accumulators (
    .clk (clk), .enable (accumulator_load),
    .data ((count == 4'd0) ? 68'd0 : (count == 4'd12) ? {accumulator[0], accumulator[1]} : {sum[1], sum[0]}),
    .value ({accumulator[1], accumulator[0]}), .isolated ('0)
  );

  gate_duty_counter #(
    .GROUP ("ray_direction difference"), .UNIT ("ray_direction"), .WIDTH (33),
    .ENABLE ("!flush && !load && busy && count == STEP_DIVIDE")
  ) u_difference (.clk (clk), .enable (stepping && (count == 4'd13)), .data ({divide_bit, sum[1][31:0]}),
                  .value ({quotient_bit, difference}), .isolated ('0));
endmodule

bind ray_direction gate_duty_ray_direction #(.PAYLOAD_WIDTH (PAYLOAD_WIDTH)) u_gate_duty (
  .clk (clk), .flush (flush), .load (load), .busy (busy), .count (count), .tag (tag), .geometry (geometry),
  .view_operands (view_operands), .in_channel (in_channel), .in_tag (in_tag), .in_payload (in_payload),
  .channel (channel), .payload (payload), .on_first_leg (on_first_leg), .first_multiple_next (first_multiple_next),
  .second_multiple_next (second_multiple_next), .first_leg (first_leg), .first_multiple (first_multiple),
  .second_multiple (second_multiple), .y_larger (y_larger), .accumulator (accumulator), .sum (sum),
  .divide_bit (divide_bit), .quotient_bit (quotient_bit), .difference (difference)
);

// slope divider
module gate_duty_ray_divider #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input logic                     clk,
  input logic                     flush,
  input logic                     load,
  input logic                     busy,
  input logic                     in_quotient_bit,
  input logic [31:0]              in_difference,
  input logic [31:0]              in_doubled,
  input logic [31:0]              in_divisor,
  input logic [PAYLOAD_WIDTH-1:0] in_payload,
  input logic [31:0]              remainder,
  input logic [31:0]              remainder_next,
  input logic [15:0]              quotient,
  input logic                     quotient_bit,
  input logic [31:0]              divisor,
  input logic [PAYLOAD_WIDTH-1:0] payload
);
  gate_duty_counter #(
    .GROUP ("ray_divider remainder and quotient"), .UNIT ("ray_divider"), .WIDTH (48),
    .ENABLE ("!flush && (load || busy)"), .NOTE ("working registers")
  ) u_working (
    .clk (clk), .enable (!flush && (load || busy)),
    .data (load ? {in_quotient_bit ? in_difference : in_doubled, 15'd0, in_quotient_bit}
                : {remainder_next, quotient[14:0], quotient_bit}),
    .value ({remainder, quotient}), .isolated ('0)
  );

  gate_duty_counter #(
    .GROUP ("ray_divider divisor and payload"), .UNIT ("ray_divider"), .WIDTH (32 + PAYLOAD_WIDTH),
    .ENABLE ("!flush && load")
  ) u_operands (.clk (clk), .enable (!flush && load), .data ({in_divisor, in_payload}),
                .value ({divisor, payload}), .isolated ('0));
endmodule

bind ray_divider gate_duty_ray_divider #(.PAYLOAD_WIDTH (PAYLOAD_WIDTH)) u_gate_duty (
  .clk (clk), .flush (flush), .load (load), .busy (busy), .in_quotient_bit (in_quotient_bit),
  .in_difference (in_difference), .in_doubled (in_doubled), .in_divisor (in_divisor), .in_payload (in_payload),
  .remainder (remainder), .remainder_next (remainder_next), .quotient (quotient), .quotient_bit (quotient_bit),
  .divisor (divisor), .payload (payload)
);

// ray start
module gate_duty_ray_intercept #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input logic                     clk,
  input logic                     flush,
  input logic                     load,
  input logic                     busy,
  input logic [3:0]               count,
  input logic [17:0]              signed_slope,
  input logic                     in_steep,
  input logic [1:0]               in_tag,
  input logic [PAYLOAD_WIDTH-1:0] in_payload,
  input logic signed [17:0]       slope,
  input logic                     steep,
  input logic [1:0]               tag,
  input logic [PAYLOAD_WIDTH-1:0] payload,
  input logic signed [31:0]       source_x,
  input logic signed [31:0]       source_y,
  input logic signed [31:0]       major_source,
  input logic signed [31:0]       minor_source,
  input logic                     digit_negative,
  input logic signed [34:0]       multiple,
  input logic signed [34:0]       addend,
  input logic                     addend_negative,
  input logic signed [34:0]       partial_sum,
  input logic signed [34:0]       partial,
  input logic [31:0]              start
);
  logic stepping;

  assign stepping = !flush && !load && busy;

  gate_duty_counter #(
    .GROUP ("ray_intercept ray inputs"), .UNIT ("ray_intercept"), .WIDTH (21 + PAYLOAD_WIDTH),
    .ENABLE ("!flush && load")
  ) u_inputs (.clk (clk), .enable (!flush && load), .data ({signed_slope, in_steep, in_tag, in_payload}),
              .value ({slope, steep, tag, payload}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_intercept source"), .UNIT ("ray_intercept"), .WIDTH (64),
    .ENABLE ("!flush && !load && busy && count == STEP_SOURCE")
  ) u_source (.clk (clk), .enable (stepping && (count == 4'd0)),
              .data ({steep ? source_y : source_x, steep ? source_x : source_y}),
              .value ({major_source, minor_source}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_intercept addend"), .UNIT ("ray_intercept"), .WIDTH (36),
    .ENABLE ("!flush && !load && busy && count in 1..9")
  ) u_addend (.clk (clk), .enable (stepping && (count > 4'd0) && (count <= 4'd9)),
              .data ({digit_negative ? ~multiple : multiple, digit_negative}), .value ({addend, addend_negative}),
              .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_intercept partial sum"), .UNIT ("ray_intercept"), .WIDTH (35),
    .ENABLE ("!flush && (load || busy && count in 2..10)")
  ) u_partial (.clk (clk), .enable (!flush && (load || (busy && (count >= 4'd2) && (count <= 4'd10)))),
               .data (load ? 35'sd0 : (count == 4'd10) ? partial_sum : (partial_sum >>> 2)), .value (partial),
               .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_intercept start"), .UNIT ("ray_intercept"), .WIDTH (32),
    .ENABLE ("!flush && !load && busy && count == STEP_SUBTRACT")
  ) u_start (.clk (clk), .enable (stepping && (count == 4'd11)), .data (minor_source - partial[31:0]),
             .value (start), .isolated ('0));
endmodule

bind ray_intercept gate_duty_ray_intercept #(.PAYLOAD_WIDTH (PAYLOAD_WIDTH)) u_gate_duty (
  .clk (clk), .flush (flush), .load (load), .busy (busy), .count (count), .signed_slope (signed_slope),
  .in_steep (in_steep), .in_tag (in_tag), .in_payload (in_payload), .slope (slope), .steep (steep), .tag (tag),
  .payload (payload), .source_x (source_x), .source_y (source_y), .major_source (major_source),
  .minor_source (minor_source), .digit_negative (digit_negative), .multiple (multiple), .addend (addend),
  .addend_negative (addend_negative), .partial_sum (partial_sum), .partial (partial), .start (start)
);

// ray lane
module gate_duty_ray_lane (
  input logic               clk,
  input logic               load,
  input logic               active,
  input logic               advance,
  input logic               phase,
  input logic [15:0]        ray_sample,
  input logic [17:0]        ray_slope,
  input logic [31:0]        ray_start,
  input logic               ray_steep,
  input logic               ray_half,
  input logic signed [15:0] sample,
  input logic signed [17:0] slope,
  input logic               steep,
  input logic               half,
  input logic signed [31:0] position,
  input logic [6:0]         major,
  input logic signed [23:0] product_next,
  input logic signed [19:0] high_product,
  input logic signed [23:0] product,
  input logic [15:0]        lower_full,
  input logic               lower_in_range,
  input logic               upper_in_range,
  input logic [5:0]         emit_major,
  input logic [5:0]         emit_lower,
  input logic [5:0]         emit_upper,
  input logic               lower_inside,
  input logic               upper_inside,
  input logic [5:0]         voxel_x,
  input logic [5:0]         voxel_y,
  input logic signed [23:0] value,
  input logic [2:0]         out_bank,
  input logic [33:0]        out_payload
);
  logic stepping;

  assign stepping = active && advance;

  gate_duty_counter #(
    .GROUP ("ray_lane loaded constants"), .UNIT ("ray_lane"), .WIDTH (36), .ENABLE ("load")
  ) u_constants (.clk (clk), .enable (load), .data ({ray_sample, ray_slope, ray_steep, ray_half}),
                 .value ({sample, slope, steep, half}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_lane position"), .UNIT ("ray_lane"), .WIDTH (39), .ENABLE ("load || active && advance && phase")
  ) u_position (.clk (clk), .enable (load || (stepping && phase)),
                .data (load ? {ray_start, 7'd0} : {position + {{14{slope[17]}}, slope}, major + 7'd1}),
                .value ({position, major}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_lane high product"), .UNIT ("ray_lane"), .WIDTH (20), .ENABLE ("active && advance && !phase")
  ) u_high_product (.clk (clk), .enable (stepping && !phase), .data (product_next[19:0]), .value (high_product),
                    .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_lane product"), .UNIT ("ray_lane"), .WIDTH (24), .ENABLE ("active && advance && phase")
  ) u_product (.clk (clk), .enable (stepping && phase), .data (product_next), .value (product), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_lane emit position"), .UNIT ("ray_lane"), .WIDTH (20),
    .ENABLE ("!load && active && advance && phase")
  ) u_emit (.clk (clk), .enable (!load && stepping && phase),
            .data ({major[5:0], lower_full[5:0], lower_full[5:0] + 6'd1, lower_in_range, upper_in_range}),
            .value ({emit_major, emit_lower, emit_upper, lower_inside, upper_inside}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("ray_lane output slot"), .UNIT ("ray_lane"), .WIDTH (37), .ENABLE ("advance"),
    .NOTE ("advance reads the queue's full flag")
  ) u_output (.clk (clk), .enable (advance),
              .data ({voxel_x[2:0] + voxel_y[2:0], value, half, voxel_y, voxel_x[5:3]}),
              .value ({out_bank, out_payload}), .isolated ('0));
endmodule

bind ray_lane gate_duty_ray_lane u_gate_duty (
  .clk (clk), .load (load), .active (active), .advance (advance), .phase (phase), .ray_sample (ray_sample),
  .ray_slope (ray_slope), .ray_start (ray_start), .ray_steep (ray_steep), .ray_half (ray_half), .sample (sample),
  .slope (slope), .steep (steep), .half (half), .position (position), .major (major), .product_next (product_next),
  .high_product (high_product), .product (product), .lower_full (lower_full), .lower_in_range (lower_in_range),
  .upper_in_range (upper_in_range), .emit_major (emit_major), .emit_lower (emit_lower), .emit_upper (emit_upper),
  .lower_inside (lower_inside), .upper_inside (upper_inside), .voxel_x (voxel_x), .voxel_y (voxel_y),
  .value (value), .out_bank (out_bank), .out_payload (out_payload)
);

// retire unit
module gate_duty_retire #(
  parameter int DEPTH = 4,
  parameter int POINTER_WIDTH = 2
) (
  input logic                   clk,
  input logic [7:0]             voxel_valid,
  input logic [127:0]           voxel_data,
  input logic [POINTER_WIDTH:0] write_pointer [8],
  input logic [15:0]            queue [8][DEPTH],
  input logic                   take_beat,
  input logic [127:0]           beat,
  input logic [8:0]             beat_count,
  input logic [127:0]           m_axis_tdata,
  input logic                   m_axis_tlast
);
  for (genvar j = 0; j < 8; j++) begin : g_queue
    for (genvar d = 0; d < DEPTH; d++) begin : g_entry
      gate_duty_counter #(
        .GROUP ("retire voxel queue entries"), .UNIT ("retire"), .WIDTH (16),
        .ENABLE ("voxel_valid[j] && write_pointer[j] == d")
      ) u_entry (
        .clk (clk), .enable (voxel_valid[j] && (write_pointer[j][POINTER_WIDTH-1:0] == POINTER_WIDTH'(d))),
        .data (voxel_data[j*16 +: 16]), .value (queue[j][d]), .isolated ('0)
      );
    end
  end

  gate_duty_counter #(
    .GROUP ("retire output register"), .UNIT ("retire"), .WIDTH (138), .ENABLE ("take_beat"),
    .NOTE ("take_beat reads m_axis_tready, a port")
  ) u_output (.clk (clk), .enable (take_beat), .data ({beat, &beat_count, beat_count + 9'd1}),
              .value ({m_axis_tdata, m_axis_tlast, beat_count}), .isolated ('0));
endmodule

bind retire gate_duty_retire #(.DEPTH (VOXEL_QUEUE_DEPTH), .POINTER_WIDTH (PointerWidth)) u_gate_duty (
  .clk (clk), .voxel_valid (voxel_valid), .voxel_data (voxel_data), .write_pointer (write_pointer), .queue (queue),
  .take_beat (take_beat), .beat (beat), .beat_count (beat_count), .m_axis_tdata (m_axis_tdata),
  .m_axis_tlast (m_axis_tlast)
);

// accumulator bank
module gate_duty_bank (
  input logic        clk,
  input logic        update_valid,
  input logic [33:0] update_payload,
  input logic        clear_start,
  input logic        retire_start,
  input logic        retire_half,
  input logic        sweep_issue,
  input logic        sweep_last,
  input logic        sweep_active,
  input logic        sweep_retire,
  input logic [9:0]  sweep_address,
  input logic        input_update,
  input logic        input_retire,
  input logic        input_clear,
  input logic [9:0]  input_address,
  input logic [23:0] input_value,
  input logic        read_update,
  input logic        read_retire,
  input logic        read_clear,
  input logic [9:0]  read_address,
  input logic [23:0] read_value,
  input logic [31:0] read_data,
  input logic [31:0] macro_read_data,
  input logic [9:0]  add_address,
  input logic [23:0] add_value,
  input logic        add_retire,
  input logic [31:0] current,
  input logic [31:0] retire_value,
  input logic        retire_valid,
  input logic [15:0] clamped,
  input logic [15:0] voxel_data,
  input logic [9:0]  write_address,
  input logic [31:0] write_data,
  input logic [9:0]  recent_address,
  input logic [31:0] recent_data,
  input logic [31:0] older_data
);
  logic [145:0] history;

  assign history = {write_address, write_data, recent_address, recent_data, older_data};

  gate_duty_counter #(
    .GROUP ("bank sweep pointer"), .UNIT ("bank"), .WIDTH (12),
    .ENABLE ("clear_start || retire_start || sweep_issue")
  ) u_sweep (
    .clk (clk), .enable (clear_start || retire_start || sweep_issue),
    .data (clear_start ? 12'b10_0000000000 : retire_start ? {2'b11, retire_half, 9'd0}
                       : {!sweep_last, sweep_retire, sweep_address + 10'd1}),
    .value ({sweep_active, sweep_retire, sweep_address}), .isolated ('0)
  );

  gate_duty_counter #(
    .GROUP ("bank input stage"), .UNIT ("bank"), .WIDTH (34), .KIND ("stage valid"),
    .ENABLE ("update_valid || sweep_issue"), .NOTE ("loads every cycle; enable is the stage's valid")
  ) u_input (.clk (clk), .enable (update_valid || sweep_issue),
             .data ({update_valid ? update_payload[9:0] : sweep_address, update_payload[33:10]}),
             .value ({input_address, input_value}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("bank read stage"), .UNIT ("bank"), .WIDTH (34), .KIND ("stage valid"),
    .ENABLE ("input_update || input_retire || input_clear"), .NOTE ("loads every cycle; enable is the stage's valid")
  ) u_read (.clk (clk), .enable (input_update || input_retire || input_clear), .data ({input_address, input_value}),
            .value ({read_address, read_value}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("bank read data register"), .UNIT ("sram_wrapper"), .WIDTH (32), .KIND ("stage valid"),
    .ENABLE ("read_update || read_retire"),
    .NOTE ("loads every cycle; placed at the macro's pins; enable is the read issued a cycle before")
  ) u_read_data (.clk (clk), .enable (read_update || read_retire), .data (macro_read_data), .value (read_data),
                 .isolated ('0));

  gate_duty_counter #(
    .GROUP ("bank add stage"), .UNIT ("bank"), .WIDTH (34), .KIND ("stage valid"),
    .ENABLE ("read_update || read_retire || read_clear"),
    .NOTE ("loads every cycle; add_address feeds the forwarding compare")
  ) u_add (.clk (clk), .enable (read_update || read_retire || read_clear), .data ({read_address, read_value}),
           .value ({add_address, add_value}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("bank write history"), .UNIT ("bank"), .WIDTH (146), .KIND ("none"),
    .ENABLE ("loads every cycle"), .NOTE ("forwarding loop, stays ungated")
  ) u_history (.clk (clk), .enable (1'b1), .data (history), .value (history), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("bank retired accumulator"), .UNIT ("bank"), .WIDTH (32), .ENABLE ("add_retire")
  ) u_retired (.clk (clk), .enable (add_retire), .data (current), .value (retire_value), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("bank voxel conversion"), .UNIT ("bank"), .WIDTH (16), .KIND ("stage valid"),
    .ENABLE ("retire_valid"), .NOTE ("loads every cycle; shift, round and clamp output")
  ) u_voxel (.clk (clk), .enable (retire_valid), .data (clamped), .value (voxel_data), .isolated ('0));
endmodule

bind bank gate_duty_bank u_gate_duty (
  .clk (clk), .update_valid (update_valid), .update_payload (update_payload), .clear_start (clear_start),
  .retire_start (retire_start), .retire_half (retire_half), .sweep_issue (sweep_issue), .sweep_last (sweep_last),
  .sweep_active (sweep_active), .sweep_retire (sweep_retire), .sweep_address (sweep_address),
  .input_update (input_update), .input_retire (input_retire), .input_clear (input_clear),
  .input_address (input_address), .input_value (input_value), .read_update (read_update),
  .read_retire (read_retire), .read_clear (read_clear), .read_address (read_address), .read_value (read_value),
  .read_data (read_data), .macro_read_data (u_sram.macro_read_data), .add_address (add_address),
  .add_value (add_value), .add_retire (add_retire), .current (current), .retire_value (retire_value),
  .retire_valid (retire_valid), .clamped (clamped), .voxel_data (voxel_data), .write_address (write_address),
  .write_data (write_data), .recent_address (recent_address), .recent_data (recent_data), .older_data (older_data)
);

// crossbar register
module gate_duty_crossbar (
  input logic             clk,
  input logic [7:0]       selected_valid,
  input logic [7:0][33:0] selected_payload,
  input logic [7:0][33:0] payload
);
  for (genvar j = 0; j < 8; j++) begin : g_bank
    gate_duty_counter #(
      .GROUP ("crossbar payload"), .UNIT ("crossbar"), .WIDTH (34), .KIND ("stage valid"),
      .ENABLE ("selected_valid[j]"), .NOTE ("loads every cycle; enable comes from the scheduler's accept")
    ) u_payload (.clk (clk), .enable (selected_valid[j]), .data (selected_payload[j]), .value (payload[j]),
                 .isolated ('0));
  end
endmodule

bind crossbar gate_duty_crossbar u_gate_duty (
  .clk (clk), .selected_valid (selected_valid), .selected_payload (selected_payload), .payload (payload)
);

// scheduler pointers
module gate_duty_islip #(
  parameter int LANES = 6
) (
  input logic                  clk,
  input logic [7:0]            bank_accepted,
  input logic [7:0][LANES-1:0] grant,
  input logic [7:0][LANES-1:0] grant_mask,
  input logic [LANES-1:0][7:0] lane_grant,
  input logic [LANES-1:0][7:0] lane_accept,
  input logic [LANES-1:0][7:0] accept_mask
);
  function automatic logic [LANES-1:0] lanes_after(input logic [LANES-1:0] partner);
    logic [LANES-1:0] after;
    after = partner << 1;
    for (int span = 1; span < LANES; span = span * 2) after = after | (after << span);
    return after;
  endfunction

  function automatic logic [7:0] banks_after(input logic [7:0] partner);
    logic [7:0] after;
    after = partner << 1;
    for (int span = 1; span < 8; span = span * 2) after = after | (after << span);
    return after;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_bank
    gate_duty_counter #(
      .GROUP ("islip grant pointer"), .UNIT ("islip"), .WIDTH (LANES), .ENABLE ("bank_accepted[j]"),
      .NOTE ("scheduler loop, stays ungated")
    ) u_grant (.clk (clk), .enable (bank_accepted[j]), .data (lanes_after(grant[j])), .value (grant_mask[j]),
               .isolated ('0));
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    gate_duty_counter #(
      .GROUP ("islip accept pointer"), .UNIT ("islip"), .WIDTH (8), .ENABLE ("|lane_grant[i]"),
      .NOTE ("scheduler loop, stays ungated")
    ) u_accept (.clk (clk), .enable (|lane_grant[i]), .data (banks_after(lane_accept[i])), .value (accept_mask[i]),
                .isolated ('0));
  end
endmodule

bind islip gate_duty_islip #(.LANES (LANES)) u_gate_duty (
  .clk (clk), .bank_accepted (bank_accepted), .grant (grant), .grant_mask (grant_mask), .lane_grant (lane_grant),
  .lane_accept (lane_accept), .accept_mask (accept_mask)
);

// register file
module gate_duty_regfile (
  input logic          clk,
  input logic          config_write,
  input logic          hit_view,
  input logic          coeff_enable,
  input logic [9:0]    word,
  input logic [31:0]   req_wdata,
  input logic [1023:0] view_words,
  input logic [31:0]   corners,
  input logic [191:0]  coeff,
  input logic [4:0]    shift,
  input logic          link_up,
  input logic          pending,
  input logic          req_toggle,
  input logic [31:0]   read_value,
  input logic          error,
  input logic          ack_toggle,
  input logic [31:0]   ack_rdata,
  input logic          ack_error,
  input logic          start_pulse,
  input logic          line_pulse,
  input logic          line_started,
  input logic [31:0]   line_timer,
  input logic [31:0]   line_cycles_last,
  input logic [31:0]   line_cycles_max
);
  for (genvar v = 0; v < 4; v++) begin : g_view
    gate_duty_counter #(
      .GROUP ("regfile view geometry (gated)"), .UNIT ("regfile"), .WIDTH (264),
      .ENABLE ("config_write && hit_view && word[5:4] == v"),
      .NOTE ("already gated; data is the write data without the byte enables")
    ) u_view (.clk (clk), .enable (config_write && hit_view && (word[5:4] == 2'(v))),
              .data ({req_wdata[7:0], {8{req_wdata}}}), .value ({corners[v*8 +: 8], view_words[v*256 +: 256]}),
              .isolated ('0));
  end

  gate_duty_counter #(
    .GROUP ("regfile coefficients and shift (gated)"), .UNIT ("regfile"), .WIDTH (197),
    .ENABLE ("config_write && (hit_coeff || hit_shift)"),
    .NOTE ("already gated; data is the write data without the byte enables")
  ) u_coeff (.clk (clk), .enable (coeff_enable), .data ({req_wdata[4:0], {16{req_wdata[11:0]}}}),
             .value ({shift, coeff}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("regfile acknowledge"), .UNIT ("regfile"), .WIDTH (34), .ENABLE ("!link_up || pending")
  ) u_ack (.clk (clk), .enable (!link_up || pending),
           .data (link_up ? {req_toggle, read_value, error} : 34'd0), .value ({ack_toggle, ack_rdata, ack_error}),
           .isolated ('0));

  gate_duty_counter #(
    .GROUP ("regfile last line interval"), .UNIT ("regfile"), .WIDTH (32),
    .ENABLE ("start_pulse || line_pulse && line_started")
  ) u_line_last (.clk (clk), .enable (start_pulse || (line_pulse && line_started)),
                 .data (start_pulse ? 32'd0 : line_timer), .value (line_cycles_last), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("regfile longest line interval"), .UNIT ("regfile"), .WIDTH (32),
    .ENABLE ("start_pulse || line_pulse && line_started && line_timer > line_cycles_max")
  ) u_line_max (.clk (clk), .enable (start_pulse || (line_pulse && line_started && (line_timer > line_cycles_max))),
                .data (start_pulse ? 32'd0 : line_timer), .value (line_cycles_max), .isolated ('0));
endmodule

bind regfile gate_duty_regfile u_gate_duty (
  .clk (clk), .config_write (config_write), .hit_view (hit_view), .coeff_enable (coeff_enable), .word (word),
  .req_wdata (req_wdata), .view_words (view_words), .corners (corners), .coeff (coeff), .shift (shift),
  .link_up (link_up), .pending (pending), .req_toggle (req_toggle), .read_value (read_value), .error (error),
  .ack_toggle (ack_toggle), .ack_rdata (ack_rdata), .ack_error (ack_error), .start_pulse (start_pulse),
  .line_pulse (line_pulse), .line_started (line_started), .line_timer (line_timer),
  .line_cycles_last (line_cycles_last), .line_cycles_max (line_cycles_max)
);

// register port, in lite_clk
module gate_duty_lite_slave (
  input logic        lite_clk,
  input logic        link_up,
  input logic        taken,
  input logic        write_taken,
  input logic        finish_read,
  input logic [11:0] s_axil_awaddr,
  input logic [11:0] s_axil_araddr,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        req_write,
  input logic [9:0]  req_addr,
  input logic [31:0] req_wdata,
  input logic [3:0]  req_wstrb,
  input logic [31:0] answer_rdata,
  input logic [31:0] s_axil_rdata
);
  gate_duty_counter #(
    .GROUP ("lite_slave request address"), .UNIT ("lite_slave"), .WIDTH (11), .ENABLE ("!link_up || taken"),
    .NOTE ("lite_clk; enable takes the AXI-Lite valid ports")
  ) u_address (.clk (lite_clk), .enable (!link_up || taken),
               .data (link_up ? {write_taken, write_taken ? s_axil_awaddr[11:2] : s_axil_araddr[11:2]} : 11'd0),
               .value ({req_write, req_addr}), .isolated ('0));

  gate_duty_counter #(
    .GROUP ("lite_slave write data"), .UNIT ("lite_slave"), .WIDTH (36), .ENABLE ("!link_up || write_taken"),
    .NOTE ("lite_clk; enable takes the AXI-Lite valid ports")
  ) u_write (.clk (lite_clk), .enable (!link_up || write_taken),
             .data (link_up ? {s_axil_wdata, s_axil_wstrb} : 36'd0), .value ({req_wdata, req_wstrb}),
             .isolated ('0));

  gate_duty_counter #(
    .GROUP ("lite_slave read data"), .UNIT ("lite_slave"), .WIDTH (32), .ENABLE ("finish_read"),
    .NOTE ("lite_clk; drives s_axil_rdata")
  ) u_read (.clk (lite_clk), .enable (finish_read), .data (answer_rdata), .value (s_axil_rdata), .isolated ('0));
endmodule

bind lite_slave gate_duty_lite_slave u_gate_duty (
  .lite_clk (lite_clk), .link_up (link_up), .taken (taken), .write_taken (write_taken), .finish_read (finish_read),
  .s_axil_awaddr (s_axil_awaddr), .s_axil_araddr (s_axil_araddr), .s_axil_wdata (s_axil_wdata),
  .s_axil_wstrb (s_axil_wstrb), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
  .req_wstrb (req_wstrb), .answer_rdata (answer_rdata), .s_axil_rdata (s_axil_rdata)
);

bind band_control gate_duty_window u_gate_duty_window (.clk (clk), .rst_n (rst_n), .state (state));
