// Sample stream ingress: beat, view and line counts, framing checks and realignment.
// Every accepted beat is checked against the count and, while aligned, pushed into a two-entry
// buffer towards the filter. A framing error, a reset or a realign request puts ingress into
// discard mode, which ends with the next beat that carries tlast and tag 3.
module ingress (
  input  logic        clk,
  input  logic        rst_n,

  // sample stream
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // control
  input  logic        run,
  input  logic        realign,
  input  logic        new_line_allowed,

  // beats to the filter
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_tag,
  output logic [4:0]  beat_index,
  output logic        beat_parity,

  // events and state
  output logic        framing_error,
  output logic        line_first_beat,
  output logic        line_last_beat,
  output logic        aligned,
  output logic        between_lines
);

  logic        discarding;
  logic [4:0]  beat_count;
  logic [1:0]  view_count;
  logic        line_parity;

  // port handshake
  // Ready is formed from registers only, so the input budget is spent on the checks below.
  logic line_start;
  logic room;
  logic accept;

  assign line_start = (beat_count == 5'd0) && (view_count == 2'd0);
  assign s_axis_tready = run && (discarding || (room && (!line_start || new_line_allowed)));
  assign accept = s_axis_tvalid && s_axis_tready;

  // framing checks
  logic last_expected;
  logic tag_wrong;
  logic last_wrong;
  logic beat_error;
  logic realigning_beat;
  logic beat_taken;
  logic beat_popped;

  assign last_expected = (beat_count == 5'd31);
  assign tag_wrong = (s_axis_tuser != view_count);
  assign last_wrong = (s_axis_tlast != last_expected);
  assign beat_error = accept && !discarding && !realign && (tag_wrong || last_wrong);
  assign realigning_beat = s_axis_tlast && (s_axis_tuser == 2'd3);
  assign beat_taken = accept && !discarding && !realign && !beat_error;

  // counts and mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      beat_count <= 5'd0;
      view_count <= 2'd0;
      line_parity <= 1'b0;
    end else if (realign || beat_error) begin
      discarding <= 1'b1;
      beat_count <= 5'd0;
      view_count <= 2'd0;
      line_parity <= 1'b0;
    end else if (accept && discarding) begin
      if (realigning_beat) begin
        discarding <= 1'b0;
      end
    end else if (beat_taken) begin
      beat_count <= beat_count + 5'd1;
      if (last_expected) begin
        view_count <= view_count + 2'd1;
        if (view_count == 2'd3) begin
          line_parity <= !line_parity;
        end
      end
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      line_first_beat <= 1'b0;
      line_last_beat <= 1'b0;
    end else begin
      framing_error <= beat_error;
      line_first_beat <= beat_taken && line_start;
      line_last_beat <= beat_taken && last_expected && (view_count == 2'd3);
    end
  end

  assign aligned = !discarding;
  assign between_lines = !discarding && line_start;

  // beat buffer
  // The buffer is emptied on an error or a realign, because the filter drops the partial view
  // a cycle or two later and must not see its remaining beats afterwards. It is written from the
  // port handshake, so its clock is not gated.
  logic flush_buffer;

  assign flush_buffer = realign || beat_error;
  assign beat_popped = beat_valid && beat_ready;

  two_entry_buffer #(
    .WIDTH (72),
    .GATED (1'b0)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .flush     (flush_buffer),
    .push      (beat_taken),
    .push_data ({s_axis_tdata, view_count, beat_count, line_parity}),
    .pop       (beat_popped),
    .valid     (beat_valid),
    .room      (room),
    .head      ({beat_data, beat_tag, beat_index, beat_parity})
  );

endmodule
