// Reset synchronizer with an asynchronous and a synchronous output
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic arst_n,
  output logic srst_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic srst_sync_stage1;
  logic srst_sync_stage2;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // The synchronous copy has no reset pin in use, so it changes only on a clock edge and the other domain
  // can time it. Its stages are scan flip-flops whose reset synthesis ties off.
  always_ff @(posedge clk) begin
    srst_sync_stage1 <= raw_rst_n;
    srst_sync_stage2 <= srst_sync_stage1;
  end

  // scan controls every reset in test mode
  assign arst_n = test_mode ? raw_rst_n : sync_stage2;
  assign srst_n = test_mode ? raw_rst_n : srst_sync_stage2;

endmodule
