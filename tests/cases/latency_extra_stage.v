// Bank write path with two register stages beyond the plan's six, one beyond the limit of seven
module backprojector (clk, rst_n, grant_valid, grant_address);
  input clk;
  input rst_n;
  input grant_valid;
  input [1:0] grant_address;
  wire valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7;
  wire [1:0] address_8;
  wire [1:0] address_1;
  wire [1:0] address_2;
  wire [1:0] address_3;
  wire [1:0] address_4;
  wire [1:0] address_5;
  wire [1:0] address_6;
  wire [1:0] address_7;
  wire [1:0] address_next;
  wire hold;

  sg13g2_dfrbpq_1 \u_crossbar.xbar_valid[0]$_DFF_PN0_  (.CLK(clk), .D(grant_valid), .Q(valid_1), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_crossbar.xbar_payload[0]$_DFF_PN0_  (.CLK(clk), .D(grant_address[0]), .Q(address_1[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_crossbar.xbar_payload[1]$_DFF_PN0_  (.CLK(clk), .D(grant_address[1]), .Q(address_1[1]), .RESET_B(rst_n));

  // input, read and add stages
  sg13g2_dfrbpq_1 input_valid (.CLK(clk), .D(valid_1), .Q(valid_2), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \input_address[0]  (.CLK(clk), .D(address_1[0]), .Q(address_2[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \input_address[1]  (.CLK(clk), .D(address_1[1]), .Q(address_2[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 read_valid (.CLK(clk), .D(valid_2), .Q(valid_3), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \read_address[0]  (.CLK(clk), .D(address_2[0]), .Q(address_3[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \read_address[1]  (.CLK(clk), .D(address_2[1]), .Q(address_3[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 add_valid (.CLK(clk), .D(valid_3), .Q(valid_4), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \add_address[0]  (.CLK(clk), .D(address_3[0]), .Q(address_4[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \add_address[1]  (.CLK(clk), .D(address_3[1]), .Q(address_4[1]), .RESET_B(rst_n));

  // the extra stages, one with a hold loop
  sg13g2_dfrbpq_1 extra_valid (.CLK(clk), .D(valid_4), .Q(valid_5), .RESET_B(rst_n));
  sg13g2_mux2_1 \extra_mux[0]  (.A0(address_4[0]), .A1(address_5[0]), .S(hold), .X(address_next[0]));
  sg13g2_mux2_1 \extra_mux[1]  (.A0(address_4[1]), .A1(address_5[1]), .S(hold), .X(address_next[1]));
  sg13g2_dfrbpq_1 \extra_address[0]  (.CLK(clk), .D(address_next[0]), .Q(address_5[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \extra_address[1]  (.CLK(clk), .D(address_next[1]), .Q(address_5[1]), .RESET_B(rst_n));
  sg13g2_nor2_1 hold_gate (.A(valid_5), .B(grant_valid), .Y(hold));
  sg13g2_dfrbpq_1 second_valid (.CLK(clk), .D(valid_5), .Q(valid_7), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \second_address[0]  (.CLK(clk), .D(address_5[0]), .Q(address_8[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \second_address[1]  (.CLK(clk), .D(address_5[1]), .Q(address_8[1]), .RESET_B(rst_n));

  // write stage
  sg13g2_dfrbpq_1 write_valid (.CLK(clk), .D(valid_7), .Q(valid_6), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \write_address[0]  (.CLK(clk), .D(address_8[0]), .Q(address_6[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \write_address[1]  (.CLK(clk), .D(address_8[1]), .Q(address_6[1]), .RESET_B(rst_n));
  sg13g2_buf_1 \write_buffer[0]  (.A(address_6[0]), .X(address_7[0]));
  sg13g2_buf_1 \write_buffer[1]  (.A(address_6[1]), .X(address_7[1]));

  RM_IHPSG13_2P_1024x32_c2_bm_bist \g_bank[0].u_bank.u_sram.u_macro  (
    .A_CLK(clk),
    .B_CLK(clk),
    .B_MEN(valid_6),
    .B_WEN(1'b1),
    .B_ADDR({ 8'h00, address_7[1], address_7[0] })
  );
endmodule
