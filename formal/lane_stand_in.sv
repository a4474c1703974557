// Ray lane reduced to what the band rule depends on. A ray of either half is taken only while that half is
// writable, and until the ray ends the lane may send any update of its half, to any bank and word, in
// any cycle. The output slot behaves as the lane's own: it holds a waiting update until its queue has room.
// The value is taken from the ports as well, though it never reaches the band rule.
module lane_stand_in (
  input  logic        clk,
  input  logic        rst_n,

  // free choices
  input  logic        ray_offer,
  input  logic        ray_half,
  input  logic        ray_end,
  input  logic        emit,
  input  logic [2:0]  emit_bank,
  input  logic [8:0]  emit_word,
  input  logic [23:0] emit_value,

  input  logic [1:0]  half_writable,

  output logic        update_valid,
  output logic [2:0]  update_bank,
  output logic [33:0] update_payload,
  input  logic [7:0]  queue_full,
  output logic [1:0]  holds_half
);

  logic active;
  logic half;
  logic out_valid;
  logic [2:0] out_bank;
  logic [33:0] out_payload;
  logic advance;
  logic load;

  assign advance = !out_valid || !queue_full[out_bank];
  assign load = ray_offer && !active && half_writable[ray_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      half <= ray_half;
    end else if (active && advance && ray_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bank <= '0;
      out_payload <= '0;
    end else if (advance) begin
      out_valid <= active && emit;
      out_bank <= emit_bank;
      out_payload <= {emit_value, half, emit_word};
    end
  end

  assign update_valid = out_valid && !queue_full[out_bank];
  assign update_bank = out_bank;
  assign update_payload = out_payload;

  assign holds_half[0] = (active && !half) || (out_valid && !out_payload[9]);
  assign holds_half[1] = (active && half) || (out_valid && out_payload[9]);

endmodule
