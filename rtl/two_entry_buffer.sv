// Two-entry buffer between pipeline stages. With GATED set, each entry is written on a gated clock of its
// own; an instance whose push comes from a port handshake must leave it clear.
module two_entry_buffer #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             valid,
  output logic             room,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;

  // count and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else if (flush) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (!push && pop) begin
        count <= count - 2'd1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_load;
    logic [WIDTH-1:0] value;

    assign entry_load = push && (write_pointer == 1'(i));

    if (GATED) begin : g_gated
      logic entry_clk;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= push_data;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (entry_load) begin
          value <= push_data;
        end
      end
    end

    assign entry[i] = value;
  end

  assign valid = (count != 2'd0);
  assign room = (count != 2'd2);
  assign head = entry[read_pointer];

endmodule
