// Engine state machine and the states of the two band halves. A half becomes pending when every ray of
// its tag 1 view has been dispatched, and starts to retire once no lane, queue, crossbar register or bank
// pipeline holds an update for it. A half is written again only after its retirement has cleared it.
// Stop and framing errors drain the datapath before the engine goes idle or clears the band.
module band_control (
  input  logic       clk,
  input  logic       rst_n,

  // register file
  input  logic       start_pulse,
  input  logic       stop_pulse,
  output logic [4:0] engine_state,
  output logic       retiring,
  output logic       ev_stopped,

  // ingress
  input  logic       framing_error,
  input  logic       between_lines,
  input  logic       aligned,
  input  logic       beat_valid,
  output logic       run,
  output logic       realign,
  output logic       new_line_allowed,

  // filter and dispatch
  input  logic       filter_empty,
  input  logic       dispatch_empty,
  input  logic       dispatch_blocked,
  input  logic       view_done,
  input  logic [1:0] view_done_tag,
  input  logic       view_done_half,
  output logic       flush,
  output logic [1:0] half_writable,

  // updates in flight
  input  logic [1:0] lane_holds_half,
  input  logic [1:0] queue_holds_half,
  input  logic [1:0] crossbar_holds_half,
  input  logic [1:0] bank_holds_half,

  // banks and retire unit
  input  logic [7:0] sweep_busy,
  input  logic       slice_done,
  output logic       clear_start,
  output logic       retire_start,
  output logic       retire_half,
  output logic       retire_hold
);

  typedef enum logic [4:0] {
    Idle     = 5'b00001,
    Running  = 5'b00010,
    Stopping = 5'b00100,
    Init     = 5'b01000,
    Recover  = 5'b10000
  } engine_t;

  typedef enum logic [1:0] {
    Accumulating = 2'd0,
    Pending      = 2'd1,
    Retiring     = 2'd2
  } half_t;

  engine_t    state;
  half_t      half_state [2];
  logic [1:0] armed;
  logic       init_then_run;
  logic       sweeping;
  logic       sweep_retire;
  logic [1:0] settle;
  logic       slice_in_flight;
  logic       last_retired;

  // sampled inputs
  // Status from across the die is registered here. Each decision that reads it waits until the
  // samples cover the cycle after the event it follows, by the settle count or the armed flag.
  logic       view_done_seen;
  logic       view_done_tag1;
  logic       view_done_half_seen;
  logic [1:0] holds_seen;
  logic       front_busy_seen;
  logic       line_open_seen;
  logic       blocked_seen;
  logic       banks_busy_seen;
  logic       slice_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_done_seen <= 1'b0;
      view_done_tag1 <= 1'b0;
      view_done_half_seen <= 1'b0;
      holds_seen <= '0;
      front_busy_seen <= 1'b0;
      line_open_seen <= 1'b0;
      blocked_seen <= 1'b0;
      banks_busy_seen <= 1'b0;
      slice_done_seen <= 1'b0;
    end else begin
      view_done_seen <= view_done;
      view_done_tag1 <= view_done_tag == 2'd1;
      view_done_half_seen <= view_done_half;
      holds_seen <= lane_holds_half | queue_holds_half | crossbar_holds_half | bank_holds_half;
      front_busy_seen <= beat_valid || !filter_empty || !dispatch_empty;
      line_open_seen <= aligned && !between_lines;
      blocked_seen <= dispatch_blocked;
      banks_busy_seen <= |sweep_busy;
      slice_done_seen <= slice_done;
    end
  end

  // retirement start
  logic [1:0] can_retire;
  logic       retire_pick;
  logic       retire_go;
  logic       active;

  assign active = (state == Running) || (state == Stopping) || (state == Recover);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      can_retire[h] = active && (half_state[h] == Pending) && armed[h] && !holds_seen[h] && !sweeping
                      && !slice_in_flight;
    end
  end

  // The halves retire strictly in turn, so slices leave in belt order even if an update of the older
  // slice is held up for longer than a line.
  assign retire_pick = !last_retired;
  assign retire_go = can_retire[retire_pick];

  // drain and sweep completion
  logic sweep_done;
  logic band_quiet;
  logic drained;

  assign sweep_done = sweeping && (settle == 2'd0) && !banks_busy_seen;
  assign band_quiet = (half_state[0] == Accumulating) && (half_state[1] == Accumulating) && !slice_in_flight
                      && !sweeping && !banks_busy_seen;
  assign drained = (settle == 2'd0) && !front_busy_seen && (holds_seen == 2'b00) && band_quiet;

  // engine
  logic issue_clear;
  logic stop_done;
  logic framing;

  assign framing = framing_error && active;
  assign issue_clear = ((state == Init) && !sweeping) || ((state == Recover) && !sweeping && drained);
  assign stop_done = (state == Stopping) && drained && !line_open_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Init;
      init_then_run <= 1'b0;
      ev_stopped <= 1'b0;
    end else begin
      ev_stopped <= stop_done;
      case (state)
        Init: begin
          if (sweep_done && init_then_run) begin
            state <= Running;
          end else if (sweep_done) begin
            state <= Idle;
          end
        end
        Idle: begin
          if (start_pulse) begin
            state <= Init;
            init_then_run <= 1'b1;
          end
        end
        Running: begin
          if (stop_pulse) begin
            state <= Stopping;
          end else if (framing_error) begin
            state <= Recover;
          end
        end
        Stopping: begin
          if (stop_done) begin
            state <= Idle;
          end
        end
        Recover: begin
          if (stop_pulse) begin
            state <= Stopping;
          end else if (sweep_done && !sweep_retire) begin
            state <= Running;
          end
        end
        default: begin
          state <= Init;
        end
      endcase
    end
  end

  // sweeps and settle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      sweep_retire <= 1'b0;
      settle <= '0;
      clear_start <= 1'b0;
      retire_start <= 1'b0;
      retire_half <= 1'b0;
      last_retired <= 1'b0;
      realign <= 1'b0;
      flush <= 1'b0;
    end else begin
      clear_start <= issue_clear;
      retire_start <= retire_go;
      realign <= issue_clear && (state == Init);
      flush <= framing;
      if (issue_clear) begin
        sweeping <= 1'b1;
        sweep_retire <= 1'b0;
        last_retired <= 1'b0;
      end else if (retire_go) begin
        sweeping <= 1'b1;
        sweep_retire <= 1'b1;
        retire_half <= retire_pick;
        last_retired <= retire_pick;
      end else if (sweep_done) begin
        sweeping <= 1'b0;
      end
      if (issue_clear || retire_go || framing || (state == Running && stop_pulse)
          || (state == Recover && stop_pulse)) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // half states
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_state[h] <= Accumulating;
        armed[h] <= 1'b0;
      end else if (state == Init) begin
        half_state[h] <= Accumulating;
        armed[h] <= 1'b0;
      end else begin
        armed[h] <= half_state[h] == Pending;
        case (half_state[h])
          Accumulating: begin
            if (active && view_done_seen && view_done_tag1 && (view_done_half_seen == 1'(h))) begin
              half_state[h] <= Pending;
            end
          end
          Pending: begin
            if (retire_go && (retire_pick == 1'(h))) begin
              half_state[h] <= Retiring;
            end
          end
          Retiring: begin
            if (sweep_done && sweep_retire && (retire_half == 1'(h))) begin
              half_state[h] <= Accumulating;
            end
          end
          default: begin
            half_state[h] <= Accumulating;
          end
        endcase
      end
    end
  end

  // slice on the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_in_flight <= 1'b0;
    end else if (retire_go) begin
      slice_in_flight <= 1'b1;
    end else if (slice_done_seen) begin
      slice_in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_hold <= 1'b0;
    end else begin
      retire_hold <= blocked_seen && ((half_state[0] == Retiring) || (half_state[1] == Retiring));
    end
  end

  // outputs
  assign engine_state = state;
  assign retiring = slice_in_flight;
  assign run = (state == Running) || (state == Recover) || ((state == Stopping) && aligned);
  assign new_line_allowed = state == Running;
  assign half_writable[0] = ((state == Running) || (state == Stopping)) && (half_state[0] == Accumulating);
  assign half_writable[1] = ((state == Running) || (state == Stopping)) && (half_state[1] == Accumulating);

endmodule
