// Band rule harness: the band slice with free inputs. The property is the band rule for one free word
// address, checked in every bank.
module band_harness #(
  parameter int LANES = 6,
  parameter int VOQ_DEPTH = 2,
  parameter logic [7:0] STEPPING_LANES = 8'h00,
  parameter int WORD_BITS = 9,
  parameter int LEMMAS = 0,
  parameter bit PLAIN_RUN = 1'b0,
  parameter bit GUIDED = 1'b0
) (
  input  logic                  clk,

  // engine and front end
  input  logic                  start_pulse,
  input  logic                  stop_pulse,
  input  logic                  framing_error,
  input  logic                  between_lines,
  input  logic                  aligned,
  input  logic                  beat_valid,
  input  logic                  filter_empty,
  input  logic                  dispatch_empty,
  input  logic                  dispatch_blocked,
  input  logic                  view_done,
  input  logic [1:0]            view_done_tag,
  input  logic                  view_done_half,

  // lanes
  input  logic [LANES-1:0]      ray_offer,
  input  logic [LANES-1:0]      ray_half,
  input  logic [LANES-1:0]      ray_end,
  input  logic [LANES-1:0]      emit,
  input  logic [LANES-1:0][2:0] emit_bank,
  input  logic [LANES-1:0][8:0] emit_word,
  input  logic [LANES-1:0]      ray_steep,
  input  logic [LANES-1:0]      ray_rising,
  input  logic [LANES-1:0][5:0] ray_first,
  input  logic [LANES-1:0][8:0] ray_lower,
  input  logic [LANES-1:0]      ray_step,

  // slice stream
  input  logic                  m_axis_tready
);

  // Restricts the search to a run without stops, framing errors or retire holds. Dispatch is blocked only
  // on a ray of a half that is not writable, which is the next line's tag 2 view at the earliest for the
  // half that retires.
  if (PLAIN_RUN) begin : g_plain
    always_comb begin
      assume (!stop_pulse && !framing_error && !dispatch_blocked);
    end
  end

  // reset in the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  logic [4:0] engine_state;
  logic [1:0] half_writable;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;

  band_slice #(
    .LANES          (LANES),
    .VOQ_DEPTH      (VOQ_DEPTH),
    .STEPPING_LANES (STEPPING_LANES),
    .WORD_BITS      (WORD_BITS)
  ) u_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_pulse      (start_pulse),
    .stop_pulse       (stop_pulse),
    .framing_error    (framing_error),
    .between_lines    (between_lines),
    .aligned          (aligned),
    .beat_valid       (beat_valid),
    .filter_empty     (filter_empty),
    .dispatch_empty   (dispatch_empty),
    .dispatch_blocked (dispatch_blocked),
    .view_done        (view_done),
    .view_done_tag    (view_done_tag),
    .view_done_half   (view_done_half),
    .shift            (5'd0),
    .ray_offer        (ray_offer),
    .ray_half         (ray_half),
    .ray_end          (ray_end),
    .emit             (emit),
    .emit_bank        (emit_bank),
    .emit_word        (emit_word),
    .emit_value       ('0),
    .ray_steep        (ray_steep),
    .ray_rising       (ray_rising),
    .ray_first        (ray_first),
    .ray_lower        (ray_lower),
    .ray_step         (ray_step),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .engine_state     (engine_state),
    .half_writable    (half_writable)
  );

  // A stepping ray starts within 128 rows of the slice. Its 64 steps then stay inside the 9-bit range, and a
  // ray that starts farther out never reaches the slice.
  for (genvar i = 0; i < LANES; i++) begin : g_start
    if (STEPPING_LANES[i]) begin : g_stepping
      always_comb begin
        assume ($signed(ray_lower[i]) >= -9'sd128 && $signed(ray_lower[i]) <= 9'sd127);
      end
    end
  end

  // band rule
  // One free word address stands for all of them. Each bank keeps a flag for it that is set when the
  // current sweep of its half reads the word, as the bench's checker numbers its sweeps.
  logic [9:0] word;
  logic [1:0] half_retiring;
  logic [1:0] was_retiring = 2'b00;
  logic       sweep_begins;

  formal_anyconst_word u_word (
    .value (word)
  );

  always_comb begin
    assume ((word[8:0] >> WORD_BITS) == 9'd0);
  end

  assign half_retiring[0] = u_slice.u_band_control.half_state[0] == 2'd2;
  assign half_retiring[1] = u_slice.u_band_control.half_state[1] == 2'd2;
  assign sweep_begins = half_retiring[word[9]] && !was_retiring[word[9]];

  always_ff @(posedge clk) begin
    was_retiring <= rst_n ? half_retiring : 2'b00;
  end

  for (genvar j = 0; j < 8; j++) begin : g_rule
    logic write_valid;
    logic write_update;
    logic [9:0] write_address;
    logic retire_valid;
    logic read_in_sweep = 1'b0;
    logic read_before;

    assign write_valid = u_slice.g_bank[j].u_bank.write_valid;
    assign write_update = u_slice.g_bank[j].u_bank.write_update;
    assign write_address = u_slice.g_bank[j].u_bank.write_address;
    assign retire_valid = u_slice.g_bank[j].u_bank.retire_valid;
    assign read_before = read_in_sweep && !sweep_begins;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_in_sweep <= 1'b0;
      end else if (write_valid && retire_valid && write_address == word) begin
        read_in_sweep <= 1'b1;
      end else begin
        read_in_sweep <= read_before;
      end
    end

    always_comb begin
      if (rst_n && write_valid && write_update && write_address == word && half_retiring[word[9]]) begin
        assert (!read_before);
      end
    end
  end

  // in-flight lemmas
  // An update of a half that is retiring is nowhere between the lanes and the SRAM write, and none is once a
  // pending half is armed with its claims seen clear. The queues are read from their entries rather than
  // their claims. LEMMAS 1 makes the band rule inductive on the RTL, and LEMMAS 2 on the copy whose banks
  // never claim a half, where the bank pipelines are left out of both lemmas.
  logic [1:0] front_flight;
  logic [7:0][1:0] stage_flight;
  logic [1:0] bank_flight;
  logic [1:0] in_flight;
  logic [1:0] due_clear;

  always_comb begin
    front_flight = u_slice.crossbar_holds_half;
    for (int i = 0; i < LANES; i++) begin
      front_flight = front_flight | u_slice.lane_holds_half[i];
    end
    bank_flight = '0;
    for (int j = 0; j < 8; j++) begin
      bank_flight = bank_flight | stage_flight[j];
    end
  end

  assign in_flight = front_flight | ((LEMMAS == 2) ? 2'b00 : bank_flight);

  // bank pipeline stages, youngest first: input, read, add, write
  for (genvar j = 0; j < 8; j++) begin : g_stage
    logic [3:0]       update;
    logic [3:0]       retire;
    logic [3:0][9:0]  address;
    logic [3:0][1:0]  update_half;

    assign update = {u_slice.g_bank[j].u_bank.write_update, u_slice.g_bank[j].u_bank.add_update,
                     u_slice.g_bank[j].u_bank.read_update, u_slice.g_bank[j].u_bank.input_update};
    assign retire = {u_slice.g_bank[j].u_bank.write_valid && u_slice.g_bank[j].u_bank.retire_valid,
                     u_slice.g_bank[j].u_bank.add_retire, u_slice.g_bank[j].u_bank.read_retire,
                     u_slice.g_bank[j].u_bank.input_retire};
    assign address = {u_slice.g_bank[j].u_bank.write_address, u_slice.g_bank[j].u_bank.add_address,
                      u_slice.g_bank[j].u_bank.read_address, u_slice.g_bank[j].u_bank.input_address};

    for (genvar s = 0; s < 4; s++) begin : g_half
      assign update_half[s] = {update[s] && address[s][9], update[s] && !address[s][9]};
    end

    assign stage_flight[j] = update_half[0] | update_half[1] | update_half[2] | update_half[3];

    // With the banks' claims dropped, a retirement may start with updates of its half in a pipeline. They
    // stay ahead of every retire read, and none is left for the word once the sweep has read it.
    if (LEMMAS == 2) begin : g_ahead
      always_comb begin
        if (rst_n) begin
          for (int younger = 0; younger < 4; younger++) begin
            for (int older = younger + 1; older < 4; older++) begin
              for (int h = 0; h < 2; h++) begin
                assert (!(half_retiring[h] && update_half[younger][h] && retire[older]));
              end
            end
          end
          for (int stage = 0; stage < 3; stage++) begin
            assert (!(half_retiring[word[9]] && g_rule[j].read_before && update[stage] && address[stage] == word));
          end
          if (!u_slice.u_band_control.sweeping) begin
            assert (!u_slice.sweep_busy[j]);
          end
        end
      end
    end
  end

  logic [LANES-1:0][1:0] queued;
  logic [1:0]            queued_any;

  for (genvar i = 0; i < LANES; i++) begin : g_queue_flight
    always_comb begin
      queued[i] = '0;
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < VOQ_DEPTH; k++) begin
          if (u_slice.g_lane[i].u_voq.valid[q][k]) begin
            queued[i][u_slice.g_lane[i].u_voq.entry[q][k][9]] = 1'b1;
          end
        end
      end
    end

    // Each queue holds a run of entries from its read pointer, and its request and full flags follow them.
    if (LEMMAS != 0) begin : g_on
      for (genvar q = 0; q < 8; q++) begin : g_queue
        logic [VOQ_DEPTH-1:0] valid;
        int read_pointer;
        int write_pointer;
        int count;

        assign valid = u_slice.g_lane[i].u_voq.valid[q];
        assign read_pointer = int'(u_slice.g_lane[i].u_voq.read_pointer[q]);
        assign write_pointer = int'(u_slice.g_lane[i].u_voq.write_pointer[q]);

        always_comb begin
          count = 0;
          for (int k = 0; k < VOQ_DEPTH; k++) begin
            count = count + int'(valid[k]);
          end
          if (rst_n) begin
            assert (read_pointer < VOQ_DEPTH && write_pointer < VOQ_DEPTH);
            assert (write_pointer == (read_pointer + count) % VOQ_DEPTH);
            for (int k = 0; k < VOQ_DEPTH; k++) begin
              assert (valid[k] == ((k - read_pointer + VOQ_DEPTH) % VOQ_DEPTH < count));
            end
            assert (u_slice.g_lane[i].u_voq.request[q] == |valid);
            assert (u_slice.g_lane[i].u_voq.full[q] == &valid);
          end
        end
      end
    end
  end

  always_comb begin
    queued_any = '0;
    for (int i = 0; i < LANES; i++) begin
      queued_any = queued_any | queued[i];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_lemma
    assign due_clear[h] = u_slice.u_band_control.half_state[h] == 2'd1 && u_slice.u_band_control.armed[h]
                          && !u_slice.u_band_control.holds_seen[h];

    if (LEMMAS != 0) begin : g_on
      always_comb begin
        if (rst_n) begin
          assert (!(half_retiring[h] && (in_flight[h] || queued_any[h])));
          assert (!(due_clear[h] && (in_flight[h] || queued_any[h])));
        end
      end
    end
  end

  // reach
  // The engine runs, a sweep reads the free word, and a retirement is due but for updates that wait in the
  // request queues.
  logic [7:0] sweep_reads_word;
  logic [1:0] due_but_queued;

  for (genvar j = 0; j < 8; j++) begin : g_reach
    assign sweep_reads_word[j] = g_rule[j].write_valid && g_rule[j].retire_valid && g_rule[j].write_address == word;
  end

  for (genvar h = 0; h < 2; h++) begin : g_due
    assign due_but_queued[h] = u_slice.u_band_control.active && u_slice.u_band_control.half_state[h] == 2'd1
                               && u_slice.u_band_control.armed[h] && !u_slice.u_band_control.sweeping
                               && !u_slice.u_band_control.slice_in_flight && u_slice.u_band_control.retire_pick == 1'(h)
                               && queued_any[h] && !in_flight[h];
  end

  always_comb begin
    if (rst_n) begin
      cover (engine_state == 5'b00010);
      cover (|sweep_reads_word);
      cover (|due_but_queued);
    end
  end

  // Guided search for a counterexample with stepping rays. Lane 0 runs the tail of a tag 1 ray along row 0
  // (x = 56 to 63, only its upper voxels in the slice), whose last updates go to word 7 of every bank. The
  // other lanes run rays of the other half, and the slice stream is always ready.
  if (GUIDED) begin : g_guided
    always_comb begin
      assume (word == 10'h207);
      assume (m_axis_tready);
      assume (!view_done || (view_done_tag == 2'd1 && view_done_half));
      assume (!ray_offer[0] || (ray_half[0] && !ray_steep[0] && ray_first[0] == 6'd56
                                && ray_lower[0] == 9'h1ff && !ray_step[0]));
      for (int i = 1; i < LANES; i++) begin
        assume (!ray_offer[i] || !ray_half[i]);
      end
    end
  end

endmodule
