// Stand-in for the accumulator SRAM with no storage: every read returns a free word. The band rule
// and every control signal of the bank are independent of the accumulated values.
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

  logic [31:0] free_data;

  formal_anyseq_word u_free (
    .value (free_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= free_data;
    end
  end

endmodule
