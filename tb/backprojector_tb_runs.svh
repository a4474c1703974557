// Runs of the backprojector testbench, one task per +test=NAME

  // Sustained run on the four-view fan-beam geometry, with the slice stream always ready
  task automatic run_workload();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    string path = "tests/cases/workload_geometry.txt";
    int lines = 8;
    logic [31:0] grants;
    logic [31:0] requests;
    logic [31:0] longest;
    watchdog_cycles = 150000;
    void'($value$plusargs("case=%s", path));
    power_on_reset();
    load_case(path);
    shift_shadow = 5'(choose_shift(patterns, 100, 3));
    $display("NOTE: SHIFT %0d for the workload samples", shift_shadow);
    write_configuration();
    check_config_readback("workload configuration");
    start_engine();

    // the hub is mid-line when the engine starts
    push_realign_beats(88);
    for (int n = 0; n < lines; n++) push_line(patterns, 100 + n);
    wait_hub_drained("workload lines", 130000);
    wait_slices(lines, "workload slices", 20000);
    stop_engine("stop after the workload");
    check_counters("workload", cycle);

    reg_read(GRANTS, grants);
    reg_read(LANE_REQUEST_CYCLES, requests);
    reg_read(LINE_CYCLES_MAX, longest);
    $display("NOTE: GRANTS %0d, LANE_REQUEST_CYCLES %0d, LINE_CYCLES_MAX %0d", grants, requests, longest);
    $display("FIGURE line_cycles %0d", line_interval_max(1));
    $display("FIGURE grants_per_lane %0.3f", (requests == 0) ? 0.0 : real'(grants) / real'(requests));
  endtask

  // Filter cases seen through the slice: the pattern goes in tag 0, and tag 2 lays a bias of full-scale
  // samples along the same rays so that negative filter outputs stay above the clamp at zero
  task automatic run_filter();
    int tag0_patterns [5] = '{SMOOTH, IMPULSES, SPARSE_SMALL, BLOCKS, NOISE};
    int taps [TAPS] = '{2047, -2048, 1500, 5, -7, 900, -100, 0, 333, -333, 1, -1, 1200, -1024, -600, 1024};
    watchdog_cycles = 100000;
    power_on_reset();
    set_fan_below(0);
    set_view_skipped(1);
    set_fan_below(2);
    set_view_skipped(3);
    for (int k = 0; k < TAPS; k++) coeff_shadow[k] = 12'(taps[k]);
    shift_shadow = 5'd10;
    write_configuration();
    start_engine();

    push_realign_beats(127);
    for (int n = 0; n < 5; n++) begin
      push_line('{tag0_patterns[n], NOISE, CONSTANT, NOISE}, 200 + n, '{0, 0, 65535, 0});
    end
    wait_hub_drained("filter lines", 80000);
    wait_slices(5, "filter slices");
    stop_engine("stop after the filter lines");
    check_counters("filter", cycle);

    if (view_cases[0].ties_positive == 0) error("filter run reached no positive rounding tie");
    if (view_cases[0].ties_negative == 0) error("filter run reached no negative rounding tie");
    if (view_cases[0].saturated_positive == 0) error("filter run reached no positive saturation");
    if (view_cases[0].saturated_negative == 0) error("filter run reached no negative saturation");
    $display("NOTE: filter cases in tag 0: ties %0d/%0d, saturations %0d/%0d", view_cases[0].ties_positive,
             view_cases[0].ties_negative, view_cases[0].saturated_positive, view_cases[0].saturated_negative);
    if (voxels_visible * 2 < voxels_known) begin
      error($sformatf("only %0d of %0d voxels between the clamps", voxels_visible, voxels_known));
    end
  endtask

  // One view per geometric case. Line 1 feeds zeros to tags 0 and 1, so the slice retired in line 1 holds only
  // the single lit channel of view 2, whose ray to t = 64 is the column x = 32.
  task automatic run_geometry();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    watchdog_cycles = 80000;
    power_on_reset();

    // L-shaped arm, rays on both sides of 45 degrees
    set_view(0, -20.25, -18.5, -6.0, 90.0, 1.5, 0.0, 0.0, -1.5, 64);

    // fan around slope -1, channel 64 exactly on it
    set_view(1, -30.0, 94.0, 71.1875, -54.8125, 0.375, 0.375);

    // symmetric about the column x = 32
    set_view(2, 32.0, -100.0, 0.0, 150.0, 0.5, 0.0);

    // source inside the slice; the first leg runs through it, so its rays coincide and channel 100 is skipped
    set_view(3, 40.25, 20.5, -9.5, -4.375, 0.5, 0.25, -1.0, 2.0, 110);

    set_ramp_coefficients();
    shift_shadow = 5'(choose_shift(patterns, 500, 3));
    write_configuration();
    start_engine();

    push_realign_beats(96);
    push_line('{SMOOTH, SMOOTH, SINGLE, ZERO}, 500, '{0, 0, 30000, 0});
    push_line('{ZERO, ZERO, SMOOTH, SMOOTH}, 501);
    while (line_number < 1 || (line_number == 1 && beat_count < 64)) @(posedge clk);
    check_symmetry();
    push_line('{SMOOTH, SMOOTH, SMOOTH, SMOOTH}, 502);
    wait_slices(2, "geometry slices 0 and 1", 40000);
    wait_hub_drained("geometry lines", 40000);
    wait_slices(3, "geometry slices");
    stop_engine("stop after the geometry lines");
    check_counters("geometry", cycle);
  endtask

  // The slice of view 2's lit channel alone must be mirror-symmetric about x = 32, up to the 8-bit fraction. Its
  // negative side lobes clamp to zero on m_axis, so the check looks at the accumulators that the slice was
  // compared against bit for bit.
  task automatic check_symmetry();
    string report = generator.symmetry_report(last_pushed_slice);
    if (report != "") error({"single lit channel: ", report});
  endtask

  // Every ray of views 0 to 2 crosses voxel (32, 32) with weight 256. Two views of full-scale samples stay just
  // below 2^31 there, three saturate.
  task automatic run_saturation();
    logic [31:0] value;
    watchdog_cycles = 100000;
    power_on_reset();
    set_view(0, 32.0, 32.0, -15.625, 100.0, 0.75, 0.0);
    set_view(1, 32.0, 32.0, -40.0, -15.625, 0.0, 0.75);
    set_view(2, 32.0, 32.0, -15.625, -50.0, 0.75, 0.0);
    set_view_skipped(3);
    for (int k = 0; k < TAPS; k++) coeff_shadow[k] = '0;
    coeff_shadow[15] = 12'd2047;
    shift_shadow = 5'd16;
    write_configuration();
    reg_write(IRQ_ENABLE, 32'h2);

    // positive: line 0 cannot saturate, line 1 must
    start_engine();
    push_realign_beats(127);
    push_line('{CONSTANT, CONSTANT, CONSTANT, CONSTANT}, 600, '{65535, 65535, 65535, 65535});
    wait_hub_drained("saturation line 0");
    wait_slices(1, "saturation slice 0");
    repeat (4000) @(posedge clk);
    check_saturated("after line 0");
    reg_read(IRQ_STATUS, value);
    if (value[SATURATION_IRQ]) error("IRQ_STATUS.SATURATION set after line 0");
    if (irq !== 1'b0) error("irq high after line 0");

    push_line('{CONSTANT, CONSTANT, CONSTANT, CONSTANT}, 601, '{65535, 65535, 65535, 65535});
    wait_hub_drained("saturation line 1");
    wait_slices(2, "saturation slice 1");
    repeat (1000) @(posedge clk);
    check_saturated("after line 1");
    reg_read(IRQ_STATUS, value);
    if (!value[SATURATION_IRQ]) error("IRQ_STATUS.SATURATION clear after line 1");
    repeat (4) @(posedge clk);
    if (irq !== 1'b1) error("irq low with SATURATION set and enabled");
    stop_engine("stop after positive saturation");
    check_counters("positive saturation", cycle);
    reg_read(STATUS, value);
    if (!value[SATURATED_BIT]) error("STATUS.SATURATED cleared by the stop");

    // negative: a start clears STATUS.SATURATED but not the interrupt bit
    reg_write(COEFF_BASE + 12'h03C, 32'hFFFF_F800);
    start_engine();
    reg_read(STATUS, value);
    if (value[SATURATED_BIT]) error("STATUS.SATURATED still set after a start");
    reg_read(IRQ_STATUS, value);
    if (!value[SATURATION_IRQ]) error("IRQ_STATUS.SATURATION cleared by a start");
    reg_write(IRQ_STATUS, 32'h2);
    reg_read(IRQ_STATUS, value);
    if (value[SATURATION_IRQ]) error("IRQ_STATUS.SATURATION not cleared by writing 1");
    repeat (4) @(posedge clk);
    if (irq !== 1'b0) error("irq high after SATURATION was cleared");

    push_realign_beats(127);
    push_line('{CONSTANT, CONSTANT, CONSTANT, CONSTANT}, 602, '{65535, 65535, 65535, 65535});
    push_line('{CONSTANT, CONSTANT, CONSTANT, CONSTANT}, 603, '{65535, 65535, 65535, 65535});
    wait_hub_drained("negative saturation lines");
    wait_slices(2, "negative saturation slices");
    repeat (1000) @(posedge clk);
    reg_read(IRQ_STATUS, value);
    if (!value[SATURATION_IRQ]) error("IRQ_STATUS.SATURATION clear after negative saturation");
    stop_engine("stop after negative saturation");
    check_counters("negative saturation", cycle);
  endtask

  // A slice stream stall of more than a line must back up to s_axis_tready and never mix two slices
  task automatic run_stalls();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    logic [31:0] status;
    longint hold_start;
    watchdog_cycles = 140000;
    power_on_reset();
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 300, 3));
    write_configuration();
    start_engine();

    hub_gap_percent = 25;
    sink_ready_percent = 70;
    push_realign_beats(100);
    push_line(patterns, 300);
    push_line(patterns, 301);
    wait_slice_started(1, "second slice");

    // long stall in the middle of a slice, with the hub offering lines as fast as it can
    repeat (40) @(posedge clk);
    sink_hold = 1'b1;
    hold_start = cycle;
    hub_gap_percent = 0;
    stalled_longest = 0;
    push_line(patterns, 302);
    push_line(patterns, 303);
    repeat (8000) @(posedge clk);
    read_status(status);
    if (!status[RETIRING_BIT]) error($sformatf("STATUS 0x%02h during a slice stall, RETIRING expected", status));
    while (cycle < hold_start + 26000) @(posedge clk);
    if (stalled_longest < 4000) begin
      error($sformatf("s_axis_tready held a beat back for at most %0d cycles during a 26000-cycle stall",
                      stalled_longest));
    end
    $display("NOTE: longest s_axis back-pressure during the stall %0d cycles", stalled_longest);
    sink_hold = 1'b0;
    hub_gap_percent = 25;
    wait_hub_drained("lines during the stall", 40000);

    // gaps between lines
    repeat (3000) @(posedge clk);
    push_line(patterns, 304);
    wait_hub_drained("line after a gap");
    repeat (1500) @(posedge clk);
    push_line(patterns, 305);
    wait_hub_drained("second line after a gap");
    wait_slices(6, "stall slices", 30000);
    stop_engine("stop after the stalls");
    check_counters("stalls", cycle);
  endtask

  // Framing errors in tag 0, 1, 2 and 3 views. Before an error in tag 2 or 3 the hub waits until the slice
  // completed by tag 1 has begun to leave, since that slice must then come out whole.
  task automatic run_framing();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    int samples [CHANNELS];
    logic [31:0] value;
    watchdog_cycles = 150000;
    power_on_reset();
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 400, 3));
    write_configuration();
    reg_write(IRQ_ENABLE, 32'h1);
    start_engine();
    push_realign_beats(64);

    // a 31-beat tag 1 view in line 1
    push_line(patterns, 400);
    make_samples(SMOOTH, 4010, samples);
    push_view(samples, 0);
    push_view(samples, 1, 31, 30);
    push_view(samples, 2);
    push_view(samples, 3);
    wait_hub_drained("31-beat tag 1 view");
    read_status(value);
    if (!value[RECOVER_BIT]) error($sformatf("STATUS 0x%02h after a framing error, RECOVER expected", value));
    reg_read(IRQ_STATUS, value);
    if (!value[FRAMING_IRQ]) error("IRQ_STATUS.FRAMING clear after a framing error");
    if (irq !== 1'b1) error("irq low with FRAMING set and enabled");
    reg_write(IRQ_STATUS, 32'h1);
    repeat (4) @(posedge clk);
    if (irq !== 1'b0) error("irq high after FRAMING was cleared");

    // a wrong tag on beat 7 of the tag 0 view of line 1
    push_line(patterns, 410);
    make_samples(SMOOTH, 4110, samples);
    push_view(samples, 0, 32, 31, 7, 2);
    push_view(samples, 1);
    push_view(samples, 2);
    push_view(samples, 3);
    wait_hub_drained("wrong tag in tag 0");

    // 32nd beat of the tag 3 view of line 0 without tlast, tlast on a 33rd beat
    make_samples(SMOOTH, 4200, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 2);
    push_view(samples, 3, 31, 99);
    wait_hub_drained("first beats of a 33-beat view");
    wait_slice_started(slices_since_start - 1, "slice before the 33-beat view");
    push_view(samples, 3, 33, 32, -1, 0, 31);
    wait_hub_drained("33-beat tag 3 view");

    // a 31-beat tag 2 view in line 1
    push_line(patterns, 430);
    make_samples(SMOOTH, 4310, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 2, 30, 99);
    wait_hub_drained("first beats of a 31-beat view");
    wait_slice_started(slices_since_start - 1, "slice before the 31-beat view");
    push_view(samples, 2, 31, 30, -1, 0, 30);
    push_view(samples, 3);
    wait_hub_drained("31-beat tag 2 view");

    // the first slice after the recovery holds tags 0 and 1 of line 0 only
    push_line(patterns, 440);
    wait_hub_drained("line after the last recovery");
    wait_slices(slices_since_start, "framing slices", 20000);
    stop_engine("stop after the framing errors");
    check_counters("framing", cycle);
    if (model_framing_errors != 4) error($sformatf("framing run made %0d errors, 4 planned", model_framing_errors));
  endtask

  // Register map, access ordering, and engine control
  task automatic run_control();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    int samples [CHANNELS];
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] unmapped [8] = '{12'h01C, 12'h03C, 12'h064, 12'h0FC, 12'h124, 12'h13C, 12'h240, 12'hFFC};
    longint end_cycle;
    watchdog_cycles = 120000;
    power_on_reset();

    // map
    reg_expect(ID, ID_VALUE, "ID");
    for (int i = 0; i < 8; i++) begin
      reg_read(unmapped[i], value, SLVERR);
      if (value != 0) error($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[i], value));
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    reg_write(ID, 32'h0);
    reg_write(STATUS, 32'hFF);
    reg_write(LINE_COUNT, 32'h5);
    reg_write(UPDATES, 32'h7);
    reg_expect(ID, ID_VALUE, "ID after a write");
    reg_expect(STATUS, 32'h1, "STATUS after a write");
    reg_expect(LINE_COUNT, 32'h0, "LINE_COUNT after a write");
    reg_expect(UPDATES, 32'h0, "UPDATES after a write");
    reg_expect(CTRL, 32'h0, "CTRL");

    // byte strobes and field widths
    reg_write(GEOMETRY_BASE, 32'h1122_3344);
    reg_write(GEOMETRY_BASE, 32'hAABB_CCDD, OKAY, 4'b0101);
    reg_expect(GEOMETRY_BASE, 32'h11BB_33DD, "SOURCE_X after a partial write");
    reg_write(GEOMETRY_BASE + 12'h060, 32'hFFFF_FF85);
    reg_write(COEFF_BASE + 12'h00C, 32'hFFFF_F801);
    reg_write(COEFF_BASE + 12'h010, 32'hFFFF_FFFF, OKAY, 4'b0000);
    reg_write(SHIFT, 32'hFFFF_FFF3);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFF5);
    check_config_readback("field widths");
    reg_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE width");

    // address and data in either order
    register_access(WRITE_ACCESS, IRQ_ENABLE, 32'h3, 4'hF, response, value, 3, 0);
    if (response != OKAY) error("write with data ahead of address failed");
    reg_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE, data ahead of address");
    register_access(WRITE_ACCESS, IRQ_ENABLE, 32'h6, 4'hF, response, value, 0, 4);
    if (response != OKAY) error("write with address ahead of data failed");
    reg_expect(IRQ_ENABLE, 32'h6, "IRQ_ENABLE, address ahead of data");

    // a read and a write waiting together: the write goes first
    register_access(WRITE_AND_READ, IRQ_ENABLE, 32'h9, 4'hF, response, value);
    if (value != 32'h9) error($sformatf("read waiting with a write returned 0x%08h, the write goes first", value));
    if (read_taken_edge <= write_taken_edge) error("read taken before the write that waited with it");

    // stop in IDLE is ignored
    reg_write(IRQ_STATUS, 32'hF);
    reg_write(CTRL, 32'h2);
    repeat (20) @(posedge clk);
    reg_expect(STATUS, 32'h1, "STATUS after a stop in IDLE");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after a stop in IDLE");

    // start; in INIT a configuration write fails and a stop is ignored
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 700, 3));
    write_configuration();
    reg_write(IRQ_ENABLE, 32'h8);
    reg_write(IRQ_STATUS, 32'hF);
    model_start();
    slices_received = 0;
    reg_write(CTRL, 32'h1);
    reg_read(STATUS, value);
    if (!value[INIT_BIT]) error($sformatf("STATUS 0x%02h just after a start, INIT expected", value));
    reg_write(SHIFT, 32'h3, SLVERR);
    reg_write(CTRL, 32'h2);
    wait_status(RUNNING_BIT, "stop in INIT");

    // start while running is ignored; configuration writes fail and change nothing
    push_realign_beats(120);
    push_line(patterns, 700);
    wait_hub_drained("control line 0");
    reg_write(CTRL, 32'h1);
    repeat (20) @(posedge clk);
    reg_expect(LINE_COUNT, 32'h1, "LINE_COUNT after a start while running");
    reg_write(COEFF_BASE, 32'h123, SLVERR);
    reg_write(GEOMETRY_BASE + 12'h048, 32'h0004_0000, SLVERR);
    check_config_readback("configuration writes while running");

    // irq follows the first slice one cycle after IRQ_STATUS.SLICE
    wait_slices(1, "control slice 0");
    repeat (6) @(posedge clk);
    if (irq_rise_cycle - slice_end_cycle < 2 || irq_rise_cycle - slice_end_cycle > 3) begin
      error($sformatf("irq rose %0d cycles after the last beat of a slice", irq_rise_cycle - slice_end_cycle));
    end
    reg_write(IRQ_ENABLE, 32'h0);
    repeat (4) @(posedge clk);
    if (irq !== 1'b0) error("irq high with every enable off");
    reg_expect(IRQ_STATUS, 32'h8, "IRQ_STATUS with enables off");
    reg_write(IRQ_ENABLE, 32'h8);
    repeat (4) @(posedge clk);
    if (irq !== 1'b1) error("irq low with SLICE set and enabled again");
    reg_write(IRQ_STATUS, 32'h8);
    repeat (4) @(posedge clk);
    if (irq !== 1'b0) error("irq high after SLICE was cleared");

    // stop in the middle of line 2: the line finishes, the next one is not taken
    push_line(patterns, 701);
    make_samples(SMOOTH, 7020, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 2, 6);
    wait_hub_drained("first part of control line 2");
    model_stop();
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, value);
    if (!value[STOPPING_BIT]) error($sformatf("STATUS 0x%02h after a stop mid-line, STOPPING expected", value));
    push_view(samples, 2, 32, 31, -1, 0, 6);
    push_view(samples, 3);
    push_line(patterns, 703);
    wait_status(IDLE_BIT, "stop in the middle of a line", 40000);
    if (model_state != M_IDLE) error("engine idle before the line with the stop was finished");
    reg_read(IRQ_STATUS, value);
    if (!value[STOPPED_IRQ]) error("IRQ_STATUS.STOPPED not set after a stop");
    wait_slices(3, "slices up to the stop");
    check_counters("stop mid-line", cycle);

    // configuration change while idle; START and STOP together act as a start, and the line that the hub was
    // offering realigns ingress
    shift_shadow = shift_shadow + 5'd1;
    reg_write(SHIFT, {27'd0, shift_shadow});
    reg_write(COEFF_BASE + 12'h038, 32'hE00);
    reg_write(GEOMETRY_BASE + 12'h008, geometry_shadow[0][2] + 32'h0000_8000);
    model_start();
    slices_received = 0;
    reg_write(CTRL, 32'h3);
    wait_status(RUNNING_BIT, "START and STOP in IDLE");
    push_line(patterns, 704);
    push_line(patterns, 705);
    wait_hub_drained("lines after the restart", 30000);
    wait_slices(2, "slices after the restart");

    // START and STOP together while running between lines act as a stop at once
    model_stop();
    reg_write(CTRL, 32'h3);
    push_line(patterns, 706);
    wait_status(IDLE_BIT, "START and STOP between lines", 20000);
    end_cycle = cycle;
    repeat (300) @(posedge clk);
    check_counters("stop between lines", end_cycle);
    hub_withdraw();
  endtask

  // rst_n alone while a slice leaves, in the middle of a line and of a register access
  task automatic run_reset_core();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    logic [31:0] value;
    logic [1:0] response;
    longint end_edge;
    watchdog_cycles = 120000;
    power_on_reset();
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 800, 3));
    write_configuration();
    start_engine();
    sink_ready_percent = 50;
    push_realign_beats(100);
    push_line(patterns, 800);
    push_line(patterns, 801);
    push_line(patterns, 802);
    wait_slice_started(1, "slice to cut");
    while (sink_beat < 100) @(posedge clk);

    // a finished write that the reset must not replay, then a read cut by the reset
    reg_write(IRQ_ENABLE, 32'hF);
    read_responses_wanted++;
    s_axil_araddr <= STATUS;
    s_axil_arvalid <= 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    #1;
    rst_n = 1'b0;
    clear_shadow();
    wait_read_response(STATUS, value, response);
    if (response != SLVERR || value != 0) begin
      error($sformatf("read cut by rst_n answered %0d with 0x%08h, SLVERR and zero expected", response, value));
    end

    // a read offered during the reset is taken only after it, and sees the reset value
    fork
      begin
        repeat (4) @(posedge clk);
        lite_read(IRQ_ENABLE, value, response);
        if (response != OKAY || value != 0) begin
          error($sformatf("IRQ_ENABLE after rst_n answered %0d with 0x%08h, OKAY and zero expected", response,
                          value));
        end
      end
      begin
        repeat (12) @(posedge clk);
        @(posedge lite_clk);
        #1;
        rst_n = 1'b1;
      end
    join
    wait_status(IDLE_BIT, "INIT after rst_n", 3000);

    // a write cut by the reset, then a read in the first lite_clk cycle after the reset ends
    write_responses_wanted++;
    s_axil_awaddr <= IRQ_ENABLE;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h3;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge lite_clk);
      if (s_axil_awready) s_axil_awvalid <= 1'b0;
      if (s_axil_wready) s_axil_wvalid <= 1'b0;
      #1;
    end
    rst_n = 1'b0;
    wait_write_response(IRQ_ENABLE, response);
    if (response != SLVERR) error($sformatf("write cut by rst_n answered %0d, SLVERR expected", response));
    repeat (8) @(posedge clk);
    @(posedge lite_clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge lite_clk);
    end_edge = lite_cycle;
    lite_read(ID, value, response);
    if (response != OKAY || value != ID_VALUE) begin
      error($sformatf("ID read just after rst_n answered %0d with 0x%08h", response, value));
    end
    if (read_taken_edge - end_edge > 3) begin
      error($sformatf("read offered when rst_n ended taken %0d lite_clk edges later", read_taken_edge - end_edge));
    end
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the second rst_n");

    // normal operation, on a hub that is still in the line it was sending
    wait_status(IDLE_BIT, "INIT after the second rst_n", 3000);
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 800, 3));
    write_configuration();
    start_engine();
    sink_ready_percent = 100;
    push_line(patterns, 803);
    push_line(patterns, 804);
    wait_hub_drained("lines after rst_n", 60000);
    wait_slices(slices_since_start, "slices after rst_n");
    stop_engine("stop after rst_n");
    check_counters("after rst_n", cycle);
  endtask

  // lite_rst_n alone while lines flow: the engine and irq go on, the cut access gets no response
  task automatic run_reset_lite();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    logic [31:0] value;
    logic [1:0] response;
    longint release_edge;
    longint beats_before;
    longint beats_during;
    watchdog_cycles = 120000;
    power_on_reset();
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 900, 3));
    write_configuration();
    reg_write(IRQ_ENABLE, 32'h8);
    start_engine();
    push_realign_beats(100);
    for (int n = 0; n < 4; n++) push_line(patterns, 900 + n);

    // the last finished write clears SLICE, which the next slice sets again
    wait_slices(1, "first slice");
    reg_write(IRQ_STATUS, 32'h8);
    wait_slices(2, "second slice");
    repeat (4) @(posedge clk);
    if (irq !== 1'b1) error("irq low with SLICE set and enabled");

    // a write cut by lite_rst_n, with a read offered during the reset
    write_responses_wanted++;
    s_axil_awaddr <= IRQ_ENABLE;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h9;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge lite_clk);
      if (s_axil_awready) s_axil_awvalid <= 1'b0;
      if (s_axil_wready) s_axil_wvalid <= 1'b0;
      #1;
    end
    lite_rst_n = 1'b0;
    write_responses_wanted--;
    beats_before = hub_beats_taken;
    fork
      begin
        lite_read(IRQ_STATUS, value, response);
        if (response != OKAY || !value[SLICE_IRQ]) begin
          error($sformatf("IRQ_STATUS after lite_rst_n answered %0d with 0x%08h, SLICE expected", response, value));
        end
        if (read_taken_edge != release_edge + 3) begin
          error($sformatf("read offered during lite_rst_n taken %0d lite_clk edges after the release, 3 expected",
                          read_taken_edge - release_edge));
        end
      end
      begin
        repeat (6) begin
          @(posedge lite_clk);
          if (irq !== 1'b1) error("irq changed during lite_rst_n");
        end
        beats_during = hub_beats_taken - beats_before;
        if (beats_during == 0) error("no sample beat taken while lite_rst_n was low");
        release_edge = lite_cycle;
        #1;
        lite_rst_n = 1'b1;
      end
    join
    reg_read(IRQ_ENABLE, value);
    if (value != 32'h8 && value != 32'h9) error($sformatf("IRQ_ENABLE 0x%08h after a cut write", value));
    irq_enable_shadow = value[3:0];

    // lite_rst_n alone with the port idle, then a read in the first lite_clk cycle after the reset ends
    @(posedge lite_clk);
    #1;
    lite_rst_n = 1'b0;
    repeat (5) @(posedge lite_clk);
    #1;
    lite_rst_n = 1'b1;
    @(posedge lite_clk);
    @(posedge lite_clk);
    release_edge = lite_cycle;
    lite_read(ID, value, response);
    if (response != OKAY || value != ID_VALUE) error("ID read just after lite_rst_n failed");
    if (read_taken_edge != release_edge + 1) begin
      error($sformatf("read offered when lite_rst_n ended taken %0d lite_clk edges later, 1 expected",
                      read_taken_edge - release_edge));
    end
    repeat (60) @(posedge lite_clk);

    wait_hub_drained("lines around lite_rst_n", 40000);
    wait_slices(4, "slices around lite_rst_n");
    stop_engine("stop after lite_rst_n");
    check_counters("after lite_rst_n", cycle);
  endtask
