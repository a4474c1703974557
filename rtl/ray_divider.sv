// Radix-2 restoring divider for the ray slope, floor(dividend * 2^16 / divisor) with
// dividend < divisor. The cycle that loads the operands also takes the first quotient bit,
// so a division takes 16 cycles and the next one loads as the result is taken.
module ray_divider #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [31:0]              in_dividend,
  input  logic [31:0]              in_divisor,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [15:0]              out_quotient,
  output logic [PAYLOAD_WIDTH-1:0] out_payload,
  output logic                     idle
);

  logic                     busy;
  logic [3:0]               count;
  logic [31:0]              remainder;
  logic [31:0]              divisor;
  logic [15:0]              quotient;
  logic [PAYLOAD_WIDTH-1:0] payload;

  logic load;

  assign in_ready = !busy && (!out_valid || out_ready);
  assign load = in_valid && in_ready;
  assign idle = !busy && !out_valid;

  // one quotient bit
  logic [31:0] remainder_in;
  logic [31:0] divisor_in;
  logic [32:0] doubled;
  logic [33:0] difference;
  logic quotient_bit;
  logic [31:0] remainder_next;

  assign remainder_in = load ? in_dividend : remainder;
  assign divisor_in = load ? in_divisor : divisor;
  assign doubled = {remainder_in, 1'b0};
  assign difference = {1'b0, doubled} - {2'b0, divisor_in};
  assign quotient_bit = (difference[33:32] == 2'b00);
  assign remainder_next = quotient_bit ? difference[31:0] : doubled[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      count <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      payload <= '0;
    end else if (flush) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      out_valid <= 1'b0;
      count <= 4'd1;
      remainder <= remainder_next;
      divisor <= in_divisor;
      quotient <= {15'd0, quotient_bit};
      payload <= in_payload;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (busy) begin
        count <= count + 4'd1;
        remainder <= remainder_next;
        quotient <= {quotient[14:0], quotient_bit};
        if (count == 4'd15) begin
          busy <= 1'b0;
          out_valid <= 1'b1;
        end
      end
    end
  end

  assign out_quotient = quotient;
  assign out_payload = payload;

endmodule
