// Ray start: the minor coordinate at major coordinate 0, minor_s - floor(slope * major_s / 2^16).
// The product is formed by a radix-4 Booth multiply over the nine digits of the slope, least
// significant first, keeping only the bits from 2^16 up.
module ray_intercept #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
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

  localparam int STEP_LAST_DIGIT = 8;
  localparam int STEP_SUBTRACT = 9;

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
  assign major_source = steep ? source_y : source_x;
  assign minor_source = steep ? source_x : source_y;

  // Booth digit and partial sum
  logic [22:0] booth_window;
  logic [3:0] next_count;
  logic [2:0] digit;
  logic signed [34:0] multiple;
  logic signed [34:0] addend;
  logic digit_negative;
  logic signed [34:0] partial_sum;

  // The digit of the next step is picked a cycle ahead, off the adder path.
  assign booth_window = {{4{slope[17]}}, slope, 1'b0};
  assign next_count = count + 4'd1;
  assign digit_negative = digit[2] && (digit[1:0] != 2'b11);

  always_comb begin
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: multiple = 35'(major_source);
      3'b011, 3'b100: multiple = 35'(major_source) <<< 1;
      default: multiple = '0;
    endcase
    addend = digit_negative ? ~multiple : multiple;
  end

  assign partial_sum = partial + addend + 35'(digit_negative);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      count <= '0;
      slope <= '0;
      digit <= '0;
      steep <= 1'b0;
      tag <= '0;
      payload <= '0;
      partial <= '0;
      start <= '0;
    end else if (flush) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      out_valid <= 1'b0;
      count <= '0;
      slope <= signed_slope;
      digit <= {signed_slope[1:0], 1'b0};
      steep <= in_steep;
      tag <= in_tag;
      payload <= in_payload;
      partial <= '0;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (busy) begin
        count <= next_count;
        digit <= booth_window[2 * next_count +: 3];
        if (count < 4'(STEP_LAST_DIGIT)) begin
          partial <= partial_sum >>> 2;
        end else if (count == 4'(STEP_LAST_DIGIT)) begin
          partial <= partial_sum;
        end else if (count == 4'(STEP_SUBTRACT)) begin
          start <= minor_source - partial[31:0];
          busy <= 1'b0;
          out_valid <= 1'b1;
        end
      end
    end
  end

  assign out_slope = slope;
  assign out_start = start;
  assign out_steep = steep;
  assign out_tag = tag;
  assign out_payload = payload;

endmodule
