// Ray lane: steps one ray over the 64 positions of its major axis and emits two updates per
// position, the lower voxel with weight 256 - f and the upper one with weight f.
// The product sample x f is formed over the two cycles of the previous position, high nibble of f
// first, so one 16 x 4 array serves the lane. An update whose voxel lies outside the slice still
// takes its cycle, with the output slot left empty. The whole lane stalls while the queue of the
// waiting update is full.
module ray_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ray from dispatch
  input  logic        ray_valid,
  output logic        ray_ready,
  input  logic [15:0] ray_sample,
  input  logic [17:0] ray_slope,
  input  logic [31:0] ray_start,
  input  logic        ray_steep,
  input  logic        ray_half,

  // updates to the request queues
  output logic        update_valid,
  output logic [2:0]  update_bank,
  output logic [33:0] update_payload,
  input  logic [7:0]  queue_full,
  output logic [1:0]  holds_half
);

  // ray registers
  logic               active;
  logic signed [15:0] sample;
  logic signed [17:0] slope;
  logic               steep;
  logic               half;

  // multiply position
  logic signed [31:0] position;
  logic [6:0]         major;
  logic               phase;
  logic signed [19:0] high_product;
  logic signed [23:0] product;

  // emit position
  logic               emit_valid;
  logic [5:0]         emit_major;
  logic [5:0]         emit_lower;
  logic [5:0]         emit_upper;
  logic               lower_inside;
  logic               upper_inside;

  // output slot
  logic               out_valid;
  logic [2:0]         out_bank;
  logic [33:0]        out_payload;

  logic advance;
  logic load;
  logic last_position;

  assign advance = !out_valid || !queue_full[out_bank];
  assign ray_ready = !active;
  assign load = ray_valid && !active;
  assign last_position = major[6];

  // ray constants
  logic ray_clk;

  clock_gate u_gate_ray (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge ray_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      slope <= '0;
      steep <= 1'b0;
      half <= 1'b0;
    end else begin
      sample <= ray_sample;
      slope <= ray_slope;
      steep <= ray_steep;
      half <= ray_half;
    end
  end

  // ray stepping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      major <= '0;
      phase <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      position <= ray_start;
      major <= '0;
      phase <= 1'b0;
    end else if (active && advance) begin
      phase <= !phase;
      if (phase) begin
        position <= position + {{14{slope[17]}}, slope};
        major <= major + 7'd1;
        if (last_position) begin
          active <= 1'b0;
        end
      end
    end
  end

  // sample x f over two cycles
  logic [3:0] nibble;
  logic signed [23:0] product_base;
  logic signed [23:0] product_next;

  assign nibble = phase ? position[11:8] : position[15:12];
  assign product_base = phase ? {high_product, 4'd0} : 24'sd0;
  assign product_next = product_base + sample * $signed({1'b0, nibble});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_product <= '0;
      product <= '0;
    end else if (active && advance) begin
      if (phase) begin
        product <= product_next;
      end else begin
        high_product <= product_next[19:0];
      end
    end
  end

  // emit position, taken over when its product is complete
  logic [15:0] lower_full;
  logic lower_in_range;
  logic upper_in_range;

  assign lower_full = position[31:16];
  assign lower_in_range = (lower_full[15:6] == 10'd0);
  assign upper_in_range = lower_in_range ? (lower_full[5:0] != 6'd63) : (lower_full == 16'hffff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_major <= '0;
      emit_lower <= '0;
      emit_upper <= '0;
      lower_inside <= 1'b0;
      upper_inside <= 1'b0;
    end else if (load) begin
      emit_valid <= 1'b0;
    end else if (active && advance && phase) begin
      emit_valid <= !last_position;
      emit_major <= major[5:0];
      emit_lower <= lower_full[5:0];
      emit_upper <= lower_full[5:0] + 6'd1;
      lower_inside <= lower_in_range;
      upper_inside <= upper_in_range;
    end
  end

  // update formation
  logic [5:0] minor;
  logic [5:0] voxel_x;
  logic [5:0] voxel_y;
  logic signed [23:0] lower_value;
  logic signed [23:0] value;
  logic in_slice;

  assign minor = phase ? emit_upper : emit_lower;
  assign in_slice = phase ? upper_inside : lower_inside;
  assign voxel_x = steep ? minor : emit_major;
  assign voxel_y = steep ? emit_major : minor;
  assign lower_value = {sample, 8'd0} - product;
  assign value = phase ? product : lower_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bank <= '0;
      out_payload <= '0;
    end else if (advance) begin
      out_valid <= active && emit_valid && in_slice;
      out_bank <= voxel_x[2:0] + voxel_y[2:0];
      out_payload <= {value, half, voxel_y, voxel_x[5:3]};
    end
  end

  assign update_valid = out_valid && !queue_full[out_bank];
  assign update_bank = out_bank;
  assign update_payload = out_payload;

  // halves held by the active ray and by the waiting update
  assign holds_half[0] = (active && !half) || (out_valid && !out_payload[9]);
  assign holds_half[1] = (active && half) || (out_valid && out_payload[9]);

endmodule
