// Reference model of the backprojector for the testbench, written from the interface specification
package backprojector_tb_pkg;

  localparam int SIZE = 64;
  localparam int VOXELS = SIZE * SIZE;
  localparam int CHANNELS = 128;
  localparam int TAPS = 16;
  localparam longint ACC_MAX = 64'sd2147483647;
  localparam longint ACC_MIN = -64'sd2147483648;

  typedef logic [31:0] view_registers_t [9];

  // Figures of the checkers bound into the RTL (backprojector_probes.sv). Each checker counts itself in at time 0,
  // so a build without them shows zero checkers.
  int probe_lanes = 0;
  int probe_banks = 0;
  int probe_band_controls = 0;
  longint probe_lane_request_cycles = 0;
  realtime probe_request_time = 0.0;
  bit probe_half_retiring [2] = '{1'b0, 1'b0};
  longint probe_retire_reads = 0;
  longint probe_updates_ahead = 0;
  longint probe_band_errors = 0;
  longint probe_queue_waits = 0;
  longint probe_pipeline_waits = 0;

  // Filter cases reached, for the directed filter run
  typedef struct {
    int ties_positive;
    int ties_negative;
    int saturated_positive;
    int saturated_negative;
  } filter_cases_t;

  // One slice of accumulators. Positive and negative contributions are summed apart, so that a voxel
  // whose saturation would depend on the order of arrival can be told from one that cannot saturate.
  class slice_model;
    longint positive [VOXELS];
    longint negative [VOXELS];
    string label;

    function new(string name);
      label = name;
      foreach (positive[i]) begin
        positive[i] = 0;
        negative[i] = 0;
      end
    endfunction

    function automatic int add(longint x, longint y, longint value);
      int index;
      if (x < 0 || x >= SIZE || y < 0 || y >= SIZE) begin
        return 0;
      end
      index = int'(y) * SIZE + int'(x);
      if (value > 0) positive[index] += value;
      if (value < 0) negative[index] += value;
      return 1;
    endfunction

    // must: some voxel saturates in every order; may: some voxel saturates in some order
    function automatic void saturation(ref bit must, ref bit may);
      for (int i = 0; i < VOXELS; i++) begin
        longint sum = positive[i] + negative[i];
        if (sum > ACC_MAX || sum < ACC_MIN) must = 1'b1;
        if (positive[i] > ACC_MAX || negative[i] < ACC_MIN) may = 1'b1;
      end
    endfunction

    // Saturating adds are monotone, so over every order of arrival the accumulator is lowest with the
    // positive updates first and highest with the negative ones first
    function automatic void expected_voxels(int shift, ref int low [VOXELS], ref int high [VOXELS]);
      for (int i = 0; i < VOXELS; i++) begin
        longint lowest = clamp(((positive[i] > ACC_MAX) ? ACC_MAX : positive[i]) + negative[i]);
        longint highest = clamp(((negative[i] < ACC_MIN) ? ACC_MIN : negative[i]) + positive[i]);
        low[i] = retire_voxel(lowest, shift);
        high[i] = retire_voxel(highest, shift);
      end
    endfunction

    static function automatic longint clamp(longint value);
      if (value > ACC_MAX) return ACC_MAX;
      if (value < ACC_MIN) return ACC_MIN;
      return value;
    endfunction

    static function automatic int retire_voxel(longint acc, int shift);
      longint value = (shift == 0) ? acc : ((acc + (64'sd1 <<< (shift - 1))) >>> shift);
      if (value < 0) return 0;
      if (value > 65535) return 65535;
      return int'(value);
    endfunction
  endclass

  // Range of each retired voxel that a slice must show. A slice left in the band by a framing error in a
  // tag 2 or 3 view is optional.
  class expected_slice;
    int low [VOXELS];
    int high [VOXELS];
    string label;
    bit optional;
  endclass

  // Filter and ray arithmetic, as static methods so that the simulator builds them once
  class arithmetic;
    static function automatic longint sample_at(const ref int samples [CHANNELS], input int c);
      if (c < 0 || c >= CHANNELS) begin
        return 0;
      end
      return longint'(samples[c]);
    endfunction

    static function automatic longint round_half_away(longint acc);
      if (acc >= 0) begin
        return (acc + 1024) >>> 11;
      end
      return -((-acc + 1024) >>> 11);
    endfunction

    static function automatic void ramp_filter(input logic [11:0] coeff [TAPS], const ref int samples [CHANNELS],
                                        ref int filtered [CHANNELS], ref filter_cases_t cases);
      for (int c = 0; c < CHANNELS; c++) begin
        longint acc = 0;
        longint rounded;
        for (int k = 0; k < TAPS; k++) begin
          longint h = longint'($signed(coeff[k]));
          acc += h * (sample_at(samples, c - 16 + k) + sample_at(samples, c + 15 - k));
        end

        // bookkeeping of the cases a directed run must reach
        if (acc > 0 && (acc & 2047) == 1024) cases.ties_positive++;
        if (acc < 0 && ((-acc) & 2047) == 1024) cases.ties_negative++;

        rounded = round_half_away(acc);
        if (rounded > 32767) begin
          filtered[c] = 32767;
          cases.saturated_positive++;
        end
        else if (rounded < -32768) begin
          filtered[c] = -32768;
          cases.saturated_negative++;
        end
        else begin
          filtered[c] = int'(rounded);
        end
      end
    endfunction

    static function automatic longint signed32(logic [31:0] value);
      return longint'($signed(value));
    endfunction

    // Adds the rays of one filtered view into a slice and returns the number of in-slice updates
    static function automatic int backproject_view(slice_model target, input view_registers_t registers,
                                            const ref int filtered [CHANNELS]);
      longint sx = signed32(registers[0]);
      longint sy = signed32(registers[1]);
      longint ax = signed32(registers[2]);
      longint ay = signed32(registers[3]);
      longint px = signed32(registers[4]);
      longint py = signed32(registers[5]);
      longint qx = signed32(registers[6]);
      longint qy = signed32(registers[7]);
      longint corner = longint'(registers[8][7:0]);
      int updates = 0;

      if (corner > 128) corner = 128;

      for (int c = 0; c < CHANNELS; c++) begin
        longint dx17;
        longint dy17;
        longint ex17;
        longint ey17;
        longint major17;
        longint minor17;
        longint major_s;
        longint minor_s;
        longint slope;
        longint start;
        bit steep;

        // detector point of channel c at t = c - 1/2, in units of 2^-17 voxel
        if (c <= corner) begin
          dx17 = 2 * ax + (2 * c - 1) * px;
          dy17 = 2 * ay + (2 * c - 1) * py;
        end
        else begin
          dx17 = 2 * ax + 2 * corner * px + (2 * (c - corner) - 1) * qx;
          dy17 = 2 * ay + 2 * corner * py + (2 * (c - corner) - 1) * qy;
        end
        ex17 = dx17 - 2 * sx;
        ey17 = dy17 - 2 * sy;
        if (ex17 == 0 && ey17 == 0) continue;

        // steepness, slope and start
        steep = ((ey17 < 0) ? -ey17 : ey17) > ((ex17 < 0) ? -ex17 : ex17);
        major17 = steep ? ey17 : ex17;
        minor17 = steep ? ex17 : ey17;
        major_s = steep ? sy : sx;
        minor_s = steep ? sx : sy;
        slope = (minor17 * 65536) / major17;
        start = minor_s - ((slope * major_s) >>> 16);

        // lane updates
        for (int m = 0; m < SIZE; m++) begin
          longint p = start + m * slope;
          longint lower = p >>> 16;
          longint f = (p >>> 8) & 255;
          longint low_value = longint'(filtered[c]) * (256 - f);
          longint high_value = longint'(filtered[c]) * f;
          if (steep) begin
            updates += target.add(lower, m, low_value);
            updates += target.add(lower + 1, m, high_value);
          end
          else begin
            updates += target.add(m, lower, low_value);
            updates += target.add(m, lower + 1, high_value);
          end
        end
      end
      return updates;
    endfunction
  endclass

  // Sample patterns
  localparam int SMOOTH = 0;
  localparam int ZERO = 1;
  localparam int CONSTANT = 2;
  localparam int IMPULSES = 3;
  localparam int SPARSE_SMALL = 4;
  localparam int BLOCKS = 5;
  localparam int NOISE = 6;
  localparam int SINGLE = 7;
  localparam int ALTERNATING = 8;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0] tag;
    logic last;
  } beat_t;

  // Sample lines and their beats. Its own generator (xorshift32) keeps the data the same in every simulator.
  class stimulus;
    int unsigned state = 32'h1234_5678;

    function automatic int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function automatic int below(int limit);
      return int'(next() % limit);
    endfunction

    function automatic void make_samples(int pattern, int seed, ref int samples [CHANNELS], input int value);
      state = 32'h0BAD_5EED ^ (32'(seed) * 32'h9E37_79B1);
      void'(next());
      for (int c = 0; c < CHANNELS; c++) samples[c] = 0;
      case (pattern)
        SMOOTH: begin
          for (int c = 0; c < CHANNELS; c++) samples[c] = 1500 + below(120);
          for (int n = 0; n < 4; n++) begin
            int centre = below(CHANNELS);
            int width = 6 + below(30);
            int height = 3000 + below(14000);
            for (int c = 0; c < CHANNELS; c++) begin
              int d = c - centre;
              if (d * d < width * width) samples[c] += height - height * d * d / (width * width);
            end
          end
        end
        CONSTANT: begin
          for (int c = 0; c < CHANNELS; c++) samples[c] = value;
        end
        IMPULSES: begin
          samples[8] = 1;
          samples[42] = 3;
          samples[76] = 65535;
          samples[110] = 2;
        end
        SPARSE_SMALL: begin
          for (int c = 0; c < CHANNELS; c++) samples[c] = below(6);
        end
        BLOCKS: begin
          int c = 2;
          while (c < CHANNELS) begin
            int length = 1 + below(6);
            for (int i = 0; i < length && c + i < CHANNELS; i++) samples[c + i] = 65535;
            c += length + 3 + below(12);
          end
        end
        NOISE: begin
          for (int c = 0; c < CHANNELS; c++) samples[c] = below(65536);
        end
        SINGLE: begin
          samples[64] = value;
        end
        ALTERNATING: begin
          for (int c = 0; c < CHANNELS; c += 4) samples[c] = value;
        end
        default: ;
      endcase
      for (int c = 0; c < CHANNELS; c++) begin
        if (samples[c] > 65535) samples[c] = 65535;
      end
    endfunction

    // Beats first_beat to beats - 1 of a view; tlast on beat last_at, the wrong tag on beat wrong_tag_beat
    function automatic void view_beats(ref beat_t queue [$], input int samples [CHANNELS], input int tag,
                                       input int beats, input int last_at, input int wrong_tag_beat,
                                       input int wrong_tag, input int first_beat);
      for (int b = first_beat; b < beats; b++) begin
        beat_t beat;
        for (int i = 0; i < 4; i++) begin
          int c = 4 * b + i;
          beat.data[16 * i +: 16] = (c < CHANNELS) ? 16'(samples[c]) : 16'(c * 97);
        end
        beat.tag = (b == wrong_tag_beat) ? 2'(wrong_tag) : 2'(tag);
        beat.last = (b == last_at);
        queue.push_back(beat);
      end
    endfunction

    function automatic void line_beats(ref beat_t queue [$], input int patterns [4], input int seed,
                                       input int values [4]);
      for (int v = 0; v < 4; v++) begin
        int samples [CHANNELS];
        make_samples(patterns[v], seed * 4 + v, samples, values[v]);
        view_beats(queue, samples, v, 32, 31, -1, 0, 0);
      end
    endfunction

    // The end of a line, from beat from_beat of 128
    function automatic void realign_beats(ref beat_t queue [$], input int from_beat);
      for (int b = from_beat; b < 128; b++) begin
        beat_t beat;
        beat.data = {16'(b), 16'(b + 1), 16'(b + 2), 16'(b + 3)};
        beat.tag = 2'(b / 32);
        beat.last = (b % 32 == 31);
        queue.push_back(beat);
      end
    endfunction

    // Smallest shift that keeps the planned slices below a quarter of full scale
    function automatic int choose_shift(input logic [11:0] coeff [TAPS], input view_registers_t geometry [4],
                                        input int patterns [4], input int first_seed, input int lines);
      longint peak = 1;
      int shift = 0;
      slice_model previous = null;
      filter_cases_t unused;
      for (int n = 0; n < lines; n++) begin
        slice_model down = previous;
        slice_model up = new("");
        if (down == null) down = new("");
        for (int v = 0; v < 4; v++) begin
          int samples [CHANNELS];
          int filtered [CHANNELS];
          make_samples(patterns[v], (first_seed + n) * 4 + v, samples, 0);
          arithmetic::ramp_filter(coeff, samples, filtered, unused);
          void'(arithmetic::backproject_view((v < 2) ? down : up, geometry[v], filtered));
        end
        for (int i = 0; i < VOXELS; i++) begin
          if (down.positive[i] + down.negative[i] > peak) peak = down.positive[i] + down.negative[i];
        end
        previous = up;
      end
      while ((peak >>> shift) > 16383) shift++;
      return shift;
    endfunction

    // First row of a slice whose accumulators left and right of x = 32 differ by more than the 8-bit fraction
    // can explain, or an empty string
    function automatic string symmetry_report(slice_model slice);
      longint left [SIZE];
      longint right [SIZE];
      longint left_size [SIZE];
      longint right_size [SIZE];
      longint total = 0;
      string report = "";
      foreach (left[y]) begin
        left[y] = 0;
        right[y] = 0;
        left_size[y] = 0;
        right_size[y] = 0;
      end
      for (int i = 0; i < VOXELS; i++) begin
        int x = i % SIZE;
        int y = i / SIZE;
        longint a = slice.positive[i] + slice.negative[i];
        longint size = (a < 0) ? -a : a;
        if (x < 32 && x > 0) begin
          left[y] += a;
          left_size[y] += size;
        end
        if (x > 32) begin
          right[y] += a;
          right_size[y] += size;
        end
        total += size;
      end
      foreach (left[y]) begin
        longint margin = (left_size[y] + right_size[y]) / 50 + 4096;
        longint difference = (left[y] > right[y]) ? left[y] - right[y] : right[y] - left[y];
        longint size_difference = (left_size[y] > right_size[y]) ? left_size[y] - right_size[y] :
                                                                  right_size[y] - left_size[y];
        if (report == "" && (difference > margin || size_difference > margin)) begin
          report = $sformatf("row %0d sums to %0d (%0d in size) left of x = 32 and %0d (%0d) right of it", y,
                             left[y], left_size[y], right[y], right_size[y]);
        end
      end
      if (total == 0) report = "the slice is empty";
      return report;
    endfunction
  endclass

endpackage
