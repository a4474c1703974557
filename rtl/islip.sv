// One iSLIP iteration per cycle between the lanes and the eight banks. Each bank that is not on hold grants
// the requesting lane nearest at or after its grant pointer, and each lane accepts the granting bank nearest at
// or after its accept pointer. Both pointers move one past the partner only when a grant is accepted, which
// spreads them apart under load. We keep every pointer as a mask of the positions at or after it, so each
// round-robin pick is a single parallel-prefix priority encode over the doubled candidate vector.
module islip #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES*8-1:0] request,
  input  logic [7:0]         hold,
  output logic [LANES*8-1:0] accept
);

  // First candidate at or after the pointer. The masked copy sits below the plain one, so a candidate at or
  // after the pointer wins and the plain copy supplies the wrap-around.
  function automatic logic [LANES-1:0] pick_lane(input logic [LANES-1:0] candidates, input logic [LANES-1:0] mask);
    logic [2*LANES-1:0] doubled;
    logic [2*LANES-1:0] earlier;
    logic [2*LANES-1:0] first;
    doubled = {candidates, candidates & mask};
    earlier = doubled << 1;
    for (int span = 1; span < 2 * LANES; span = span * 2) begin
      earlier = earlier | (earlier << span);
    end
    first = doubled & ~earlier;
    return first[LANES-1:0] | first[2*LANES-1:LANES];
  endfunction

  function automatic logic [7:0] pick_bank(input logic [7:0] candidates, input logic [7:0] mask);
    logic [15:0] doubled;
    logic [15:0] earlier;
    logic [15:0] first;
    doubled = {candidates, candidates & mask};
    earlier = doubled << 1;
    for (int span = 1; span < 16; span = span * 2) begin
      earlier = earlier | (earlier << span);
    end
    first = doubled & ~earlier;
    return first[7:0] | first[15:8];
  endfunction

  // Mask of the positions after a one-hot partner. After the last position it is all zero, which picks
  // like a pointer at zero.
  function automatic logic [LANES-1:0] lanes_after(input logic [LANES-1:0] partner);
    logic [LANES-1:0] after;
    after = partner << 1;
    for (int span = 1; span < LANES; span = span * 2) begin
      after = after | (after << span);
    end
    return after;
  endfunction

  function automatic logic [7:0] banks_after(input logic [7:0] partner);
    logic [7:0] after;
    after = partner << 1;
    for (int span = 1; span < 8; span = span * 2) begin
      after = after | (after << span);
    end
    return after;
  endfunction

  logic [7:0][LANES-1:0] grant_mask;
  logic [LANES-1:0][7:0] accept_mask;
  logic [7:0][LANES-1:0] bank_request;
  logic [7:0][LANES-1:0] grant;
  logic [LANES-1:0][7:0] lane_grant;
  logic [LANES-1:0][7:0] lane_accept;
  logic [7:0]            bank_accepted;

  // grant
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < LANES; i++) begin
        bank_request[j][i] = request[i*8+j] & ~hold[j];
      end
      grant[j] = pick_lane(bank_request[j], grant_mask[j]);
    end
  end

  // accept
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < 8; j++) begin
        lane_grant[i][j] = grant[j][i];
      end
      lane_accept[i] = pick_bank(lane_grant[i], accept_mask[i]);
    end
  end

  assign accept = lane_accept;

  always_comb begin
    bank_accepted = '0;
    for (int i = 0; i < LANES; i++) begin
      bank_accepted = bank_accepted | lane_accept[i];
    end
  end

  // pointer update, on accepted grants only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_mask <= '0;
      accept_mask <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (bank_accepted[j]) begin
          grant_mask[j] <= lanes_after(grant[j]);
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (|lane_grant[i]) begin
          accept_mask[i] <= banks_after(lane_accept[i]);
        end
      end
    end
  end

endmodule
