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

  // Tag 0 is a fan whose rays all pass through its source at voxel (21, 42) and add there with weight 256.
  // The fan crosses a diagonal, with steep rays on channels 0 to 70 and shallow rays above. A steep ray
  // reaches the source voxel at row 42, 84 update slots after it starts, and a shallow ray at column 21,
  // after 42 slots, so a shallow ray dispatched about two rays after a steep one updates the source voxel in
  // nearly the same cycle. Tags 1 to 3 send all 128 rays along row 42, which adds 256 times each sample to
  // every voxel of the row, in all eight banks.
  function automatic void set_saturation_views();
    set_view(0, 21.0, 42.0, 27.75, 119.25, 0.5, -0.5);
    for (int v = 1; v < 4; v++) set_view(v, -100.0, 42.0, 200.0, 42.0, 0.0, 0.0);
  endfunction

  // With COEFF[15] = 2047 and COEFF[14] = -1024, a view of full-scale samples gives +32767 (channel 0:
  // +32736) on every ray, and ALTERNATING gives +32767 on channels 4j and 4j+1 and -32768 on 4j+2 and 4j+3
  // (channel 127: 0). With the signs of both coefficients swapped (COEFF[15] = -2048), full scale gives -32768
  // everywhere and ALTERNATING -32768 and +32767. Two full-scale views bring a voxel next to the clamp
  // (2^31 - 81,407, or exactly -2^31). That is the source voxel in slice 0 and row 42 in slice 1, which then
  // takes zero-valued updates. Four ALTERNATING views in slice 2 reach the limit on one side at the source
  // voxel without saturating, and slice 3 adds ALTERNATING views onto a near-full row, which must saturate.
  task automatic saturation_lines(string what);
    logic [31:0] value;
    int full [4] = '{65535, 65535, 65535, 65535};
    push_realign_beats(127);
    push_line('{CONSTANT, CONSTANT, CONSTANT, CONSTANT}, 600, full);
    push_line('{ZERO, ZERO, ALTERNATING, ALTERNATING}, 601, full);
    push_line('{ALTERNATING, ALTERNATING, CONSTANT, CONSTANT}, 602, full);
    wait_hub_drained({what, " lines 0 to 2"}, 60000);
    wait_slices(3, {what, " slices 0 to 2"}, 30000);
    repeat (1000) @(posedge clk);
    check_saturated({what, ", up to line 2"});
    reg_read(IRQ_STATUS, value);
    if (value[SATURATION_IRQ]) error({what, ": IRQ_STATUS.SATURATION set up to line 2"});
    if (irq !== 1'b0) error({what, ": irq high up to line 2"});

    push_line('{ALTERNATING, ALTERNATING, ZERO, ZERO}, 603, full);
    wait_hub_drained({what, " line 3"});
    wait_slices(4, {what, " slice 3"});
    repeat (1000) @(posedge clk);
    check_saturated({what, ", after line 3"});
    reg_read(IRQ_STATUS, value);
    if (!value[SATURATION_IRQ]) error({what, ": IRQ_STATUS.SATURATION clear after line 3"});
    repeat (4) @(posedge clk);
    if (irq !== 1'b1) error({what, ": irq low with SATURATION set and enabled"});
    stop_engine({"stop after ", what});
    check_counters(what, cycle);
  endtask

  task automatic run_saturation();
    logic [31:0] value;
    watchdog_cycles = 200000;
    power_on_reset();
    set_saturation_views();
    for (int k = 0; k < TAPS; k++) coeff_shadow[k] = '0;
    coeff_shadow[15] = 12'd2047;
    coeff_shadow[14] = 12'hC00;
    shift_shadow = 5'd16;
    write_configuration();
    reg_write(IRQ_ENABLE, 32'h2);

    start_engine();
    saturation_lines("positive saturation");
    reg_read(STATUS, value);
    if (!value[SATURATED_BIT]) error("STATUS.SATURATED cleared by the stop");

    // a start clears STATUS.SATURATED but not the interrupt bit
    reg_write(COEFF_BASE + 12'h03C, 32'hFFFF_F800);
    reg_write(COEFF_BASE + 12'h038, 32'h0000_0400);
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
    saturation_lines("negative saturation");
  endtask

  // Line time of a line whose rays are all skipped, as measured between its slices
  localparam int SKIPPED_LINE_CYCLES = 8192;

  // A slice stream stall of more than a line must back up to s_axis_tready and never mix two slices
  task automatic run_stalls();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    logic [31:0] status;
    longint hold_start;
    watchdog_cycles = 200000;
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

    // Every ray of the four views is skipped, and the slice stream stalls for two line times from its first beat.
    // Skipped rays wait for their half like any other, so one empty slice leaves per line, in order, and the
    // stall backs up to s_axis_tready.
    for (int v = 0; v < 4; v++) set_view_skipped(v);
    write_configuration();
    sink_hold = 1'b1;
    sink_ready_percent = 100;
    hub_gap_percent = 0;
    start_engine();
    push_realign_beats(120);
    for (int n = 0; n < 5; n++) push_line(patterns, 310 + n);
    stalled_longest = 0;
    while (!m_axis_tvalid) @(posedge clk);
    hold_start = cycle;
    while (cycle < hold_start + 2 * SKIPPED_LINE_CYCLES) @(posedge clk);
    if (stalled_longest < 2000) begin
      error($sformatf("s_axis_tready held a beat back for at most %0d cycles while the slice stream stalled",
                      stalled_longest));
    end
    $display("NOTE: skipped rays, %0d lines taken in the stall, longest back-pressure %0d cycles",
             line_first_cycle.size(), stalled_longest);
    sink_hold = 1'b0;
    wait_hub_drained("lines of skipped rays", 40000);
    wait_slices(5, "empty slices", 20000);
    stop_engine("stop after the skipped rays");
    check_counters("skipped rays", cycle);
  endtask

  // LINE_COUNT counts the lines whose first beat was taken, never a discarded beat
  task automatic check_line_count(string what);
    reg_expect(LINE_COUNT, 32'(model_line_count), {what, ": LINE_COUNT"});
  endtask

  // Framing errors in tag 0, 1, 2 and 3 views. Before the error in the 33-beat tag 3 view the hub waits until
  // the slice completed by tag 1 has begun to leave, since that slice must then come out whole. After the
  // other errors in tag 2 and 3 views that slice may or may not come out.
  task automatic run_framing();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    int samples [CHANNELS];
    logic [31:0] value;
    watchdog_cycles = 260000;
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
    check_line_count("after a 31-beat tag 1 view");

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
    wait_last_slice_started("slice before the 33-beat view");
    push_view(samples, 3, 33, 32, -1, 0, 31);
    wait_hub_drained("33-beat tag 3 view");
    check_line_count("after a 33-beat tag 3 view");

    // a 31-beat tag 2 view in line 1, right behind the tag 1 view
    push_line(patterns, 430);
    make_samples(SMOOTH, 4310, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 2, 31, 30);
    push_view(samples, 3);
    wait_hub_drained("31-beat tag 2 view");

    // A 31-beat tag 3 view in line 1. Its offending beat has tlast and tag 3 but does not realign, so the
    // whole of the next line is discarded.
    push_line(patterns, 440);
    make_samples(SMOOTH, 4410, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 2);
    push_view(samples, 3, 31, 30);
    push_line(patterns, 450);
    wait_hub_drained("31-beat tag 3 view and the line after it");
    check_line_count("after a 31-beat tag 3 view");

    // a line that starts with its tag 1 view, whose first beat must not count as a line
    push_line(patterns, 460);
    make_samples(SMOOTH, 4610, samples);
    push_view(samples, 1);
    push_view(samples, 2);
    push_view(samples, 3);
    wait_hub_drained("line without its tag 0 view");
    check_line_count("after a line without its tag 0 view");

    // the tag 1 view sent twice in line 1, so the error comes on the first beat after it
    push_line(patterns, 480);
    make_samples(SMOOTH, 4810, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 1);
    push_view(samples, 2);
    push_view(samples, 3);
    wait_hub_drained("tag 1 view twice");

    // the first slice after the recovery holds tags 0 and 1 of line 0 only
    push_line(patterns, 470);
    wait_hub_drained("line after the last recovery");
    wait_certain_slices("framing slices", 30000);
    stop_engine("stop after the framing errors");
    check_counters("framing", cycle);
    if (model_framing_errors != 7) error($sformatf("framing run made %0d errors, 7 planned", model_framing_errors));

    // a stop in RECOVER: the engine takes no further beat, drains and goes to IDLE
    reg_write(IRQ_STATUS, 32'hF);
    start_engine();
    push_realign_beats(96);
    push_line(patterns, 485);
    make_samples(SMOOTH, 4860, samples);
    push_view(samples, 0, 32, 31, 3, 1);
    push_view(samples, 1);
    while (model_framing_errors == 0) @(posedge clk);
    model_stop_requested();
    reg_write(CTRL, 32'h2);
    model_stop();
    wait_status(IDLE_BIT, "stop in RECOVER", 20000);
    check_slices_left("stop in RECOVER");
    reg_read(IRQ_STATUS, value);
    if (!value[STOPPED_IRQ]) error("IRQ_STATUS.STOPPED not set after a stop in RECOVER");
    check_counters("stop in RECOVER", cycle);
    hub_drop_waiting();

    // A framing error while a stop waits for the end of line 1 ends the line at once. The engine takes no
    // further beat, drains and goes to IDLE, and the next start begins from a clear band.
    reg_write(IRQ_STATUS, 32'hF);
    start_engine();
    push_realign_beats(96);
    push_line(patterns, 490);
    make_samples(SMOOTH, 4910, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 2, 10);
    wait_hub_drained("line before a framing error in STOPPING");
    model_stop();
    reg_write(CTRL, 32'h2);
    read_status(value);
    if (!value[STOPPING_BIT]) error($sformatf("STATUS 0x%02h after a stop mid-line, STOPPING expected", value));
    push_view(samples, 2, 31, 30, -1, 0, 10);
    push_view(samples, 3);
    push_line(patterns, 491);
    wait_status(IDLE_BIT, "framing error in STOPPING", 40000);
    check_slices_left("framing error in STOPPING");
    reg_read(IRQ_STATUS, value);
    if (value[STOPPED_IRQ:FRAMING_IRQ] != 3'b101) begin
      error($sformatf("IRQ_STATUS 0x%02h after a framing error in STOPPING, FRAMING and STOPPED expected", value));
    end
    check_counters("framing error in STOPPING", cycle);
    start_engine();
    push_line(patterns, 492);
    push_line(patterns, 493);
    wait_hub_drained("lines after a framing error in STOPPING");
    wait_certain_slices("slices after a framing error in STOPPING");
    stop_engine("stop after a framing error in STOPPING");
    check_counters("after a framing error in STOPPING", cycle);
  endtask

  // Register map, access ordering, and engine control
  task automatic run_control();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    int samples [CHANNELS];
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] unmapped [8] = '{12'h01C, 12'h03C, 12'h064, 12'h0FC, 12'h124, 12'h13C, 12'h240, 12'hFFC};
    longint end_cycle;
    bit line_taken = 1'b0;
    watchdog_cycles = 160000;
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

    // a stop while ingress realigns after a start takes effect at once
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 700, 3));
    write_configuration();
    start_engine();
    hub_gap_percent = 90;
    push_realign_beats(0);
    while (hub_beats_taken < 12) @(posedge clk);
    model_stop_requested();
    reg_write(CTRL, 32'h2);
    model_stop();
    wait_status(IDLE_BIT, "stop while realigning", 2000);
    reg_read(IRQ_STATUS, value);
    if (!value[STOPPED_IRQ]) error("IRQ_STATUS.STOPPED not set after a stop while realigning");
    repeat (200) @(posedge clk);
    check_counters("stop while realigning", cycle);
    hub_gap_percent = 0;
    hub_drop_waiting();

    // start with beats on offer through INIT; in INIT a configuration write fails and a stop is ignored
    reg_write(IRQ_ENABLE, 32'h8);
    reg_write(IRQ_STATUS, 32'hF);
    push_realign_beats(120);
    model_start();
    slices_received = 0;
    reg_write(CTRL, 32'h1);
    reg_read(STATUS, value);
    if (!value[INIT_BIT]) error($sformatf("STATUS 0x%02h just after a start, INIT expected", value));
    reg_write(SHIFT, 32'h3, SLVERR);
    reg_write(CTRL, 32'h2);
    wait_status(RUNNING_BIT, "stop in INIT");

    // start while running is ignored; configuration writes fail and change nothing
    push_line(patterns, 700);
    wait_hub_drained("control line 0");
    reg_write(CTRL, 32'h1);
    repeat (20) @(posedge clk);
    reg_expect(LINE_COUNT, 32'h1, "LINE_COUNT after a start while running");
    reg_write(COEFF_BASE, 32'h123, SLVERR);
    reg_write(GEOMETRY_BASE + 12'h048, 32'h0004_0000, SLVERR);
    check_config_readback("configuration writes while running");

    // irq rises one to four cycles after the handshake of the last beat of the first slice
    wait_slices(1, "control slice 0");
    repeat (6) @(posedge clk);
    if (irq_rise_cycle - slice_end_cycle < 2 || irq_rise_cycle - slice_end_cycle > 5) begin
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
    check_slices_left("stop in the middle of a line");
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

    // START and STOP together while running between lines act as a stop at once. The front end still holds
    // the end of the last line, and the slice that its tag 1 view completed must leave before the engine is
    // idle.
    model_stop();
    reg_write(CTRL, 32'h3);
    push_line(patterns, 706);
    wait_status(IDLE_BIT, "START and STOP between lines", 20000);
    end_cycle = cycle;
    check_slices_left("START and STOP between lines");
    repeat (300) @(posedge clk);
    check_counters("stop between lines", end_cycle);

    // nothing of the lines before the stop may reach the slices after the next start
    start_engine();
    push_line(patterns, 707);
    push_line(patterns, 708);
    wait_hub_drained("lines after a stop between lines", 30000);
    wait_slices(2, "slices after a stop between lines");
    stop_engine("stop after the last restart");
    check_counters("after the last restart", cycle);

    // A beat taken in the cycle of a stop starts a line, which finishes before the stop. The stop is written
    // between lines, and the next line is offered later and later after the write until the engine takes it.
    for (int delay = 10; delay >= 0 && !line_taken; delay--) begin
      longint lines_before;
      reg_write(IRQ_STATUS, 32'h4);
      start_engine();
      push_realign_beats(120);
      wait_hub_drained("realignment before a stop", 2000);
      repeat (50) @(posedge clk);
      lines_before = model_line_count;
      write_responses_wanted++;
      s_axil_awaddr <= CTRL;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= 32'h2;
      s_axil_wstrb <= 4'hF;
      s_axil_wvalid <= 1'b1;
      while (s_axil_awvalid || s_axil_wvalid) begin
        @(posedge lite_clk);
        if (s_axil_awready) s_axil_awvalid <= 1'b0;
        if (s_axil_wready) s_axil_wvalid <= 1'b0;
        #1;
      end
      repeat (delay) @(posedge clk);
      push_line(patterns, 720 + delay);
      wait_write_response(CTRL, response);
      if (response != OKAY) error($sformatf("stop answered %0d", response));
      model_stop();
      wait_status(IDLE_BIT, $sformatf("stop with a line offered %0d cycles after it", delay), 20000);
      check_slices_left($sformatf("stop with a line offered %0d cycles after it", delay));
      reg_read(IRQ_STATUS, value);
      if (!value[STOPPED_IRQ]) error("IRQ_STATUS.STOPPED not set after a stop");
      line_taken = model_line_count != lines_before;
      if (line_taken) $display("NOTE: a line offered %0d cycles after the stop was written was taken", delay);
      else hub_drop_waiting();
    end
    if (!line_taken) error("the engine took no line offered right after a stop");
    check_counters("stop in the cycle of a beat", cycle);
  endtask

  // The slave takes a read and rst_n falls delay clk cycles later. A response that rises more than two clk
  // cycles after the fall must be SLVERR with zero data. An earlier one is either that or OKAY with the value
  // from before the reset, in the bits of mask.
  task automatic cut_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int delay, ref int cuts,
                          ref int late);
    logic [31:0] value;
    logic [1:0] response;
    bit cut;
    bit wrong;
    longint fall_cycle;
    read_responses_wanted++;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    repeat (delay) @(posedge clk);
    #1;
    fall_cycle = cycle;
    rst_n = 1'b0;
    clear_shadow();
    wait_read_response(address, value, response);
    cut = response_after_cut_window(read_response_rise_cycle, fall_cycle);
    if (response == SLVERR) wrong = value != 0;
    else wrong = cut || response != OKAY || (value & mask) != expected;
    if (wrong) begin
      error($sformatf("read of 0x%03h cut by rst_n %0d cycles after it was taken answered %0d with 0x%08h (%s)",
                      address, delay, response, value,
                      cut ? "SLVERR and zero expected" : $sformatf("SLVERR and zero or 0x%08h expected", expected)));
    end
    cuts += int'(read_response_rise_cycle > fall_cycle);
    late += int'(cut);
  endtask

  task automatic cut_write(logic [11:0] address, logic [31:0] data, int delay, ref int cuts, ref int late);
    logic [1:0] response;
    bit cut;
    longint fall_cycle;
    write_responses_wanted++;
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge lite_clk);
      if (s_axil_awready) s_axil_awvalid <= 1'b0;
      if (s_axil_wready) s_axil_wvalid <= 1'b0;
      #1;
    end
    repeat (delay) @(posedge clk);
    #1;
    fall_cycle = cycle;
    rst_n = 1'b0;
    clear_shadow();
    wait_write_response(address, response);
    cut = response_after_cut_window(write_response_rise_cycle, fall_cycle);
    if (response != SLVERR && (cut || response != OKAY)) begin
      error($sformatf("write to 0x%03h cut by rst_n %0d cycles after it was taken answered %0d", address, delay,
                      response));
    end
    cuts += int'(write_response_rise_cycle > fall_cycle);
    late += int'(cut);
  endtask

  // Waits for a release point: just after a lite_clk edge or one clk cycle later, and in either case just after
  // the clk edge or half a clk cycle after it
  task automatic wait_release_phase(bit between_edges, bit mid_cycle);
    repeat (10) @(posedge clk);
    @(posedge lite_clk);
    if (between_edges) @(posedge clk);
    if (mid_cycle) @(negedge clk);
    #1;
  endtask

  function automatic string release_phase(bit between_edges, bit mid_cycle);
    return $sformatf("released %0d.%0d clk cycles after a lite_clk edge", between_edges, mid_cycle ? 5 : 0);
  endfunction

  // Releases a reset in one of the four phases and offers an ID read either during the reset or in the first
  // cycle after it ends. The read must be taken at the first edge that the slave allows. A master must not
  // offer an access during lite_rst_n, so the edge of such a read is not judged.
  task automatic release_with_read(bit core, bit between_edges, bit mid_cycle, bit offer_in_reset, string what);
    string where = {what, ", ", release_phase(between_edges, mid_cycle)};
    fork
      begin
        if (offer_in_reset) begin
          read_id_at_reset_end({where, ", read offered in reset"});
        end
      end
      begin
        wait_release_phase(between_edges, mid_cycle);
        release_reset(core, !core);
        if (!offer_in_reset) begin
          if (core) repeat (2) @(posedge clk);
          else repeat (2) @(posedge lite_clk);
          #1;
          read_id_at_reset_end({where, ", read offered as the reset ended"});
        end
      end
    join
    if (core || !offer_in_reset) check_taken_edge(read_taken_edge, core ? 3 : 4, where);
  endtask

  // A write of IRQ_ENABLE offered in the first cycle after a reset ends must be taken at the first edge allowed
  task automatic release_with_write(bit core, bit mid_cycle, logic [31:0] data, string what);
    logic [1:0] response;
    int checks = first_edge_checks;
    string where = {what, ", ", release_phase(1'b0, mid_cycle)};
    wait_release_phase(1'b0, mid_cycle);
    release_reset(core, !core);
    if (core) repeat (2) @(posedge clk);
    else repeat (2) @(posedge lite_clk);
    #1;
    lite_write(IRQ_ENABLE, data, 4'hF, response);
    if (response != OKAY) error($sformatf("%s: write answered %0d", where, response));
    if (first_edge_checks != checks + 1) error($sformatf("%s: write not offered at the first edge allowed", where));
    check_taken_edge(write_taken_edge, core ? 3 : 4, where);
    irq_enable_shadow = data[3:0];
  endtask

  // rst_n alone while a slice leaves, in the middle of a line and of a register access
  task automatic run_reset_core();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    logic [31:0] value;
    int cut_reads = 0;
    int cut_writes = 0;
    int late_reads = 0;
    int late_writes = 0;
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
    cut_read(STATUS, 32'h2, 32'h1F, 0, cut_reads, late_reads);
    release_with_read(1'b1, 1'b0, 1'b0, 1'b1, "first rst_n");
    reg_expect(STATUS, 32'h8, "STATUS just after rst_n");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    wait_init_after_reset("INIT after rst_n");

    // reads and writes cut at each stage, and released in all four phases with the read offered either way
    for (int delay = 1; delay < 8; delay++) begin
      cut_read(IRQ_ENABLE, {28'd0, irq_enable_shadow}, 32'hFFFF_FFFF, delay, cut_reads, late_reads);
      release_with_read(1'b1, delay[0], delay[2], delay[1], $sformatf("rst_n %0d cycles after a read", delay));
      cut_write(IRQ_ENABLE, 32'h3, delay - 1, cut_writes, late_writes);
      release_with_read(1'b1, !delay[0], !delay[2], !delay[1], $sformatf("rst_n %0d cycles after a write",
                                                                          delay - 1));
    end
    $display("NOTE: %0d reads and %0d writes cut by rst_n, %0d and %0d of them answered after its first two clk cycles",
             cut_reads, cut_writes, late_reads, late_writes);
    if (cut_reads < 3 || cut_writes < 3) error("fewer than three reads or writes were cut by rst_n");
    if (late_reads == 0 || late_writes == 0) error("no read or write answered after the first two clk cycles of rst_n");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes cut by rst_n");
    @(posedge lite_clk);
    #1;
    rst_n = 1'b0;
    clear_shadow();
    release_with_write(1'b1, 1'b1, 32'h4, "write as rst_n ended");
    reg_expect(IRQ_ENABLE, 32'h4, "IRQ_ENABLE written as rst_n ended");

    // normal operation, on a hub that is still in the line it was sending
    wait_init_after_reset("INIT after the last rst_n");
    set_simple_geometry();
    shift_shadow = 5'(choose_shift(patterns, 800, 3));
    write_configuration();
    start_engine();
    sink_ready_percent = 100;
    push_line(patterns, 803);
    push_line(patterns, 804);
    wait_hub_drained("lines after rst_n", 60000);
    wait_certain_slices("slices after rst_n");
    stop_engine("stop after rst_n");
    check_counters("after rst_n", cycle);
  endtask

  // lite_rst_n alone while lines flow: the engine and irq go on, the cut access gets no response
  task automatic run_reset_lite();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    logic [31:0] value;
    logic [1:0] response;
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
        read_at_reset_end(IRQ_STATUS, value, "IRQ_STATUS read offered during lite_rst_n");
        if (!value[SLICE_IRQ]) error($sformatf("IRQ_STATUS 0x%08h after lite_rst_n, SLICE expected", value));
      end
      begin
        // The filter takes at most one beat every 32 clk cycles, so the reset is held until the engine has taken one
        for (int edges = 0; edges < 6 || (hub_beats_taken == beats_before && edges < 1000); edges++) begin
          @(posedge lite_clk);
          if (irq !== 1'b1) error("irq changed during lite_rst_n");
        end
        beats_during = hub_beats_taken - beats_before;
        if (beats_during == 0) error("no sample beat taken while lite_rst_n was low");
        #1;
        release_reset(1'b0, 1'b1);
      end
    join
    reg_read(IRQ_ENABLE, value);
    if (value != 32'h8 && value != 32'h9) error($sformatf("IRQ_ENABLE 0x%08h after a cut write", value));
    irq_enable_shadow = value[3:0];

    // a read cut by lite_rst_n gets no response; the reset released between lite_clk edges
    read_responses_wanted++;
    s_axil_araddr <= LINE_COUNT;
    s_axil_arvalid <= 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    #1;
    lite_rst_n = 1'b0;
    read_responses_wanted--;
    release_with_read(1'b0, 1'b1, 1'b0, 1'b0, "lite_rst_n after a cut read");

    // lite_rst_n alone with the port idle, both ways of offering the first read
    @(posedge lite_clk);
    #1;
    lite_rst_n = 1'b0;
    release_with_read(1'b0, 1'b0, 1'b1, 1'b0, "lite_rst_n with the port idle");
    @(posedge lite_clk);
    @(posedge clk);
    #1;
    lite_rst_n = 1'b0;
    release_with_read(1'b0, 1'b0, 1'b0, 1'b1, "lite_rst_n between lite_clk edges");

    // A write and then a read whose responses the master holds off, each cut by lite_rst_n half a clk cycle after
    // a lite_clk edge. The valid output falls at once and no response comes back, although the master is ready
    // again before the reset ends. The write had been answered, so it has taken effect.
    s_axil_bready <= 1'b0;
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
    wait_response_held("write", 1'b1);
    lite_rst_n = 1'b0;
    write_responses_wanted--;
    repeat (4) @(posedge lite_clk);
    s_axil_bready <= 1'b1;
    release_with_read(1'b0, 1'b1, 1'b1, 1'b0, "lite_rst_n with a write response held");
    reg_expect(IRQ_ENABLE, 32'h9, "IRQ_ENABLE after a write whose response lite_rst_n dropped");
    irq_enable_shadow = 4'h9;

    s_axil_rready <= 1'b0;
    read_responses_wanted++;
    s_axil_araddr <= LINE_COUNT;
    s_axil_arvalid <= 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    wait_response_held("read", 1'b0);
    lite_rst_n = 1'b0;
    read_responses_wanted--;
    repeat (4) @(posedge lite_clk);
    s_axil_rready <= 1'b1;
    release_with_read(1'b0, 1'b0, 1'b0, 1'b0, "lite_rst_n with a read response held");

    @(posedge lite_clk);
    #1;
    lite_rst_n = 1'b0;
    release_with_write(1'b0, 1'b0, 32'h8, "write as lite_rst_n ended");
    reg_expect(IRQ_ENABLE, 32'h8, "IRQ_ENABLE written as lite_rst_n ended");
    repeat (60) @(posedge lite_clk);

    wait_hub_drained("lines around lite_rst_n", 40000);
    wait_slices(4, "slices around lite_rst_n");
    stop_engine("stop after lite_rst_n");
    check_counters("after lite_rst_n", cycle);
  endtask

  // Waits for a response that the master holds off, then for the middle of the next lite_clk cycle
  task automatic wait_response_held(string what, bit write);
    int waited = 0;
    while (!(write ? s_axil_bvalid : s_axil_rvalid) && waited < 20) begin
      @(posedge lite_clk);
      waited++;
    end
    if (waited >= 20) error($sformatf("%s response held by the master never offered", what));
    @(posedge lite_clk);
    @(negedge clk);
    #1;
  endtask

  // Cross-check with the reference model: its beats in, and its slices out bit for bit
  task automatic run_model();
    string case_path = "tests/cases/model_geometry.txt";
    string beats_path = "tests/cases/model_beats.txt";
    string slices_path = "tests/cases/model_slices.txt";
    watchdog_cycles = 80000;
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("beats=%s", beats_path));
    void'($value$plusargs("slices=%s", slices_path));
    power_on_reset();
    load_case(case_path);
    load_slices(slices_path);
    write_configuration();
    check_config_readback("model configuration");
    start_engine();
    push_realign_beats(120);
    load_beats(beats_path);
    wait_hub_drained("model lines", 60000);
    wait_slices(file_beats.size() / 512, "model slices", 20000);
    stop_engine("stop after the model lines");
    check_counters("model", cycle);
    if (file_slices_compared != file_beats.size() / 512) begin
      error($sformatf("%0d of %0d slices of the slice file compared", file_slices_compared, file_beats.size() / 512));
    end
  endtask

  // Every ray of this view runs along the anti-diagonal x + y = 64, so all its updates go to banks 0 and 1
  function automatic void set_view_diagonal(int v);
    set_view(v, -200.0, 264.0, 100.0, -36.0, 1.0 / 1024.0, 1.0 / 1024.0);
  endfunction

  // Retirement while two banks are saturated, the conversion's clamps at SHIFT 0, and slices whose last updates wait
  // in the request queues. In the first part the tag 1 and tag 2 views aim all six lanes at two banks, so the slice
  // completed by the tag 1 view ends with updates queued behind those of the other half, and its retirement overlaps
  // the tag 2 view's updates to those banks.
  task automatic run_retire();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    logic [31:0] grants;
    logic [31:0] requests;
    longint clamped_low;
    longint queue_waits;
    watchdog_cycles = 200000;
    power_on_reset();
    set_fan_below(0);
    set_view_diagonal(1);
    set_view_diagonal(2);
    set_fan_left(3);
    set_ramp_coefficients();
    shift_shadow = 5'(choose_shift(patterns, 1000, 3));
    write_configuration();
    start_engine();
    push_realign_beats(110);
    for (int n = 0; n < 3; n++) push_line(patterns, 1000 + n);
    wait_hub_drained("lines with two busy banks", 100000);
    wait_slices(3, "slices with two busy banks", 40000);
    stop_engine("stop after the lines with two busy banks");
    check_counters("two busy banks", cycle);

    // Two of the four views can use only two banks, which caps their grants at a third per lane. A higher figure
    // means that the queues never filled.
    reg_read(GRANTS, grants);
    reg_read(LANE_REQUEST_CYCLES, requests);
    $display("NOTE: two busy banks, %0d grants in %0d lane request cycles", grants, requests);
    if (real'(grants) > 0.7 * real'(requests)) begin
      error($sformatf("two busy banks: %0d grants in %0d lane request cycles, the queues cannot have filled", grants,
                      requests));
    end

    // With SHIFT 0 the impulse of 65535 drives voxels far past both clamps, and the small samples of the other
    // views leave most voxels between them
    set_fan_below(0);
    set_fan_left(1);
    set_fan_below(2);
    set_fan_left(3);
    shift_shadow = 5'd0;
    write_configuration();
    voxels_known = 0;
    voxels_visible = 0;
    voxels_at_top = 0;
    start_engine();
    push_realign_beats(120);
    push_line('{IMPULSES, SPARSE_SMALL, SPARSE_SMALL, SPARSE_SMALL}, 1010);
    push_line('{IMPULSES, SPARSE_SMALL, SPARSE_SMALL, SPARSE_SMALL}, 1011);
    wait_hub_drained("lines at SHIFT 0", 40000);
    wait_slices(2, "slices at SHIFT 0");
    stop_engine("stop after the lines at SHIFT 0");
    check_counters("SHIFT 0", cycle);
    clamped_low = voxels_known - voxels_visible - voxels_at_top;
    $display("NOTE: SHIFT %0d, %0d known voxels, %0d at 65535, %0d between the clamps, %0d at or below 0", shift_shadow,
             voxels_known, voxels_at_top, voxels_visible, clamped_low);
    if (voxels_at_top < 100 || clamped_low < 100 || voxels_visible < 1000) begin
      error("SHIFT 0: the slices do not reach both clamps and the range between them");
    end

    // Stragglers in row 0. Every tag 1 ray runs along row 0, so the last updates of the slice go to word 7 of each
    // bank, the lowest word that the end of a ray can reach and one that the next sweep reads among its first.
    // The fans of the other half keep the banks busy meanwhile. The retirement then becomes due while those
    // updates still wait in the request queues, and only the queues' claims hold it back.
    set_fan_below(0);
    set_view(1, -1000.0, 0.5, 200.0, 0.0, 0.0, 1.0 / 128.0);
    set_fan_below(2);
    set_view(3, -1000.0, -0.5, 200.0, -0.9, 0.0, 0.8 / 128.0);
    shift_shadow = 5'(choose_shift(patterns, 1020, 3));
    write_configuration();
    queue_waits = probe_queue_waits;
    start_engine();
    push_realign_beats(120);
    for (int n = 0; n < 3; n++) push_line(patterns, 1020 + n);
    wait_hub_drained("lines ending in row 0", 60000);
    wait_slices(3, "slices ending in row 0");
    stop_engine("stop after the lines ending in row 0");
    check_counters("row 0", cycle);
    if (probes_present() && probe_queue_waits == queue_waits) begin
      error("row 0: no retirement was held back by queued updates alone");
    end
  endtask

  // A stop takes effect only once the front end has drained. Every ray of the first lines is skipped, so the lanes
  // stay idle, and when the stopped line ends its last beats are still in ingress, the filter and dispatch. After
  // the stop every view gets a real fan, so a sample left behind would become a ray in the slices after the next
  // start.
  task automatic run_drain();
    int patterns [4] = '{SMOOTH, SMOOTH, SMOOTH, SMOOTH};
    int samples [CHANNELS];
    logic [31:0] value;
    watchdog_cycles = 100000;
    power_on_reset();
    for (int v = 0; v < 4; v++) set_view_skipped(v);
    set_ramp_coefficients();
    write_configuration();
    start_engine();
    push_realign_beats(120);
    push_line(patterns, 1100);
    make_samples(SMOOTH, 11010, samples);
    push_view(samples, 0);
    push_view(samples, 1);
    push_view(samples, 2, 6);
    wait_hub_drained("first part of line 1");
    model_stop();
    reg_write(CTRL, 32'h2);
    read_status(value);
    if (!value[STOPPING_BIT]) error($sformatf("STATUS 0x%02h after a stop mid-line, STOPPING expected", value));
    push_view(samples, 2, 32, 31, -1, 0, 6);
    push_view(samples, 3);
    wait_status(IDLE_BIT, "stop with skipped rays", 20000);
    check_slices_left("stop with skipped rays");
    if (model_state != M_IDLE) error("engine idle before the line with the stop was finished");
    reg_read(IRQ_STATUS, value);
    if (!value[STOPPED_IRQ]) error("IRQ_STATUS.STOPPED not set after a stop");
    wait_slices(2, "empty slices up to the stop");
    check_counters("stop with skipped rays", cycle);

    set_fan_below(0);
    set_fan_left(1);
    set_fan_below(2);
    set_fan_left(3);
    shift_shadow = 5'(choose_shift(patterns, 1110, 3));
    write_configuration();
    start_engine();
    push_realign_beats(100);
    push_line(patterns, 1110);
    push_line(patterns, 1111);
    wait_hub_drained("lines after the stop", 40000);
    wait_slices(2, "slices after the stop");
    stop_engine("stop after the real fans");
    check_counters("after the stop with skipped rays", cycle);
  endtask
