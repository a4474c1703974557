// Radix-2 restoring divider for the ray slope, floor(dividend * 2^16 / divisor) with
// dividend < divisor. The direction stage has already taken the first quotient bit and hands
// over the difference and twice the dividend, so the load only picks the first remainder. The
// other 15 bits take one cycle each, and the next division loads as the result is taken.
module ray_divider #(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [31:0]              in_doubled,
  input  logic [31:0]              in_difference,
  input  logic                     in_quotient_bit,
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
  // The 33-bit compare-subtract is split into three blocks, the upper two formed for both borrows.
  // The blocks are kept as nets, because synthesis otherwise folds them back into a slower ripple.
  logic [32:0] doubled;
  (* keep *) logic [11:0] low_difference;
  (* keep *) logic [11:0] middle_difference [2];
  (* keep *) logic [11:0] high_difference [2];
  logic [10:0] middle_result;
  logic        middle_borrow;
  logic [10:0] high_result;
  logic        high_borrow;
  logic quotient_bit;
  logic [31:0] remainder_next;

  assign doubled = {remainder, 1'b0};
  assign low_difference = {1'b0, doubled[10:0]} - {1'b0, divisor[10:0]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      middle_difference[b] = {1'b0, doubled[21:11]} - {1'b0, divisor[21:11]} - 12'(b);
      high_difference[b] = {1'b0, doubled[32:22]} - {2'b0, divisor[31:22]} - 12'(b);
    end
  end

  assign middle_result = low_difference[11] ? middle_difference[1][10:0] : middle_difference[0][10:0];
  assign middle_borrow = low_difference[11] ? middle_difference[1][11] : middle_difference[0][11];
  assign high_result = middle_borrow ? high_difference[1][10:0] : high_difference[0][10:0];
  assign high_borrow = middle_borrow ? high_difference[1][11] : high_difference[0][11];
  assign quotient_bit = !high_borrow && !high_result[10];
  assign remainder_next = quotient_bit ? {high_result[9:0], middle_result, low_difference[10:0]} : doubled[31:0];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      count <= '0;
    end else if (flush) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      out_valid <= 1'b0;
      count <= 4'd1;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          busy <= 1'b0;
          out_valid <= 1'b1;
        end
      end
    end
  end

  // divisor and payload, held for the whole division
  logic operand_load;
  logic operand_clk;

  assign operand_load = load && !flush;

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      payload <= '0;
    end else begin
      divisor <= in_divisor;
      payload <= in_payload;
    end
  end

  // remainder and quotient, stopped while the divider idles
  logic step_enable;
  logic step_clk;

  assign step_enable = (load || busy) && !flush;

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (load) begin
      remainder <= in_quotient_bit ? in_difference : in_doubled;
      quotient <= {15'd0, in_quotient_bit};
    end else begin
      remainder <= remainder_next;
      quotient <= {quotient[14:0], quotient_bit};
    end
  end

  assign out_quotient = quotient;
  assign out_payload = payload;

endmodule
