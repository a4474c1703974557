// Crossbar register: each bank takes the head of the queue whose grant it has accepted
module crossbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES*8-1:0]    accept,
  input  logic [LANES*8*34-1:0] head,
  output logic [7:0]            xbar_valid,
  output logic [8*34-1:0]       xbar_payload,
  output logic [1:0]            holds_half
);

  logic [7:0]       selected_valid;
  logic [7:0][33:0] selected_payload;
  logic [7:0][33:0] payload;

  // one-hot select per bank
  always_comb begin
    selected_valid = '0;
    selected_payload = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < LANES; i++) begin
        selected_valid[j] = selected_valid[j] | accept[i*8+j];
        selected_payload[j] = selected_payload[j] | ({34{accept[i*8+j]}} & head[(i*8+j)*34 +: 34]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_valid <= '0;
      payload <= '0;
    end else begin
      xbar_valid <= selected_valid;
      payload <= selected_payload;
    end
  end

  assign xbar_payload = payload;

  // halves held
  always_comb begin
    holds_half = '0;
    for (int j = 0; j < 8; j++) begin
      holds_half[1] = holds_half[1] | (xbar_valid[j] & payload[j][9]);
      holds_half[0] = holds_half[0] | (xbar_valid[j] & ~payload[j][9]);
    end
  end

endmodule
