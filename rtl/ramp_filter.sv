// Folded 32-tap ramp filter with two time-shared multipliers.
// A window of 32 samples sits in two 16-entry rings that turn by two places per cycle in opposite
// directions, so each symmetric pair comes past a fixed pre-adder. Eight cycles give one output,
// and the eighth also moves the window on by one channel when the next sample is at hand.
// Channels outside 0..127 enter as zeros, which also empties the window between views.
module ramp_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from ingress
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic [1:0]   beat_tag,
  input  logic [4:0]   beat_index,
  input  logic         beat_parity,

  input  logic [191:0] coeff,
  input  logic         flush,

  // filtered samples to dispatch
  output logic         sample_valid,
  input  logic         sample_ready,
  output logic [15:0]  sample_value,
  output logic [6:0]   sample_channel,
  output logic [1:0]   sample_tag,
  output logic         sample_parity,
  output logic         empty
);

  // Position -16 is the idle window of a view, whose right half is zero. After a flush the
  // window holds stale samples, so we start at -32 and shift in 16 zeros first.
  localparam logic signed [7:0] POSITION_IDLE = -8'sd16;
  localparam logic signed [7:0] POSITION_FLUSHED = -8'sd32;

  // sample position within the beat held by ingress
  logic [1:0]  beat_sub;
  logic [15:0] beat_sample;

  // window rings
  logic [15:0] left [16];
  logic [15:0] right [16];

  // output schedule
  logic signed [7:0] position;
  logic [2:0]  step;
  logic        fresh;
  logic [1:0]  view_tag;
  logic        view_parity;
  logic [1:0]  pending;

  logic needs_sample;
  logic next_real;
  logic advance;
  logic consume;
  logic [15:0] sample_in;
  logic signed [7:0] position_next;
  logic result_pop;

  assign needs_sample = (position >= -8'sd16) && (position <= 8'sd111);
  assign next_real = (position >= -8'sd1) && (position <= 8'sd126);
  assign advance = (step == 3'd7) && (!needs_sample || beat_valid) && (!next_real || (pending != 2'd2));
  assign consume = advance && needs_sample;
  assign beat_sample = beat_data[16 * beat_sub +: 16];
  assign sample_in = needs_sample ? beat_sample : 16'd0;
  assign position_next = (position == 8'sd127) ? POSITION_IDLE : position + 8'sd1;
  assign beat_ready = consume && (beat_sub == 2'd3);

  // The beat stays in the ingress buffer until its fourth sample has been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sub <= '0;
    end else if (flush) begin
      beat_sub <= '0;
    end else if (consume) begin
      beat_sub <= beat_sub + 2'd1;
    end
  end

  // view identity, taken from the first sample of the view
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_tag <= '0;
      view_parity <= 1'b0;
    end else if (consume && (beat_index == 5'd0) && (beat_sub == 2'd0)) begin
      view_tag <= beat_tag;
      view_parity <= beat_parity;
    end
  end

  // step and position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      position <= POSITION_IDLE;
      fresh <= 1'b0;
    end else if (flush) begin
      step <= '0;
      position <= POSITION_FLUSHED;
      fresh <= 1'b0;
    end else begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        fresh <= advance && next_real;
        if (advance) begin
          position <= position_next;
        end
      end
    end
  end

  // window rotation
  // Left turns down by two and right turns up by two. On the eighth step the rings stand 14
  // places on, and the shift by one channel is folded into the same move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        left[i] <= '0;
      end
    end else if (advance) begin
      for (int i = 0; i < 15; i++) begin
        left[i] <= left[(i + 3) % 16];
      end
      left[15] <= right[14];
    end else begin
      for (int i = 0; i < 16; i++) begin
        left[i] <= left[(i + 2) % 16];
      end
    end
  end

  // The right ring holds only zeros while the filter waits at the idle position, so its clock is
  // stopped there until the first sample of the next view moves in. The left ring still holds the
  // end of the last view and must keep its phase, so it turns in every cycle.
  logic window_enable;
  logic window_clk;

  assign window_enable = advance || (position != POSITION_IDLE);

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        right[i] <= '0;
      end
    end else if (advance) begin
      right[0] <= right[15];
      for (int i = 1; i < 15; i++) begin
        right[i] <= right[i - 1];
      end
      right[15] <= sample_in;
    end else begin
      for (int i = 0; i < 16; i++) begin
        right[i] <= right[(i + 14) % 16];
      end
    end
  end

  // pre-add and coefficient select
  logic [16:0] pre_sum [2];
  logic signed [11:0] pre_coeff [2];
  logic pre_first;
  logic pre_last;
  logic pre_real;
  logic [6:0] pre_channel;
  logic [1:0] pre_tag;
  logic pre_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_first <= 1'b0;
      pre_last <= 1'b0;
      pre_real <= 1'b0;
    end else begin
      pre_first <= (step == 3'd0);
      pre_last <= (step == 3'd7);
      pre_real <= fresh && !flush;
    end
  end

  // Each data stage below loads only for an output that will be real. The others are never summed,
  // because the accumulator starts again from zero at the first step of every output.
  logic pre_clk;

  clock_gate u_gate_pre (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (pre_clk)
  );

  always_ff @(posedge pre_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        pre_sum[i] <= '0;
        pre_coeff[i] <= '0;
      end
      pre_channel <= '0;
      pre_tag <= '0;
      pre_parity <= 1'b0;
    end else begin
      pre_sum[0] <= {1'b0, left[0]} + {1'b0, right[15]};
      pre_sum[1] <= {1'b0, left[1]} + {1'b0, right[14]};
      pre_coeff[0] <= coeff[24 * step +: 12];
      pre_coeff[1] <= coeff[24 * step + 12 +: 12];
      pre_channel <= position[6:0];
      pre_tag <= view_tag;
      pre_parity <= view_parity;
    end
  end

  // partial products
  // Each product is split at coefficient bit 6 and the halves are summed in the accumulator,
  // which keeps the multiplier stage to a 17 x 6 array.
  logic [22:0] low_product [2];
  logic signed [23:0] high_product [2];
  logic product_first;
  logic product_last;
  logic product_real;
  logic [6:0] product_channel;
  logic [1:0] product_tag;
  logic product_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_real <= 1'b0;
    end else begin
      product_first <= pre_first;
      product_last <= pre_last;
      product_real <= pre_real && !flush;
    end
  end

  logic product_clk;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (pre_real),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        low_product[i] <= '0;
        high_product[i] <= '0;
      end
      product_channel <= '0;
      product_tag <= '0;
      product_parity <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        low_product[i] <= pre_sum[i] * pre_coeff[i][5:0];
        high_product[i] <= $signed({1'b0, pre_sum[i]}) * $signed(pre_coeff[i][11:6]);
      end
      product_channel <= pre_channel;
      product_tag <= pre_tag;
      product_parity <= pre_parity;
    end
  end

  // sum of partial products
  // The four partial products are added a stage ahead of the accumulator, so the accumulate is a
  // two-input add. The output credit covers the extra cycle, since outputs are eight cycles apart.
  logic signed [32:0] term;
  logic term_first;
  logic term_last;
  logic term_real;
  logic [6:0] term_channel;
  logic [1:0] term_tag;
  logic term_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_first <= 1'b0;
      term_last <= 1'b0;
      term_real <= 1'b0;
    end else begin
      term_first <= product_first;
      term_last <= product_last;
      term_real <= product_real && !flush;
    end
  end

  logic term_clk;

  clock_gate u_gate_term (
    .clk         (clk),
    .enable      (product_real),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
      term_channel <= '0;
      term_tag <= '0;
      term_parity <= 1'b0;
    end else begin
      term <= $signed({10'd0, low_product[0]})
            + $signed({10'd0, low_product[1]})
            + $signed({{3{high_product[0][23]}}, high_product[0], 6'd0})
            + $signed({{3{high_product[1][23]}}, high_product[1], 6'd0});
      term_channel <= product_channel;
      term_tag <= product_tag;
      term_parity <= product_parity;
    end
  end

  // accumulate
  logic signed [32:0] accumulator;
  logic signed [32:0] accumulator_base;
  logic sum_done;
  logic [6:0] sum_channel;
  logic [1:0] sum_tag;
  logic sum_parity;

  assign accumulator_base = term_first ? 33'sd0 : accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_last && term_real && !flush;
    end
  end

  logic sum_clk;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (term_real),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      sum_channel <= '0;
      sum_tag <= '0;
      sum_parity <= 1'b0;
    end else begin
      accumulator <= accumulator_base + term;
      sum_channel <= term_channel;
      sum_tag <= term_tag;
      sum_parity <= term_parity;
    end
  end

  // round half away from zero
  // For a negative sum, adding 1023 before the arithmetic shift equals rounding the magnitude up
  // from one half.
  logic signed [32:0] rounding_bias;
  logic signed [21:0] rounded;
  logic rounded_valid;
  logic [6:0] rounded_channel;
  logic [1:0] rounded_tag;
  logic rounded_parity;

  assign rounding_bias = accumulator[32] ? 33'sd1023 : 33'sd1024;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= sum_done && !flush;
    end
  end

  logic rounded_clk;

  clock_gate u_gate_rounded (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
      rounded_channel <= '0;
      rounded_tag <= '0;
      rounded_parity <= 1'b0;
    end else begin
      rounded <= 22'((accumulator + rounding_bias) >>> 11);
      rounded_channel <= sum_channel;
      rounded_tag <= sum_tag;
      rounded_parity <= sum_parity;
    end
  end

  // saturate
  logic [15:0] saturated;
  logic too_high;
  logic too_low;

  assign too_high = !rounded[21] && (rounded[20:15] != 6'd0);
  assign too_low = rounded[21] && (rounded[20:15] != 6'h3f);
  assign saturated = too_high ? 16'h7fff : (too_low ? 16'h8000 : rounded[15:0]);

  // output buffer
  assign result_pop = sample_valid && sample_ready;

  two_entry_buffer #(
    .WIDTH (26),
    .GATED (1'b1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .push      (rounded_valid),
    .push_data ({saturated, rounded_channel, rounded_tag, rounded_parity}),
    .pop       (result_pop),
    .valid     (sample_valid),
    .room      (),
    .head      ({sample_value, sample_channel, sample_tag, sample_parity})
  );

  // Outputs still in the pipeline or the buffer hold a credit until they leave.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (flush) begin
      pending <= '0;
    end else if (advance && next_real && !result_pop) begin
      pending <= pending + 2'd1;
    end else if (!(advance && next_real) && result_pop) begin
      pending <= pending - 2'd1;
    end
  end

  assign empty = (position <= POSITION_IDLE) && (beat_sub == 2'd0) && (pending == 2'd0);

endmodule
