// Accumulator SRAM of one bank: reads on port A, writes on port B
module sram_wrapper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] macro_read_data;
  logic [31:0] unused_port_b_data;

  // The macro has no same-address conflict handling. A read latched on the edge of a write to the
  // same word returns undefined data, which the bank replaces by forwarding.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data register
  // The clock-to-output of the macro takes most of the cycle, so DOUT goes into this register with
  // no logic ahead of it and the register is placed at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

endmodule
