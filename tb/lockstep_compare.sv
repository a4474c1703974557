// Lockstep checker: release 1.2's RTL beside the design, on the same inputs, with every output port compared
module lockstep_compare #(
  parameter int LANES = 6,
  parameter int VOQ_DEPTH = 2,
  parameter int SCAN_CHAINS = 16
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   lite_clk,
  input logic                   lite_rst_n,
  input logic [63:0]            s_axis_tdata,
  input logic [1:0]             s_axis_tuser,
  input logic                   s_axis_tlast,
  input logic                   s_axis_tvalid,
  input logic                   s_axis_tready,
  input logic [127:0]           m_axis_tdata,
  input logic                   m_axis_tlast,
  input logic                   m_axis_tvalid,
  input logic                   m_axis_tready,
  input logic [11:0]            s_axil_awaddr,
  input logic                   s_axil_awvalid,
  input logic                   s_axil_awready,
  input logic [31:0]            s_axil_wdata,
  input logic [3:0]             s_axil_wstrb,
  input logic                   s_axil_wvalid,
  input logic                   s_axil_wready,
  input logic [1:0]             s_axil_bresp,
  input logic                   s_axil_bvalid,
  input logic                   s_axil_bready,
  input logic [11:0]            s_axil_araddr,
  input logic                   s_axil_arvalid,
  input logic                   s_axil_arready,
  input logic [31:0]            s_axil_rdata,
  input logic [1:0]             s_axil_rresp,
  input logic                   s_axil_rvalid,
  input logic                   s_axil_rready,
  input logic                   irq,
  input logic                   scan_en,
  input logic                   test_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  // reference outputs
  logic                   reference_s_axis_tready;
  logic [127:0]           reference_m_axis_tdata;
  logic                   reference_m_axis_tlast;
  logic                   reference_m_axis_tvalid;
  logic                   reference_s_axil_awready;
  logic                   reference_s_axil_wready;
  logic [1:0]             reference_s_axil_bresp;
  logic                   reference_s_axil_bvalid;
  logic                   reference_s_axil_arready;
  logic [31:0]            reference_s_axil_rdata;
  logic [1:0]             reference_s_axil_rresp;
  logic                   reference_s_axil_rvalid;
  logic                   reference_irq;
  logic [SCAN_CHAINS-1:0] reference_scan_out;

  rel12_backprojector #(
    .LANES       (LANES),
    .VOQ_DEPTH   (VOQ_DEPTH),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (reference_s_axis_tready),
    .m_axis_tdata   (reference_m_axis_tdata),
    .m_axis_tlast   (reference_m_axis_tlast),
    .m_axis_tvalid  (reference_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (reference_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (reference_s_axil_wready),
    .s_axil_bresp   (reference_s_axil_bresp),
    .s_axil_bvalid  (reference_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (reference_s_axil_arready),
    .s_axil_rdata   (reference_s_axil_rdata),
    .s_axil_rresp   (reference_s_axil_rresp),
    .s_axil_rvalid  (reference_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (reference_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // edge counts
  longint clk_edges = 0;
  longint lite_edges = 0;
  longint compared_cycles = 0;
  longint compared_lite_cycles = 0;
  longint last_lite_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge lite_clk) lite_edges++;

  function automatic void compare(string port, logic [127:0] observed, logic [127:0] expected);
    if (observed !== expected) begin
      $fatal(1, "LOCKSTEP DIFFERENCE in %s after clk edge %0d (lite_clk edge %0d, %0.1f ns): %s 'h%0h, %s 'h%0h",
             port, clk_edges, lite_edges, $realtime, "design", observed, "release 1.2", expected);
    end
  endfunction

  // Every lite_clk rising edge is also a clk rising edge, so the clk falling edge after it samples both domains
  // once the edge has settled and before the bench drives the next cycle's inputs.
  always @(negedge clk) begin
    compare("s_axis_tready", 128'(s_axis_tready), 128'(reference_s_axis_tready));
    compare("m_axis_tdata", m_axis_tdata, reference_m_axis_tdata);
    compare("m_axis_tlast", 128'(m_axis_tlast), 128'(reference_m_axis_tlast));
    compare("m_axis_tvalid", 128'(m_axis_tvalid), 128'(reference_m_axis_tvalid));
    compare("s_axil_awready", 128'(s_axil_awready), 128'(reference_s_axil_awready));
    compare("s_axil_wready", 128'(s_axil_wready), 128'(reference_s_axil_wready));
    compare("s_axil_bresp", 128'(s_axil_bresp), 128'(reference_s_axil_bresp));
    compare("s_axil_bvalid", 128'(s_axil_bvalid), 128'(reference_s_axil_bvalid));
    compare("s_axil_arready", 128'(s_axil_arready), 128'(reference_s_axil_arready));
    compare("s_axil_rdata", 128'(s_axil_rdata), 128'(reference_s_axil_rdata));
    compare("s_axil_rresp", 128'(s_axil_rresp), 128'(reference_s_axil_rresp));
    compare("s_axil_rvalid", 128'(s_axil_rvalid), 128'(reference_s_axil_rvalid));
    compare("irq", 128'(irq), 128'(reference_irq));
    compare("scan_out", 128'(scan_out), 128'(reference_scan_out));
    compared_cycles++;
    if (lite_edges != last_lite_edges) compared_lite_cycles++;
    last_lite_edges = lite_edges;
  end

  final begin
    $display("LOCKSTEP %0d clk cycles and %0d lite_clk cycles compared on 14 output ports, no difference",
             compared_cycles, compared_lite_cycles);
  end

endmodule

bind backprojector lockstep_compare #(
  .LANES       (LANES),
  .VOQ_DEPTH   (VOQ_DEPTH),
  .SCAN_CHAINS (SCAN_CHAINS)
) u_lockstep (
  .clk            (clk),
  .rst_n          (rst_n),
  .lite_clk       (lite_clk),
  .lite_rst_n     (lite_rst_n),
  .s_axis_tdata   (s_axis_tdata),
  .s_axis_tuser   (s_axis_tuser),
  .s_axis_tlast   (s_axis_tlast),
  .s_axis_tvalid  (s_axis_tvalid),
  .s_axis_tready  (s_axis_tready),
  .m_axis_tdata   (m_axis_tdata),
  .m_axis_tlast   (m_axis_tlast),
  .m_axis_tvalid  (m_axis_tvalid),
  .m_axis_tready  (m_axis_tready),
  .s_axil_awaddr  (s_axil_awaddr),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_wdata   (s_axil_wdata),
  .s_axil_wstrb   (s_axil_wstrb),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_bresp   (s_axil_bresp),
  .s_axil_bvalid  (s_axil_bvalid),
  .s_axil_bready  (s_axil_bready),
  .s_axil_araddr  (s_axil_araddr),
  .s_axil_arvalid (s_axil_arvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_rdata   (s_axil_rdata),
  .s_axil_rresp   (s_axil_rresp),
  .s_axil_rvalid  (s_axil_rvalid),
  .s_axil_rready  (s_axil_rready),
  .irq            (irq),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);
