// The eight request queues of one lane, one per bank, each a circular buffer of VOQ_DEPTH updates. The head is
// chosen by the read pointer from registers alone, and a pop from the scheduler moves only the read pointer and
// the valid bits, so the late pop signal drives few loads. The request and full flags are flops of their own,
// written from the next valid bits.
module voq #(
  parameter int VOQ_DEPTH = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           push_valid,
  input  logic [2:0]     push_bank,
  input  logic [33:0]    push_payload,
  output logic [7:0]     full,
  output logic [7:0]     request,
  output logic [8*34-1:0] head,
  input  logic [7:0]     pop,
  output logic [1:0]     holds_half
);

  localparam int POINTER_WIDTH = (VOQ_DEPTH > 2) ? 2 : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(VOQ_DEPTH - 1);

  logic [7:0][VOQ_DEPTH-1:0][33:0]  entry;
  logic [7:0][VOQ_DEPTH-1:0]        valid;
  logic [7:0][VOQ_DEPTH-1:0]        valid_next;
  logic [7:0][POINTER_WIDTH-1:0]    write_pointer;
  logic [7:0][POINTER_WIDTH-1:0]    read_pointer;
  logic [7:0]                       push;
  logic [7:0][33:0]                 head_entry;

  // push and pop
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      push[q] = push_valid & (push_bank == 3'(q)) & ~full[q];
      for (int k = 0; k < VOQ_DEPTH; k++) begin
        valid_next[q][k] = valid[q][k];
        if (pop[q] && read_pointer[q] == POINTER_WIDTH'(k)) begin
          valid_next[q][k] = 1'b0;
        end
        if (push[q] && write_pointer[q] == POINTER_WIDTH'(k)) begin
          valid_next[q][k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      request <= '0;
      full <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (push[q]) begin
          write_pointer[q] <= (write_pointer[q] == LAST) ? '0 : write_pointer[q] + 1'b1;
        end
        if (pop[q]) begin
          read_pointer[q] <= (read_pointer[q] == LAST) ? '0 : read_pointer[q] + 1'b1;
        end
        request[q] <= |valid_next[q];
        full[q] <= &valid_next[q];
      end
      valid <= valid_next;
    end
  end

  // entries
  // Each slot loads on a clock of its own. The payload is forced to zero for every queue but the one
  // pushed, so that the slots of the other queues see no change on their data inputs.
  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic [33:0] queue_payload;

    assign queue_payload = push_payload & {34{push[q]}};

    for (genvar k = 0; k < VOQ_DEPTH; k++) begin : g_slot
      logic        slot_push;
      logic        entry_clk;
      logic [33:0] value;

      assign slot_push = push[q] && (write_pointer[q] == POINTER_WIDTH'(k));

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (slot_push),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= queue_payload;
        end
      end

      assign entry[q][k] = value;
    end
  end

  // head select
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      head_entry[q] = '0;
      for (int k = 0; k < VOQ_DEPTH; k++) begin
        if (read_pointer[q] == POINTER_WIDTH'(k)) begin
          head_entry[q] = entry[q][k];
        end
      end
    end
  end

  assign head = head_entry;

  // halves held
  always_comb begin
    holds_half = '0;
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < VOQ_DEPTH; k++) begin
        holds_half[1] = holds_half[1] | (valid[q][k] & entry[q][k][9]);
        holds_half[0] = holds_half[0] | (valid[q][k] & ~entry[q][k][9]);
      end
    end
  end

endmodule
