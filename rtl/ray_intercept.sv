// Ray start: the minor coordinate at major coordinate 0, minor_s - floor(slope * major_s / 2^16).
// The first cycle copies the ray's source coordinates out of the geometry, ordered into major and
// minor. The product is then formed by a radix-4 Booth multiply over the nine digits of the slope,
// least significant first, keeping only the bits from 2^16 up.
module ray_intercept #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic [1151:0]            geometry,

  // slope in
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [15:0]              in_quotient,
  input  logic                     in_equal,
  input  logic                     in_negative,
  input  logic                     in_steep,
  input  logic [1:0]               in_tag,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,

  // ray out
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [17:0]              out_slope,
  output logic [31:0]              out_start,
  output logic                     out_steep,
  output logic [1:0]               out_tag,
  output logic [PAYLOAD_WIDTH-1:0] out_payload,
  output logic                     idle
);

  localparam int STEP_SOURCE = 0;
  localparam int STEP_LAST_DIGIT = 8;
  localparam int STEP_FIRST_ADD = 2;
  localparam int STEP_LAST_ADD = 10;
  localparam int STEP_SUBTRACT = 11;

  logic                     busy;
  logic [3:0]               count;
  logic signed [17:0]       slope;
  logic                     steep;
  logic [1:0]               tag;
  logic [PAYLOAD_WIDTH-1:0] payload;
  logic signed [34:0]       partial;
  logic [31:0]              start;

  logic load;

  assign in_ready = !busy && (!out_valid || out_ready);
  assign load = in_valid && in_ready;
  assign idle = !busy && !out_valid;

  // signed slope, 65536 for a slope of exactly one
  logic [16:0] magnitude;
  logic [17:0] signed_slope;

  assign magnitude = in_equal ? 17'h10000 : {1'b0, in_quotient};
  assign signed_slope = in_negative ? -{1'b0, magnitude} : {1'b0, magnitude};

  // source coordinates of this ray
  logic signed [31:0] source_x;
  logic signed [31:0] source_y;
  logic signed [31:0] major_source;
  logic signed [31:0] minor_source;

  assign source_x = geometry[288 * tag +: 32];
  assign source_y = geometry[288 * tag + 32 +: 32];

  // Booth digit and partial sum
  // The multiple of each digit is formed a cycle ahead into the addend register, so that the
  // accumulation loop holds only the adder.
  logic [22:0] booth_window;
  logic [2:0] digit;
  logic signed [34:0] multiple;
  logic digit_negative;
  logic signed [34:0] addend;
  logic addend_negative;
  (* keep *) logic [12:0] low_sum;
  (* keep *) logic [12:0] middle_sum [2];
  (* keep *) logic [10:0] high_sum [2];
  logic middle_carry;
  logic signed [34:0] partial_sum;

  assign booth_window = {{4{slope[17]}}, slope, 1'b0};
  assign digit_negative = digit[2] && (digit[1:0] != 2'b11);

  always_comb begin
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: multiple = 35'(major_source);
      3'b011, 3'b100: multiple = 35'(major_source) <<< 1;
      default: multiple = '0;
    endcase
  end

  // carry-select accumulation
  // The block sums are kept as nets, because synthesis otherwise folds them back into a slower ripple.
  assign low_sum = {1'b0, partial[11:0]} + {1'b0, addend[11:0]} + 13'(addend_negative);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      middle_sum[c] = {1'b0, partial[23:12]} + {1'b0, addend[23:12]} + 13'(c);
      high_sum[c] = partial[34:24] + addend[34:24] + 11'(c);
    end
  end

  assign middle_carry = low_sum[12] ? middle_sum[1][12] : middle_sum[0][12];
  assign partial_sum = {middle_carry ? high_sum[1] : high_sum[0],
                        low_sum[12] ? middle_sum[1][11:0] : middle_sum[0][11:0], low_sum[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      count <= '0;
      digit <= '0;
      partial <= '0;
      addend <= '0;
      addend_negative <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      out_valid <= 1'b0;
      count <= '0;
      digit <= {signed_slope[1:0], 1'b0};
      partial <= '0;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (busy) begin
        count <= count + 4'd1;
        if (count > 4'(STEP_SOURCE) && count <= 4'(STEP_LAST_DIGIT + 1)) begin
          addend <= digit_negative ? ~multiple : multiple;
          addend_negative <= digit_negative;
          digit <= booth_window[2 * count +: 3];
        end
        if (count >= 4'(STEP_FIRST_ADD) && count < 4'(STEP_LAST_ADD)) begin
          partial <= partial_sum >>> 2;
        end else if (count == 4'(STEP_LAST_ADD)) begin
          partial <= partial_sum;
        end else if (count == 4'(STEP_SUBTRACT)) begin
          busy <= 1'b0;
          out_valid <= 1'b1;
        end
      end
    end
  end

  // slope and payload of the ray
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
      slope <= '0;
      steep <= 1'b0;
      tag <= '0;
      payload <= '0;
    end else begin
      slope <= signed_slope;
      steep <= in_steep;
      tag <= in_tag;
      payload <= in_payload;
    end
  end

  // source coordinates, ordered into major and minor
  logic source_load;
  logic source_clk;

  assign source_load = busy && !flush && (count == 4'(STEP_SOURCE));

  clock_gate u_gate_source (
    .clk         (clk),
    .enable      (source_load),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      major_source <= '0;
      minor_source <= '0;
    end else begin
      major_source <= steep ? source_y : source_x;
      minor_source <= steep ? source_x : source_y;
    end
  end

  // start coordinate
  logic start_load;
  logic start_clk;

  assign start_load = busy && !flush && (count == 4'(STEP_SUBTRACT));

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= minor_source - partial[31:0];
    end
  end

  assign out_slope = slope;
  assign out_start = start;
  assign out_steep = steep;
  assign out_tag = tag;
  assign out_payload = payload;

endmodule
