// Enable duty of every clock gate over one bench run, bound into the RTL by make gate-enables only

module gate_enable_count (
  input logic clk,
  input logic enable
);
  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable) enabled++;
  end

  final $display("GATE_ENABLE\t%m\t%0d\t%0d", enabled, cycles);
endmodule

bind clock_gate gate_enable_count u_enable_count (
  .clk    (clk),
  .enable (enable)
);
