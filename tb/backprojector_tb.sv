// Self-checking top-level testbench of the slice backprojector
`timescale 1ns/1ps

module backprojector_tb;
  import backprojector_tb_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] SHIFT = 12'h014;
  localparam logic [11:0] LINE_COUNT = 12'h018;
  localparam logic [11:0] CYCLES = 12'h040;
  localparam logic [11:0] LANE_REQUEST_CYCLES = 12'h044;
  localparam logic [11:0] GRANTS = 12'h048;
  localparam logic [11:0] LINE_CYCLES_LAST = 12'h04C;
  localparam logic [11:0] LINE_CYCLES_MAX = 12'h050;
  localparam logic [11:0] RETIRE_HOLD_CYCLES = 12'h054;
  localparam logic [11:0] SLICES_RETIRED = 12'h058;
  localparam logic [11:0] FRAMING_ERRORS = 12'h05C;
  localparam logic [11:0] UPDATES = 12'h060;
  localparam logic [11:0] GEOMETRY_BASE = 12'h100;
  localparam logic [11:0] COEFF_BASE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h4250_0001;

  localparam int IDLE_BIT = 0;
  localparam int RUNNING_BIT = 1;
  localparam int STOPPING_BIT = 2;
  localparam int INIT_BIT = 3;
  localparam int RECOVER_BIT = 4;
  localparam int RETIRING_BIT = 5;
  localparam int SATURATED_BIT = 6;

  localparam int FRAMING_IRQ = 0;
  localparam int SATURATION_IRQ = 1;
  localparam int STOPPED_IRQ = 2;
  localparam int SLICE_IRQ = 3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;


  // clocks and resets
  real period_ns = 10.0;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // ports of the design
  logic [63:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  backprojector dut (.*);

  // Both clocks come from one process so that every lite_clk rising edge is a clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Edges since each reset was released, and clk edges since rst_n fell
  longint cycle = 0;
  longint lite_cycle = 0;
  int core_high_edges = 0;
  int lite_high_edges = 0;
  int core_edges_in_reset = 0;

  // clk edge at which rst_n last ended
  longint core_reset_end_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
    core_edges_in_reset <= rst_n ? 0 : core_edges_in_reset + 1;
    if (rst_n && core_high_edges == 1) core_reset_end_cycle <= cycle + 1;
  end

  always @(posedge lite_clk) begin
    lite_cycle <= lite_cycle + 1;
    lite_high_edges <= lite_rst_n ? lite_high_edges + 1 : 0;
  end

  // errors and the end of a run
  string test_name = "";
  int errors = 0;
  bit monitors_on = 1'b0;
  longint watchdog_cycles = 400000;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  // The checkers of backprojector_probes.sv are bound into RTL modules, so only a build of the bench with that file
  // on the RTL has them. Their figures are printed at the end of every run, so that a run without them is never
  // read as a pass of theirs, and +probes makes their absence an error.
  int request_checks = 0;

  function automatic bit probes_present();
    return probe_lanes != 0 || probe_banks != 0 || probe_band_controls != 0;
  endfunction

  function automatic void report_probes();
    if (!probes_present()) begin
      if ($test$plusargs("probes")) error("+probes given, but no checker is bound into the design");
      $display("PROBES none: no checker is bound into the design, so LANE_REQUEST_CYCLES was not counted %s",
               "and the band rule was not checked");
      return;
    end
    if (probe_lanes == 0 || probe_banks != 8 || probe_band_controls != 1) begin
      error($sformatf("probes incomplete: %0d lanes, %0d banks, %0d band controllers", probe_lanes, probe_banks,
                      probe_band_controls));
    end
    if (request_checks == 0) error("LANE_REQUEST_CYCLES was never compared with the lanes' request count");
    if (probe_band_errors != 0) error($sformatf("%0d updates broke the band rule", probe_band_errors));
    $display("PROBES lane requests: %0d lanes, %0d lane-cycles since the last start, %0d reads of %s compared",
             probe_lanes, probe_lane_request_cycles, request_checks, "LANE_REQUEST_CYCLES");
    $display("PROBES band rule: %0d banks, %0d retire reads, %0d updates of a retiring half %s, %0d behind it",
             probe_banks, probe_retire_reads, probe_updates_ahead, "ahead of the sweep", probe_band_errors);
    $display("PROBES retirement due and held back only by queued updates for %0d cycles, %s for %0d",
             probe_queue_waits, "by queued or bank pipeline updates", probe_pipeline_waits);
  endfunction

  task automatic finish_bench();
    report_probes();
    $display("SUMMARY test %s: %0d cycles, %0d slices compared, %0d of %0d known voxels inside the clamps, %0d errors",
             test_name, cycle, slices_received_total, voxels_visible, voxels_known, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // interrupt events waiting for irq, as the cycle by which it must be seen high
  longint irq_deadlines [$];
  int irq_writes_open = 0;
  longint irq_write_busy_cycle = -100;
  logic [3:0] irq_enable_shadow = '0;

  function automatic void irq_event(int bit_index);
    if (irq_enable_shadow[bit_index]) irq_deadlines.push_back(cycle + 5);
  endfunction

  // Own generator (xorshift32), so that the data are the same in every simulator
  int unsigned random_state [4] = '{32'h1234_5678, 32'h9E37_79B9, 32'h7F4A_7C15, 32'h2545_F491};
  localparam int DATA_RANDOM = 0;
  localparam int HUB_RANDOM = 1;
  localparam int SINK_RANDOM = 2;

  function automatic int unsigned random_next(int stream);
    int unsigned x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % limit);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------------------------------------------

  int write_responses_wanted = 0;
  int read_responses_wanted = 0;
  logic [1:0] write_responses [$];
  logic [33:0] read_responses [$];
  int accesses_open = 0;
  bit write_address_seen = 1'b0;
  bit write_data_seen = 1'b0;
  longint write_taken_edge = 0;
  longint read_taken_edge = 0;

  bit access_cut = 1'b0;
  bit access_refused = 1'b0;
  bit taken_in_core_reset = 1'b0;
  bit port_was_blocked = 1'b1;
  int first_edge_checks = 0;

  // clk edge count at the last fall of rst_n and at the rise of each response
  longint core_reset_fall_cycle = 0;
  longint write_response_rise_cycle = 0;
  longint read_response_rise_cycle = 0;
  bit write_response_was_valid = 1'b0;
  bit read_response_was_valid = 1'b0;

  // clk edge that took the last read, and the one that transfers the response to the next write of CTRL.START
  longint read_taken_cycle = 0;
  bit start_response_due = 1'b0;
  longint start_response_cycle = -1;

  // A reset ends at the second edge of its own clock after the release. The slave becomes ready at the first
  // lite_clk edge after the end of rst_n and after the end of lite_rst_n, and takes an access from the next
  // one, so the earliest transfer is at clk edge 5 or 6 after rst_n and at lite_clk edge 4 after lite_rst_n.
  // The slave learns of rst_n through the core's synchronizer and moves its ready outputs only on lite_clk
  // edges, so they may stay high up to clk edge four after rst_n falls. An access taken at edge three or four
  // is refused.
  function automatic bit port_blocked();
    if (!lite_rst_n || lite_high_edges < 3) return 1'b1;
    if (!rst_n) return core_edges_in_reset >= 4;
    return core_high_edges < 4;
  endfunction

  function automatic string reset_edges();
    string core_edge;
    if (rst_n) core_edge = $sformatf("clk edge %0d after rst_n rose", core_high_edges + 1);
    else core_edge = $sformatf("clk edge %0d after rst_n fell", core_edges_in_reset + 1);
    return {$sformatf("rst_n %0d, lite_rst_n %0d, ", rst_n, lite_rst_n),
            $sformatf("next lite_clk edge is %s and lite_clk edge %0d after lite_rst_n", core_edge,
                      lite_high_edges + 1)};
  endfunction

  // A response that rises later than two clk cycles after rst_n fell on its access must be SLVERR with zero
  // data. One that rose earlier may keep its answer from before the reset.
  function automatic bit response_after_cut_window(longint rise_cycle, longint fall_cycle);
    return rise_cycle > fall_cycle + 2;
  endfunction

  // lite_clk edges seen up to the last release of a reset
  longint release_lite_cycle = 0;

  function automatic void release_reset(bit core, bit lite);
    release_lite_cycle = lite_cycle;
    if (core) rst_n = 1'b1;
    if (lite) lite_rst_n = 1'b1;
  endfunction

  // The reset ends at the second edge of its own clock after the release, the slave becomes ready at the next
  // lite_clk edge and takes an access at the one after. That is lite_clk edge 3 after the release of rst_n alone
  // and edge 4 after the release of lite_rst_n, in every phase of either clock. The monitor notes the edge of a
  // taken access as the count of lite_clk edges before it.
  function automatic void check_taken_edge(longint taken_before, int expected, string what);
    longint seen = taken_before + 1 - release_lite_cycle;
    if (seen != expected) begin
      error($sformatf("%s: access taken at lite_clk edge %0d after the release, expected edge %0d", what, seen,
                      expected));
    end
  endfunction

  // From the fall of rst_n until the next start the engine is in reset, INIT or IDLE. Neither stream may move,
  // and irq stays low because every IRQ_STATUS bit is clear. irq is allowed one clk edge to follow the reset.
  bit core_quiet = 1'b1;
  bit core_quiet_reported = 1'b0;

  always @(negedge clk) begin
    if (monitors_on && core_quiet && !core_quiet_reported) begin
      bit irq_due;
      irq_due = rst_n || core_edges_in_reset > 0;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || (irq_due && irq !== 1'b0)) begin
        error($sformatf("s_axis_tready %b, m_axis_tvalid %b, irq %b between rst_n and the next start (%s)",
                        s_axis_tready, m_axis_tvalid, irq,
                        rst_n ? $sformatf("%0d clk edges after rst_n rose", core_high_edges) : "rst_n low"));
        core_quiet_reported = 1'b1;
      end
    end
  end

  // lite_rst_n drops the slave's ready and valid outputs at once, and they stay low while it is asserted
  function automatic void check_lite_outputs_low(string when);
    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
      error($sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b %s", s_axil_awready, s_axil_wready,
                      s_axil_arready, s_axil_bvalid, s_axil_rvalid, when));
    end
  endfunction

  always @(negedge lite_rst_n) begin
    #1;
    if (monitors_on) check_lite_outputs_low("just after lite_rst_n fell");
  end

  always @(negedge clk) begin
    if (monitors_on && !lite_rst_n) check_lite_outputs_low("while lite_rst_n is asserted");
  end

  // The port is observed at the clk falling edge just before each lite_clk rising edge. At the rising edge
  // itself, the simulator may already show what the master tasks drive for the next cycle.
  always @(negedge clk) begin
    if (s_axil_bvalid && !write_response_was_valid) write_response_rise_cycle = cycle;
    if (s_axil_rvalid && !read_response_was_valid) read_response_rise_cycle = cycle;
    write_response_was_valid = s_axil_bvalid;
    read_response_was_valid = s_axil_rvalid;

    if (monitors_on && !lite_clk) begin
      bit address_fire;
      bit data_fire;
      bit read_fire;
      bit write_response_fire;
      bit read_response_fire;
      bit blocked;
      bit late;
      int taken;
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      read_fire = s_axil_arvalid && s_axil_arready;
      write_response_fire = s_axil_bvalid && s_axil_bready;
      read_response_fire = s_axil_rvalid && s_axil_rready;
      blocked = port_blocked();

      // ready low in the slave's reset and from four clk cycles after rst_n falls until the core's reset ends,
      // and an offered access taken at the first edge allowed
      if (blocked && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        error($sformatf("register port ready (aw %0d w %0d ar %0d) before a reset allows it (%s)", s_axil_awready,
                        s_axil_wready, s_axil_arready, reset_edges()));
      end
      if (!blocked && port_was_blocked) begin
        if (s_axil_awvalid && s_axil_wvalid) begin
          first_edge_checks++;
          if (!address_fire || !data_fire) begin
            error({"write offered when the slave left reset was not taken at the first edge allowed (", reset_edges(),
                   ")"});
          end
          if (read_fire) error("read taken together with a waiting write when the slave left reset");
        end
        else if (s_axil_arvalid) begin
          first_edge_checks++;
          if (!read_fire) begin
            error({"read offered when the slave left reset was not taken at the first edge allowed (", reset_edges(),
                   ")"});
          end
        end
      end
      port_was_blocked = blocked;

      if (read_fire) read_taken_cycle = cycle + 1;
      if (write_response_fire && start_response_due) begin
        start_response_due = 1'b0;
        start_response_cycle = cycle + 1;
      end

      // responses to accesses cut by rst_n
      if (write_response_fire) begin
        if (write_responses_wanted == 0) begin
          error("write response with no write outstanding");
        end
        else begin
          write_responses_wanted--;
          write_responses.push_back(s_axil_bresp);
        end
        late = access_refused || response_after_cut_window(write_response_rise_cycle, core_reset_fall_cycle);
        if (access_cut && s_axil_bresp != SLVERR && (late || s_axil_bresp != OKAY)) begin
          error($sformatf("write cut by rst_n answered %0d, response rose at clk edge %0d after the fall",
                          s_axil_bresp, write_response_rise_cycle - core_reset_fall_cycle));
        end
        access_cut = 1'b0;
        access_refused = 1'b0;
        accesses_open--;
      end
      if (read_response_fire) begin
        if (read_responses_wanted == 0) begin
          error("read response with no read outstanding");
        end
        else begin
          read_responses_wanted--;
          read_responses.push_back({s_axil_rresp, s_axil_rdata});
        end
        late = access_refused || response_after_cut_window(read_response_rise_cycle, core_reset_fall_cycle);
        if (access_cut && !(s_axil_rresp == SLVERR && s_axil_rdata == 0) && (late || s_axil_rresp != OKAY)) begin
          error($sformatf("read cut by rst_n answered %0d with 0x%08h, response rose at clk edge %0d after the fall",
                          s_axil_rresp, s_axil_rdata, read_response_rise_cycle - core_reset_fall_cycle));
        end
        access_cut = 1'b0;
        access_refused = 1'b0;
        accesses_open--;
      end
      if (accesses_open < 0) accesses_open = 0;

      // one access at a time, a write once both halves have arrived
      taken = 0;
      if (address_fire) write_address_seen = 1'b1;
      if (data_fire) write_data_seen = 1'b1;
      if (write_address_seen && write_data_seen) begin
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
        write_taken_edge = lite_cycle;
        taken++;
      end
      if (read_fire) begin
        read_taken_edge = lite_cycle;
        taken++;
      end
      if (taken > 0 && accesses_open > 0) begin
        error("register port took an access before it answered the previous one");
      end
      if (taken > 1) begin
        error("register port took a read and a write at one edge");
      end
      if (taken > 0) taken_in_core_reset = !rst_n;
      if (taken > 0 && !rst_n) access_cut = 1'b1;
      if (taken > 0 && !rst_n && core_edges_in_reset >= 2) access_refused = 1'b1;

      // an access taken by a slave in reset has already been reported, and is not followed further
      if (lite_rst_n) accesses_open += taken;
    end
  end

  // rst_n cuts an access that the slave took and has not answered
  always @(negedge rst_n) begin
    core_reset_fall_cycle = cycle;
    if (monitors_on && accesses_open > 0) access_cut = 1'b1;
  end

  // A lite_rst_n drops the access in the slave without a response
  always @(negedge lite_rst_n) begin
    accesses_open = 0;
    start_response_due = 1'b0;
    access_cut = 1'b0;
    access_refused = 1'b0;
    write_address_seen = 1'b0;
    write_data_seen = 1'b0;
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int address_delay = 0, input int data_delay = 0);
    write_responses_wanted++;
    fork
      begin
        int waited = 0;
        repeat (address_delay) @(posedge lite_clk);
        s_axil_awaddr <= address;
        s_axil_awvalid <= 1'b1;
        do begin
          @(posedge lite_clk);
          waited++;
        end while (!s_axil_awready && waited < 4000);
        if (waited >= 4000) error($sformatf("write to 0x%03h: AWREADY never rose", address));
        s_axil_awvalid <= 1'b0;
      end
      begin
        int waited = 0;
        repeat (data_delay) @(posedge lite_clk);
        s_axil_wdata <= data;
        s_axil_wstrb <= strobe;
        s_axil_wvalid <= 1'b1;
        do begin
          @(posedge lite_clk);
          waited++;
        end while (!s_axil_wready && waited < 4000);
        if (waited >= 4000) error($sformatf("write to 0x%03h: WREADY never rose", address));
        s_axil_wvalid <= 1'b0;
      end
    join
    wait_write_response(address, response);
  endtask

  task automatic wait_write_response(input logic [11:0] address, output logic [1:0] response);
    int waited = 0;
    while (write_responses.size() == 0 && waited < 4000) begin
      @(posedge lite_clk);
      waited++;
    end
    if (write_responses.size() == 0) begin
      error($sformatf("write to 0x%03h: no response", address));
      write_responses_wanted = 0;
      response = 2'b11;
    end
    else begin
      response = write_responses.pop_front();
    end
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    read_responses_wanted++;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_arready && waited < 4000);
    if (waited >= 4000) error($sformatf("read of 0x%03h: ARREADY never rose", address));
    s_axil_arvalid <= 1'b0;
    wait_read_response(address, data, response);
  endtask

  task automatic wait_read_response(input logic [11:0] address, output logic [31:0] data,
                                    output logic [1:0] response);
    int waited = 0;
    logic [33:0] answer;
    while (read_responses.size() == 0 && waited < 4000) begin
      @(posedge lite_clk);
      waited++;
    end
    if (read_responses.size() == 0) begin
      error($sformatf("read of 0x%03h: no response", address));
      read_responses_wanted = 0;
      data = '0;
      response = 2'b11;
    end
    else begin
      answer = read_responses.pop_front();
      data = answer[31:0];
      response = answer[33:32];
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Configuration as the design should hold it
  // ---------------------------------------------------------------------------------------------------------------

  view_registers_t geometry_shadow [4];
  logic [11:0] coeff_shadow [TAPS];
  logic [4:0] shift_shadow = '0;

  function automatic void clear_shadow();
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 9; i++) geometry_shadow[v][i] = '0;
    end
    for (int k = 0; k < TAPS; k++) coeff_shadow[k] = '0;
    shift_shadow = '0;
    irq_enable_shadow = '0;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
    end
    return value;
  endfunction

  function automatic bit is_config_address(logic [11:0] address);
    if (address == SHIFT) return 1'b1;
    if (address >= GEOMETRY_BASE && address < COEFF_BASE) return (address[5:0] <= 6'h20);
    if (address >= COEFF_BASE && address < COEFF_BASE + 12'h040) return 1'b1;
    return 1'b0;
  endfunction

  // Value that a read of a mapped register must return, for the registers the shadow knows
  function automatic logic [31:0] shadow_value(logic [11:0] address);
    if (address == SHIFT) return {27'd0, shift_shadow};
    if (address == IRQ_ENABLE) return {28'd0, irq_enable_shadow};
    if (address >= COEFF_BASE && address < COEFF_BASE + 12'h040) return {20'd0, coeff_shadow[address[5:2]]};
    if (address >= GEOMETRY_BASE && address < COEFF_BASE) begin
      int v = int'(address[7:6]);
      int i = int'(address[5:2]);
      if (i == 8) return {24'd0, geometry_shadow[v][8][7:0]};
      return geometry_shadow[v][i];
    end
    return '0;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value = merge_bytes(shadow_value(address), data, strobe);
    if (address == SHIFT) shift_shadow = value[4:0];
    else if (address == IRQ_ENABLE) irq_enable_shadow = value[3:0];
    else if (address >= COEFF_BASE && address < COEFF_BASE + 12'h040) coeff_shadow[address[5:2]] = value[11:0];
    else if (address >= GEOMETRY_BASE && address < COEFF_BASE) begin
      int v = int'(address[7:6]);
      int i = int'(address[5:2]);
      geometry_shadow[v][i] = (i == 8) ? {24'd0, value[7:0]} : value;
    end
  endfunction

  // Register accesses go through one master process. Each call site then stays small, which keeps the
  // simulator's build fast.
  localparam int READ_ACCESS = 0;
  localparam int WRITE_ACCESS = 1;
  localparam int WRITE_AND_READ = 2;

  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
  } access_t;

  access_t access_queue [$];
  logic [33:0] access_results [$];
  longint accesses_issued = 0;
  longint accesses_finished = 0;

  initial begin : register_master
    forever begin
      access_t access;
      logic [1:0] response;
      logic [1:0] write_response;
      logic [31:0] data;
      while (access_queue.size() == 0) @(posedge lite_clk);
      access = access_queue.pop_front();
      data = '0;
      if (access.kind != READ_ACCESS && (access.address == IRQ_STATUS || access.address == IRQ_ENABLE)) begin
        irq_writes_open++;
      end
      case (access.kind)
        READ_ACCESS: begin
          lite_read(access.address, data, response);
        end
        WRITE_ACCESS: begin
          lite_write(access.address, access.data, access.strobe, response, access.address_delay,
                     access.data_delay);
          if (response == OKAY) shadow_write(access.address, access.data, access.strobe);
        end
        default: begin
          fork
            lite_write(access.address, access.data, access.strobe, write_response);
            lite_read(access.address, data, response);
          join
          if (write_response != OKAY) error("write waiting with a read failed");
          shadow_write(access.address, access.data, access.strobe);
        end
      endcase
      if (access.kind != READ_ACCESS && (access.address == IRQ_STATUS || access.address == IRQ_ENABLE)) begin
        irq_writes_open--;
      end
      access_results.push_back({response, data});
      accesses_finished++;
    end
  end

  task automatic register_access(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                 output logic [1:0] response, output logic [31:0] read_data,
                                 input int address_delay = 0, input int data_delay = 0);
    access_t access;
    longint ticket;
    access.kind = kind;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.address_delay = address_delay;
    access.data_delay = data_delay;
    access_queue.push_back(access);
    accesses_issued++;
    ticket = accesses_issued;
    while (accesses_finished < ticket) @(posedge lite_clk);
    {response, read_data} = access_results.pop_front();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [31:0] unused;
    register_access(WRITE_ACCESS, address, data, strobe, response, unused);
    if (response !== expected) begin
      error($sformatf("write 0x%08h to 0x%03h answered %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    register_access(READ_ACCESS, address, '0, '0, response, data);
    if (response !== expected) begin
      error($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected_value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected_value) begin
      error($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected_value));
    end
  endtask

  task automatic check_config_readback(string when);
    reg_expect(SHIFT, shadow_value(SHIFT), when);
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 9; i++) begin
        logic [11:0] address = GEOMETRY_BASE + 12'(64 * v + 4 * i);
        reg_expect(address, shadow_value(address), when);
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      reg_expect(COEFF_BASE + 12'(4 * k), shadow_value(COEFF_BASE + 12'(4 * k)), when);
    end
  endtask

  task automatic write_configuration();
    reg_write(SHIFT, {27'd0, shift_shadow});
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 9; i++) reg_write(GEOMETRY_BASE + 12'(64 * v + 4 * i), geometry_shadow[v][i]);
    end
    for (int k = 0; k < TAPS; k++) reg_write(COEFF_BASE + 12'(4 * k), {20'd0, coeff_shadow[k]});
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  task automatic wait_status(int bit_index, string what, longint timeout = 20000);
    logic [31:0] status;
    longint limit = cycle + timeout;
    do begin
      read_status(status);
      if (status[bit_index]) return;
      repeat (16) @(posedge clk);
    end while (cycle < limit);
    error($sformatf("%s: STATUS bit %0d not seen within %0d cycles (STATUS 0x%02h)", what, bit_index, timeout,
                    status));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Sample stream source (line hub)
  // ---------------------------------------------------------------------------------------------------------------


  beat_t hub_queue [$];
  int hub_gap_percent = 0;
  longint hub_beats_taken = 0;
  longint stalled_now = 0;
  longint stalled_longest = 0;

  // The hub drops the beats it has not yet offered. An offered beat stays until it is taken.
  task automatic hub_drop_waiting();
    @(posedge clk);
    #1;
    while (hub_queue.size() > (s_axis_tvalid ? 1 : 0)) void'(hub_queue.pop_back());
  endtask

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(hub_queue.pop_front());
      hub_beats_taken++;
    end

    // longest stretch of a presented beat that is not taken
    if (s_axis_tvalid && !s_axis_tready) begin
      stalled_now++;
      if (stalled_now > stalled_longest) stalled_longest = stalled_now;
    end
    else begin
      stalled_now = 0;
    end

    if (!s_axis_tvalid || s_axis_tready) begin
      if (hub_queue.size() != 0 && (hub_gap_percent == 0 || random_below(HUB_RANDOM, 100) >= hub_gap_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= hub_queue[0].data;
        s_axis_tuser <= hub_queue[0].tag;
        s_axis_tlast <= hub_queue[0].last;
      end
      else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end



  stimulus generator = new();

  task automatic push_view(input int samples [CHANNELS], input int tag, input int beats = 32,
                           input int last_at = 31, input int wrong_tag_beat = -1, input int wrong_tag = 0,
                           input int first_beat = 0);
    generator.view_beats(hub_queue, samples, tag, beats, last_at, wrong_tag_beat, wrong_tag, first_beat);
  endtask

  task automatic push_line(int patterns [4], int seed, int values [4] = '{0, 0, 0, 0});
    generator.line_beats(hub_queue, patterns, seed, values);
  endtask

  // The first beats after a start or a recovery are only there to realign ingress
  task automatic push_realign_beats(int from_beat);
    generator.realign_beats(hub_queue, from_beat);
  endtask

  function automatic void make_samples(int pattern, int seed, ref int samples [CHANNELS], input int value = 0);
    generator.make_samples(pattern, seed, samples, value);
  endfunction

  function automatic int choose_shift(int patterns [4], int first_seed, int lines);
    return generator.choose_shift(coeff_shadow, geometry_shadow, patterns, first_seed, lines);
  endfunction

  task automatic wait_hub_drained(string what, longint timeout = 100000);
    longint limit = cycle + timeout;
    while ((hub_queue.size() != 0 || s_axis_tvalid) && cycle < limit) @(posedge clk);
    if (hub_queue.size() != 0) begin
      error($sformatf("%s: %0d sample beats still waiting after %0d cycles", what, hub_queue.size(), timeout));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Model of ingress and of the band, fed with the beats taken at the port
  // ---------------------------------------------------------------------------------------------------------------

  typedef enum int {
    M_IDLE,
    M_REALIGN,
    M_ALIGNED
  } model_state_t;

  model_state_t model_state = M_IDLE;
  bit realign_strict = 1'b0;
  bit stop_pending = 1'b0;
  bit recovering = 1'b0;
  longint framing_cycle = 0;
  int beat_count = 0;
  int line_number = 0;
  int view_samples [CHANNELS];
  slice_model down_slice;
  slice_model up_slice;
  bit down_pushed = 1'b0;
  int sink_beat = 0;
  slice_model last_pushed_slice;
  expected_slice expected_queue [$];
  bit must_before_push = 1'b0;

  // since the last start
  longint model_line_count = 0;
  longint model_updates = 0;
  bit updates_exact = 1'b1;
  longint model_framing_errors = 0;
  bit must_saturate = 1'b0;
  bit may_saturate = 1'b0;
  longint line_first_cycle [$];
  longint start_cycle = 0;
  longint first_taken_cycle = -1;
  longint last_taken_cycle = 0;
  filter_cases_t view_cases [4];
  int lines_started_total = 0;

  function automatic void model_start();
    if (expected_queue.size() != 0) begin
      error($sformatf("start with %0d expected slices not yet retired", expected_queue.size()));
      expected_queue.delete();
    end
    core_quiet = 1'b0;
    start_response_due = 1'b1;
    start_response_cycle = -1;
    model_state = M_REALIGN;
    realign_strict = 1'b0;
    stop_pending = 1'b0;
    recovering = 1'b0;
    beat_count = 0;
    line_number = 0;
    down_slice = null;
    up_slice = null;
    model_line_count = 0;

    // No lane requests from IDLE until the start has cleared the counters, so the count can restart here
    probe_lane_request_cycles = 0;

    model_updates = 0;
    updates_exact = 1'b1;
    model_framing_errors = 0;
    must_saturate = 1'b0;
    may_saturate = 1'b0;
    line_first_cycle.delete();
    start_cycle = cycle;
    first_taken_cycle = -1;
  endfunction

  function automatic void model_stop();
    realign_strict = 1'b0;
    if (model_state == M_ALIGNED && beat_count != 0) begin
      stop_pending = 1'b1;
    end
    else begin
      model_state = M_IDLE;
    end
  endfunction

  // A stop on its way to the engine while ingress realigns. Beats may still be discarded until it arrives,
  // and the port may stop taking them at any time.
  function automatic void model_stop_requested();
    realign_strict = 1'b0;
    if (model_state == M_REALIGN) stop_pending = 1'b1;
  endfunction

  function automatic void model_core_reset();
    model_state = M_IDLE;
    realign_strict = 1'b0;
    stop_pending = 1'b0;
    recovering = 1'b0;
    down_slice = null;
    up_slice = null;
    expected_queue.delete();
  endfunction

  // Saturation flags of a slice that leaves the band, by retirement or otherwise
  function automatic void book_saturation(slice_model slice, bit certain);
    bit must = 1'b0;
    bit may = 1'b0;
    if (slice == null) return;
    slice.saturation(must, may);
    if (certain && must) must_saturate = 1'b1;
    if (may) may_saturate = 1'b1;
  endfunction

  function automatic void model_line_start();
    if (recovering) begin
      if (cycle - framing_cycle < 1024) begin
        error($sformatf("line 0 after a framing error taken %0d cycles after the error, before both halves can be cleared",
                        cycle - framing_cycle));
      end
      recovering = 1'b0;
    end
    line_first_cycle.push_back(cycle);
    model_line_count++;
    lines_started_total++;
    if (line_number == 0 || up_slice == null) begin
      down_slice = new($sformatf("slice of line %0d (tags 0 and 1 only)", line_number));
    end
    else begin
      down_slice = up_slice;
      down_slice.label = $sformatf("slice of line %0d", line_number);
    end
    up_slice = new("");
    down_pushed = 1'b0;
  endfunction

  function automatic void model_view_done(int view);
    int filtered [CHANNELS];
    slice_model target = (view < 2) ? down_slice : up_slice;
    arithmetic::ramp_filter(coeff_shadow, view_samples, filtered, view_cases[view]);
    model_updates += arithmetic::backproject_view(target, geometry_shadow[view], filtered);
    if (view == 1) begin
      expected_slice slice = new();
      down_slice.expected_voxels(int'(shift_shadow), slice.low, slice.high);
      slice.label = down_slice.label;
      slice.optional = 1'b0;
      expected_queue.push_back(slice);
      last_pushed_slice = down_slice;
      must_before_push = must_saturate;
      book_saturation(down_slice, 1'b1);
      down_pushed = 1'b1;
    end
  endfunction

  // After an error in a tag 2 or 3 view, the slice that the line's tag 1 view completed comes out only if
  // its rays had all been handed to lanes, which the ports do not show. It is certain once it has begun to
  // leave.
  function automatic void model_framing_error(string what, int view);
    model_framing_errors++;
    framing_cycle = cycle;
    recovering = 1'b1;
    updates_exact = 1'b0;
    if (view >= 2 && down_pushed && expected_queue.size() != 0 && !(expected_queue.size() == 1 && sink_beat > 0))
    begin
      expected_queue[$].optional = 1'b1;
      expected_queue[$].label = {expected_queue[$].label, ", optional"};
      must_saturate = must_before_push;
    end
    if (!down_pushed) book_saturation(down_slice, 1'b0);
    book_saturation(up_slice, 1'b0);
    down_slice = null;
    up_slice = null;

    // an error while a stop waits for the end of the line ends the line at once
    model_state = stop_pending ? M_IDLE : M_REALIGN;
    realign_strict = !stop_pending;
    stop_pending = 1'b0;
    irq_event(FRAMING_IRQ);
    $display("NOTE cycle %0d: framing error expected (%s, line %0d beat %0d)", cycle, what, line_number, beat_count);
  endfunction

  function automatic void model_take_beat(logic [63:0] data, logic [1:0] tag, logic last);
    if (first_taken_cycle < 0) first_taken_cycle = cycle;
    last_taken_cycle = cycle;
    case (model_state)
      M_IDLE: begin
        error("sample beat taken while the engine must take none");
      end
      M_REALIGN: begin
        realign_strict = !stop_pending;
        if (last && tag == 2'd3) begin
          model_state = M_ALIGNED;
          beat_count = 0;
          line_number = 0;
          realign_strict = 1'b0;
        end
      end
      M_ALIGNED: begin
        int view = beat_count / 32;
        int index = beat_count % 32;
        if (tag != 2'(view)) begin
          model_framing_error($sformatf("tag %0d in view %0d", tag, view), view);
        end
        else if (last != (index == 31)) begin
          model_framing_error(last ? "tlast before beat 31" : "no tlast on beat 31", view);
        end
        else begin
          if (beat_count == 0) model_line_start();
          for (int i = 0; i < 4; i++) view_samples[4 * index + i] = int'(data[16 * i +: 16]);
          if (index == 31) model_view_done(view);
          beat_count++;
          if (beat_count == 128) begin
            beat_count = 0;
            line_number++;
            if (stop_pending) begin
              model_state = M_IDLE;
              stop_pending = 1'b0;
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin
    if (monitors_on) begin
      if (s_axis_tvalid && s_axis_tready) begin
        model_take_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      end
      else if (s_axis_tvalid && !s_axis_tready && model_state == M_REALIGN && realign_strict && rst_n) begin
        error("s_axis_tready low while ingress discards beats to realign");
        realign_strict = 1'b0;
      end
    end
  end

  // Saturation flag as the model sees it now, counting the slices still in the band
  function automatic void saturation_now(ref bit must, ref bit may);
    bit slice_must = 1'b0;
    bit slice_may = 1'b0;
    must = must_saturate;
    may = may_saturate;
    if (down_slice != null && !down_pushed) down_slice.saturation(slice_must, slice_may);
    if (up_slice != null) up_slice.saturation(slice_must, slice_may);
    must |= slice_must;
    may |= slice_may;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Slice stream sink and scoreboard
  // ---------------------------------------------------------------------------------------------------------------

  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  longint slices_received = 0;
  longint slices_received_total = 0;
  longint slice_end_cycle = 0;
  longint voxels_known = 0;
  longint voxels_visible = 0;
  longint voxels_at_top = 0;
  logic [128:0] held_beat;
  bit beat_was_held = 1'b0;
  logic [127:0] received_beats [512];

  // expected slice beats from a file, compared in order when loaded
  logic [127:0] file_beats [$];
  int file_slices_compared = 0;

  function automatic int voxel_seen(int index);
    int beat = (index / SIZE) * 8 + (index % SIZE) / 8;
    return int'(received_beats[beat][16 * (index % 8) +: 16]);
  endfunction

  function automatic int slice_mismatches(expected_slice slice, bit report);
    int count = 0;
    for (int index = 0; index < VOXELS; index++) begin
      int seen = voxel_seen(index);
      if (seen < slice.low[index] || seen > slice.high[index]) begin
        count++;
        if (report && count <= 4) begin
          if (slice.low[index] == slice.high[index]) begin
            error($sformatf("%s: voxel (%0d, %0d) is %0d, expected %0d", slice.label, index % SIZE, index / SIZE,
                            seen, slice.low[index]));
          end
          else begin
            error($sformatf("%s: voxel (%0d, %0d) is %0d, expected %0d to %0d", slice.label, index % SIZE,
                            index / SIZE, seen, slice.low[index], slice.high[index]));
          end
        end
      end
    end
    if (report && count > 4) error($sformatf("%s: %0d voxels wrong in all", slice.label, count));
    return count;
  endfunction

  // Every beat must match the file's slice bit for bit, and the file must agree with the testbench's own model.
  // The file holds one order of arrival, so its workload must leave no voxel to the order.
  function automatic void compare_file_slice(expected_slice slice);
    int first = 512 * file_slices_compared;
    int wrong = 0;
    if (file_beats.size() < first + 512) begin
      error($sformatf("%s: the slice file has no slice %0d", slice.label, file_slices_compared));
      return;
    end
    if (slice.low != slice.high) begin
      error($sformatf("%s: a voxel of the file's workload depends on the order", slice.label));
    end
    for (int b = 0; b < 512; b++) begin
      logic [127:0] expected = file_beats[first + b];
      if (received_beats[b] != expected) begin
        wrong++;
        if (wrong <= 4) error($sformatf("%s, beat %0d: 0x%032h, the slice file holds 0x%032h", slice.label, b,
                                        received_beats[b], expected));
      end
      for (int i = 0; i < 8; i++) begin
        int index = (b / 8) * SIZE + 8 * (b % 8) + i;
        int value = int'(expected[16 * i +: 16]);
        if (value != slice.low[index]) begin
          error($sformatf("%s: the slice file and the testbench model differ at voxel (%0d, %0d): %0d and %0d",
                          slice.label, index % SIZE, index / SIZE, value, slice.low[index]));
        end
      end
    end
    file_slices_compared++;
  endfunction

  // A slice is judged when its last beat has left. An optional slice that does not match was not retired,
  // and the slice after it is tried instead.
  function automatic void judge_slice();
    expected_slice slice;
    int wrong;
    if (expected_queue.size() == 0) begin
      error("slice on m_axis with no slice expected");
      return;
    end
    while (expected_queue.size() > 1 && expected_queue[0].optional && slice_mismatches(expected_queue[0], 1'b0) != 0)
    begin
      $display("NOTE cycle %0d: %s was not retired", cycle, expected_queue[0].label);
      void'(expected_queue.pop_front());
    end
    slice = expected_queue.pop_front();
    wrong = slice_mismatches(slice, 1'b1);
    for (int index = 0; index < VOXELS; index++) begin
      if (slice.low[index] != slice.high[index]) continue;
      voxels_known++;
      if (slice.low[index] > 0 && slice.low[index] < 65535) voxels_visible++;
      if (slice.low[index] == 65535) voxels_at_top++;
    end
    if (file_beats.size() != 0) compare_file_slice(slice);
    $display("NOTE cycle %0d: %s received, %0d voxels wrong", cycle, slice.label, wrong);
  endfunction

  function automatic void sink_take(logic [127:0] data, logic last);
    received_beats[sink_beat] = data;
    if (last != (sink_beat == 511)) begin
      error($sformatf("m_axis_tlast is %0d on beat %0d of a slice", last, sink_beat));
    end
    sink_beat++;
    if (sink_beat == 512) begin
      sink_beat = 0;
      slices_received++;
      slices_received_total++;
      slice_end_cycle = cycle;
      irq_event(SLICE_IRQ);
      judge_slice();
    end
  endfunction

  // A stop lets every started retirement finish, so each slice that must come out has begun to leave when the
  // engine is idle. Optional slices still waiting then were not retired.
  function automatic void check_slices_left(string what);
    drop_optional_slices();
    foreach (expected_queue[i]) begin
      if (!expected_queue[i].optional && (i > 0 || sink_beat == 0)) begin
        error($sformatf("%s: engine idle before %s began to leave", what, expected_queue[i].label));
        break;
      end
    end
  endfunction

  // Optional slices still waiting when the engine is idle were not retired
  function automatic void drop_optional_slices();
    while (expected_queue.size() != 0 && expected_queue[0].optional && sink_beat == 0) begin
      $display("NOTE cycle %0d: %s was not retired", cycle, expected_queue[0].label);
      void'(expected_queue.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (monitors_on && rst_n) begin
      if (beat_was_held && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == held_beat)) begin
        error("m_axis beat changed or withdrawn before it was taken");
      end
      if (m_axis_tvalid && m_axis_tready) sink_take(m_axis_tdata, m_axis_tlast);
      beat_was_held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tdata};
    end
    else begin
      beat_was_held = 1'b0;
    end
    m_axis_tready <= !sink_hold && (sink_ready_percent >= 100 || random_below(SINK_RANDOM, 100) < sink_ready_percent);
  end

  // irq rising edges, for the latency from the event
  bit irq_previous = 1'b0;
  longint irq_rise_cycle = -1;

  // An enabled event must raise irq within four clk cycles. A window in which the bench accessed IRQ_STATUS
  // or IRQ_ENABLE is not judged, since a clear may have come first.
  always @(posedge clk) begin
    if (monitors_on && rst_n) begin
      if (irq && !irq_previous) irq_rise_cycle = cycle;
      irq_previous = irq;
      if (irq_writes_open != 0) irq_write_busy_cycle = cycle;
      while (irq_deadlines.size() != 0 && (irq ? irq_deadlines[0] - 5 < cycle : irq_deadlines[0] <= cycle)) begin
        if (!irq && irq_write_busy_cycle < irq_deadlines[0] - 5) begin
          error($sformatf("irq still low 4 cycles after an enabled event at cycle %0d", irq_deadlines[0] - 5));
        end
        void'(irq_deadlines.pop_front());
      end
    end
    else begin
      irq_deadlines.delete();
    end
  end

  task automatic wait_slices(longint count, string what, longint timeout = 100000);
    longint limit = cycle + timeout;
    while (slices_received < count && cycle < limit) @(posedge clk);
    if (slices_received < count) begin
      error($sformatf("%s: %0d slices received, expected %0d within %0d cycles", what, slices_received, count,
                      timeout));
    end
  endtask

  // Waits until every slice that must come out has left
  task automatic wait_certain_slices(string what, longint timeout = 40000);
    longint limit = cycle + timeout;
    int certain;
    do begin
      @(posedge clk);
      certain = 0;
      foreach (expected_queue[i]) if (!expected_queue[i].optional) certain = i + 1;
    end while ((certain != 0 || sink_beat != 0) && cycle < limit);
    if (certain != 0) error($sformatf("%s: %0d slices still expected after %0d cycles", what, certain, timeout));
  endtask

  // Waits until the last slice that the model expects has begun to leave
  task automatic wait_last_slice_started(string what, longint timeout = 40000);
    longint limit = cycle + timeout;
    while ((expected_queue.size() > 1 || (expected_queue.size() == 1 && sink_beat == 0)) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) error($sformatf("%s: the last slice did not start within %0d cycles", what, timeout));
  endtask

  // Waits until slice number index (from 0 after the start) has begun to leave
  task automatic wait_slice_started(longint index, string what, longint timeout = 40000);
    longint limit = cycle + timeout;
    while (!(slices_received > index || (slices_received == index && sink_beat > 0)) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) error($sformatf("%s: slice %0d did not start within %0d cycles", what, index, timeout));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets and engine control
  // ---------------------------------------------------------------------------------------------------------------

  // The core reset clears the model at once, since the design drops everything in flight
  always @(negedge rst_n) begin
    core_quiet = 1'b1;
    core_quiet_reported = 1'b0;
    start_response_due = 1'b0;
    start_response_cycle = -1;
    if (monitors_on) begin
      model_core_reset();
      sink_beat = 0;
      beat_was_held = 1'b0;
      #1;
      if (s_axis_tready !== 1'b0) error("s_axis_tready not low at once after rst_n fell");
      if (m_axis_tvalid !== 1'b0) error("m_axis_tvalid not low at once after rst_n fell");
    end
  end

  // The engine leaves INIT at most 1,040 cycles after rst_n ends or after the response to a start, and
  // s_axis_tready stays low for the first 1,024 of them. After a start, s_axis_tready rises as the engine
  // enters RUNNING, because ingress then realigns and takes every beat.
  localparam int CLEAR_CYCLES = 1024;
  localparam int INIT_CYCLES_MAX = 1040;
  bit init_tready_reported = 1'b0;

  always @(negedge clk) begin
    if (monitors_on && rst_n) begin
      longint since_reset;
      longint since_start;
      since_reset = cycle - core_reset_end_cycle;
      since_start = cycle - start_response_cycle;
      if (core_high_edges < 2) init_tready_reported = 1'b0;
      if (core_high_edges >= 2 && since_reset < CLEAR_CYCLES && s_axis_tready !== 1'b0 && !init_tready_reported) begin
        error($sformatf("s_axis_tready %b %0d cycles after rst_n ended, during the clear", s_axis_tready,
                        since_reset));
        init_tready_reported = 1'b1;
      end
      if (start_response_cycle >= 0 && since_start >= 0) begin
        if (s_axis_tready !== 1'b0) begin
          if (since_start < CLEAR_CYCLES) begin
            error($sformatf("s_axis_tready %b %0d cycles after the response to a start, during the clear",
                            s_axis_tready, since_start));
          end
          $display("NOTE cycle %0d: s_axis_tready rose %0d cycles after the response to a start", cycle, since_start);
          start_response_cycle = -1;
        end
        else if (since_start >= INIT_CYCLES_MAX) begin
          error($sformatf("s_axis_tready still low %0d cycles after the response to a start", since_start));
          start_response_cycle = -1;
        end
      end
    end
  end

  // A STATUS read shows the state of one cycle from the edge that took it to the edge that raised its
  // response. A read taken at edge 1,041 after the end of rst_n or later that still shows INIT proves a late
  // exit, and one answered by that edge that shows IDLE proves an exit in time. The last read before the edge
  // is held back so that its response comes just in time.
  task automatic wait_init_after_reset(string what);
    logic [31:0] status;
    longint limit = core_reset_end_cycle + INIT_CYCLES_MAX + 1;
    longint init_seen_cycle = core_reset_end_cycle;
    longint issued = 0;
    longint lead = 0;
    do begin
      @(posedge lite_clk);
      #1;
      if (lead > 0 && cycle + lead <= limit && cycle + 2 * lead + 8 > limit) begin
        while (cycle + lead + 2 <= limit) begin
          @(posedge lite_clk);
          #1;
        end
      end
      issued = cycle;
      read_status(status);
      lead = read_response_rise_cycle - issued;
      if (status[INIT_BIT]) init_seen_cycle = read_taken_cycle;
    end while (status[INIT_BIT] && read_taken_cycle < limit);

    if (status[INIT_BIT]) begin
      error($sformatf("%s: STATUS 0x%02h in a read taken %0d cycles after rst_n ended, INIT left within %0d expected",
                      what, status, read_taken_cycle - core_reset_end_cycle, INIT_CYCLES_MAX));
      wait_status(IDLE_BIT, what, 3000);
    end
    else if (read_response_rise_cycle > limit) begin
      error($sformatf("%s: INIT left %0d to %0d cycles after rst_n ended, which the reads cannot place against %0d",
                      what, init_seen_cycle - core_reset_end_cycle, read_response_rise_cycle - 1 - core_reset_end_cycle,
                      INIT_CYCLES_MAX));
    end
    else begin
      $display("NOTE cycle %0d: %s: INIT left %0d to %0d cycles after rst_n ended", cycle, what,
               init_seen_cycle - core_reset_end_cycle, read_response_rise_cycle - 1 - core_reset_end_cycle);
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    monitors_on = 1'b1;
    repeat (6) @(posedge clk);
    if (s_axis_tready !== 1'b0) error("s_axis_tready not low in reset");
    if (m_axis_tvalid !== 1'b0) error("m_axis_tvalid not low in reset");
    if (irq !== 1'b0) error("irq not low in reset");
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
      error("register port ready in reset");
    end
    @(posedge lite_clk);
    #1;
    release_reset(1'b1, 1'b1);
    clear_shadow();
    read_id_at_reset_end("ID read offered as both resets were released");
    check_taken_edge(read_taken_edge, 4, "ID read offered as both resets were released");
    wait_engine_ready();
  endtask

  // A read offered at the end of a reset must be taken at the first lite_clk edge that the slave allows. In the
  // first four clk cycles of rst_n the slave may still take it, and answers it with SLVERR, so it is offered again.
  task automatic read_at_reset_end(logic [11:0] address, output logic [31:0] value, input string what);
    logic [1:0] response;
    int checks = first_edge_checks;
    lite_read(address, value, response);
    if (taken_in_core_reset && response == SLVERR) begin
      $display("NOTE: %s: read taken as rst_n fell, offered again", what);
      lite_read(address, value, response);
    end
    if (response != OKAY) error($sformatf("%s: answered %0d", what, response));
    if (first_edge_checks != checks + 1) error($sformatf("%s: not offered at the first edge allowed", what));
  endtask

  task automatic read_id_at_reset_end(string what);
    logic [31:0] value;
    read_at_reset_end(ID, value, what);
    if (value != ID_VALUE) error($sformatf("%s: ID read 0x%08h", what, value));
  endtask

  // After rst_n the engine clears the band in INIT and then waits in IDLE
  task automatic wait_engine_ready();
    logic [31:0] status;
    reg_expect(ID, ID_VALUE, "ID after reset");
    read_status(status);
    if (status[6:0] != 7'b000_1000) error($sformatf("STATUS 0x%02h after reset, expected INIT alone", status));
    wait_init_after_reset("INIT after reset");
    read_status(status);
    if (status[6:0] != 7'b000_0001) error($sformatf("STATUS 0x%02h after INIT, expected IDLE alone", status));
  endtask

  task automatic start_engine();
    logic [31:0] status;
    model_start();
    reg_write(CTRL, 32'h1);
    slices_received = 0;
    wait_status(RUNNING_BIT, "start");
  endtask

  task automatic stop_engine(string what);
    logic [31:0] value;
    model_stop();
    reg_write(CTRL, 32'h2);
    wait_status(IDLE_BIT, what, 60000);
    check_slices_left(what);
    if (model_state != M_IDLE) begin
      error($sformatf("%s: engine idle before the model finished the line", what));
      model_state = M_IDLE;
    end
    reg_read(IRQ_STATUS, value);
    if (!value[STOPPED_IRQ]) error($sformatf("%s: IRQ_STATUS.STOPPED not set after the stop", what));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Counters and flags against the model
  // ---------------------------------------------------------------------------------------------------------------

  task automatic check_saturated(string what);
    logic [31:0] status;
    bit must;
    bit may;
    saturation_now(must, may);
    read_status(status);
    if (must && !status[SATURATED_BIT]) error($sformatf("%s: STATUS.SATURATED clear, a voxel must saturate", what));
    if (!may && status[SATURATED_BIT]) error($sformatf("%s: STATUS.SATURATED set, no voxel can saturate", what));
  endtask

  function automatic longint line_interval_max(int from_line);
    longint longest = 0;
    for (int i = from_line + 1; i < line_first_cycle.size(); i++) begin
      if (line_first_cycle[i] - line_first_cycle[i - 1] > longest) longest = line_first_cycle[i] - line_first_cycle[i - 1];
    end
    return longest;
  endfunction

  // The request flags of the lanes' queues, counted by the checkers in RTL runs, must give LANE_REQUEST_CYCLES.
  // The register takes two cycles to add a cycle's count, so no lane may have requested just before the read.
  task automatic read_lane_request_cycles(string what, output logic [31:0] requests);
    longint counted = probe_lane_request_cycles;
    realtime quiet_since = $realtime - 3.0 * period_ns;
    reg_read(LANE_REQUEST_CYCLES, requests);
    if (!probes_present()) return;
    request_checks++;
    if (probe_lane_request_cycles != counted || probe_request_time > quiet_since) begin
      error($sformatf("%s: lanes requested while LANE_REQUEST_CYCLES was read, so the count cannot be compared", what));
    end
    else if (32'(counted > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : counted) != requests) begin
      error($sformatf("%s: LANE_REQUEST_CYCLES %0d, the lanes' request flags give %0d lane-cycles", what, requests,
                      counted));
    end
  endtask

  // Called in IDLE after a stop, when every counter is still
  task automatic check_counters(string what, longint stop_done_cycle);
    logic [31:0] value;
    logic [31:0] grants;
    logic [31:0] requests;
    logic [31:0] cycles;
    int count = line_first_cycle.size();

    reg_expect(LINE_COUNT, 32'(model_line_count), {what, ": LINE_COUNT"});
    reg_expect(SLICES_RETIRED, 32'(slices_received), {what, ": SLICES_RETIRED"});
    reg_expect(FRAMING_ERRORS, 32'(model_framing_errors), {what, ": FRAMING_ERRORS"});
    if (updates_exact) reg_expect(UPDATES, 32'(model_updates), {what, ": UPDATES"});
    reg_read(GRANTS, grants);
    reg_read(UPDATES, value);
    if (grants != value) error($sformatf("%s: GRANTS %0d differs from UPDATES %0d", what, grants, value));
    read_lane_request_cycles(what, requests);
    if (requests < grants) error($sformatf("%s: LANE_REQUEST_CYCLES %0d below GRANTS %0d", what, requests, grants));
    if (count >= 2) begin
      reg_expect(LINE_CYCLES_LAST, 32'(line_first_cycle[count - 1] - line_first_cycle[count - 2]),
                 {what, ": LINE_CYCLES_LAST"});
      reg_expect(LINE_CYCLES_MAX, 32'(line_interval_max(0)), {what, ": LINE_CYCLES_MAX"});
    end

    // CYCLES covers at least the beats taken, unless a recovery took some of them, and at most the time from
    // the start to idle
    reg_read(CYCLES, cycles);
    if (first_taken_cycle >= 0 && model_framing_errors == 0 && cycles < 32'(last_taken_cycle - first_taken_cycle)) begin
      error($sformatf("%s: CYCLES %0d shorter than the span of taken beats %0d", what, cycles,
                      last_taken_cycle - first_taken_cycle));
    end
    if (cycles > 32'(stop_done_cycle - start_cycle)) begin
      error($sformatf("%s: CYCLES %0d longer than start to idle %0d", what, cycles, stop_done_cycle - start_cycle));
    end
    if (requests > 32'(10 * longint'(cycles))) error($sformatf("%s: LANE_REQUEST_CYCLES %0d too large", what, requests));
    reg_read(RETIRE_HOLD_CYCLES, value);
    if (value > 8 * cycles) error($sformatf("%s: RETIRE_HOLD_CYCLES %0d above 8 x CYCLES", what, value));
    $display("NOTE: %s: LANE_REQUEST_CYCLES %0d, RETIRE_HOLD_CYCLES %0d", what, requests, value);
    check_saturated(what);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Sample data and geometry
  // ---------------------------------------------------------------------------------------------------------------



  function automatic logic [31:0] fixed(real value);
    return 32'($rtoi(value * 65536.0));
  endfunction

  function automatic void set_view(int v, real source_x, real source_y, real arm_x, real arm_y, real step0_x,
                                   real step0_y, real step1_x = 0.0, real step1_y = 0.0, int corner = 128);
    geometry_shadow[v][0] = fixed(source_x);
    geometry_shadow[v][1] = fixed(source_y);
    geometry_shadow[v][2] = fixed(arm_x);
    geometry_shadow[v][3] = fixed(arm_y);
    geometry_shadow[v][4] = fixed(step0_x);
    geometry_shadow[v][5] = fixed(step0_y);
    geometry_shadow[v][6] = fixed(step1_x);
    geometry_shadow[v][7] = fixed(step1_y);
    geometry_shadow[v][8] = 32'(corner);
  endfunction

  // Every ray of this view meets its source, so the view is skipped
  function automatic void set_view_skipped(int v);
    set_view(v, 10.0, 10.0, 10.0, 10.0, 0.0, 0.0);
  endfunction

  function automatic void set_fan_below(int v);
    set_view(v, 31.5, -300.0, -16.125, 200.0, 0.75, 0.0);
  endfunction

  function automatic void set_fan_left(int v);
    set_view(v, -300.0, 31.5, 200.0, -16.125, 0.0, 0.75);
  endfunction

  // Ramp filter taps for the half-channel offsets 15.5 down to 0.5, in Q1.11, with no gain at zero frequency
  function automatic void set_ramp_coefficients();
    int taps [TAPS] = '{-5, -6, -6, -7, -9, -11, -13, -16, -21, -28, -38, -57, -95, -186, -516, 1014};
    for (int k = 0; k < TAPS; k++) coeff_shadow[k] = 12'(taps[k]);
  endfunction

  function automatic void set_simple_geometry();
    set_fan_below(0);
    set_view_skipped(1);
    set_fan_left(2);
    set_view_skipped(3);
    set_ramp_coefficients();
  endfunction


  // Register case file: one "0xOFFSET 0xVALUE NAME" row per register, # starts a comment
  task automatic load_case(string path);
    int file;
    string text;
    int rows = 0;
    bit seen [1024];
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open the register case %s", path));
      return;
    end
    while (!$feof(file)) begin
      int offset;
      int value;
      string name;
      if ($fgets(text, file) == 0) break;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      if ($sscanf(text, "0x%h 0x%h %s", offset, value, name) != 3) begin
        error($sformatf("%s: unreadable row: %s", path, text));
        continue;
      end
      if (!is_config_address(12'(offset))) begin
        error($sformatf("%s: 0x%03h is not a configuration register", path, offset));
        continue;
      end
      shadow_write(12'(offset), 32'(value), 4'hF);
      seen[offset / 4] = 1'b1;
      rows++;
    end
    $fclose(file);
    for (int a = 0; a < 1024; a++) begin
      if (is_config_address(12'(4 * a)) && !seen[a]) error($sformatf("%s: register 0x%03h missing", path, 4 * a));
    end
    $display("NOTE: %0d registers read from %s", rows, path);
  endtask

  // Sample beats of the reference model, one "TAG TLAST DATA" row per beat (hex), onto the hub queue
  task automatic load_beats(string path);
    int file;
    string text;
    int rows = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open the beat file %s", path));
      return;
    end
    while ($fgets(text, file) != 0) begin
      int tag;
      int last;
      logic [63:0] data;
      beat_t beat;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      if ($sscanf(text, "%d %d %h", tag, last, data) != 3 || tag > 3 || last > 1) begin
        error($sformatf("%s: unreadable row: %s", path, text));
        continue;
      end
      beat.data = data;
      beat.tag = 2'(tag);
      beat.last = last[0];
      hub_queue.push_back(beat);
      rows++;
    end
    $fclose(file);
    if (rows == 0) error($sformatf("%s holds no beat", path));
    $display("NOTE: %0d sample beats read from %s", rows, path);
  endtask

  // Expected slice beats of the reference model, one "TLAST DATA" row per beat (hex)
  task automatic load_slices(string path);
    int file;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open the slice file %s", path));
      return;
    end
    file_beats.delete();
    file_slices_compared = 0;
    while ($fgets(text, file) != 0) begin
      int last;
      logic [127:0] data;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      if ($sscanf(text, "%d %h", last, data) != 2 || last != ((file_beats.size() % 512) == 511)) begin
        error($sformatf("%s: unreadable row or tlast out of place: %s", path, text));
        continue;
      end
      file_beats.push_back(data);
    end
    $fclose(file);
    if (file_beats.size() == 0 || file_beats.size() % 512 != 0) begin
      error($sformatf("%s holds %0d beats, not whole slices", path, file_beats.size()));
    end
    $display("NOTE: %0d slices read from %s", file_beats.size() / 512, path);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------------------------------

  `include "backprojector_tb_runs.svh"

  initial begin
    int seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      error("no +test=NAME given");
      finish_bench();
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state[HUB_RANDOM] ^= 32'(seed) * 32'h85EB_CA6B;
      random_state[SINK_RANDOM] ^= 32'(seed) * 32'hC2B2_AE35;
    end
    clear_shadow();
    case (test_name)
      "workload": run_workload();
      "filter": run_filter();
      "geometry": run_geometry();
      "saturation": run_saturation();
      "stalls": run_stalls();
      "framing": run_framing();
      "control": run_control();
      "reset_core": run_reset_core();
      "reset_lite": run_reset_lite();
      "model": run_model();
      "retire": run_retire();
      "drain": run_drain();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    drop_optional_slices();
    if (expected_queue.size() != 0) error($sformatf("%0d expected slices never left", expected_queue.size()));
    if (sink_beat != 0) error($sformatf("run ended inside a slice, at beat %0d", sink_beat));
    finish_bench();
  end

endmodule
