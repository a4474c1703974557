// One accumulator bank. Updates from the crossbar register are read, added and written back in a fixed
// pipeline: input register, SRAM read, read data register, add, write. A read misses the writes of the
// three operations ahead of it, so the add stage forwards their results, most recent first. In slots the
// crossbar leaves empty, a sweep pointer either clears every word or retires one half, reading each word
// in address order, writing zero to it and sending the converted voxel to the retire unit.
module bank #(
  parameter int VOXEL_QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // update from the crossbar register
  input  logic        update_valid,
  input  logic [33:0] update_payload,

  // sweeps from the band control
  input  logic        clear_start,
  input  logic        retire_start,
  input  logic        retire_half,
  input  logic        retire_hold,
  input  logic [4:0]  shift,
  output logic        sweep_busy,
  output logic        hold,
  output logic [1:0]  holds_half,
  output logic        saturation,

  // voxels to the retire unit
  output logic        voxel_valid,
  output logic [15:0] voxel_data,
  input  logic        voxel_taken
);

  localparam int CreditWidth = $clog2(VOXEL_QUEUE_DEPTH + 1);
  localparam logic [CreditWidth-1:0] CreditsFull = CreditWidth'(VOXEL_QUEUE_DEPTH);

  // sweep pointer
  logic                   sweep_active;
  logic                   sweep_retire;
  logic [9:0]             sweep_address;
  logic [CreditWidth-1:0] credits;
  logic                   slot_free;
  logic                   retire_issue;
  logic                   clear_issue;
  logic                   sweep_issue;
  logic                   sweep_last;

  assign slot_free = !update_valid;
  assign retire_issue = sweep_active && sweep_retire && slot_free && (credits != '0);
  assign clear_issue = sweep_active && !sweep_retire && slot_free;
  assign sweep_issue = retire_issue || clear_issue;
  assign sweep_last = (&sweep_address[8:0]) && (sweep_retire || sweep_address[9]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_retire <= 1'b0;
      sweep_address <= '0;
    end else if (clear_start) begin
      sweep_active <= 1'b1;
      sweep_retire <= 1'b0;
      sweep_address <= '0;
    end else if (retire_start) begin
      sweep_active <= 1'b1;
      sweep_retire <= 1'b1;
      sweep_address <= {retire_half, 9'd0};
    end else if (sweep_issue) begin
      sweep_active <= !sweep_last;
      sweep_address <= sweep_address + 10'd1;
    end
  end

  // A retire read is taken only while the voxel queue has room for it and for every read in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CreditsFull;
    end else if (retire_issue && !voxel_taken) begin
      credits <= credits - 1'b1;
    end else if (voxel_taken && !retire_issue) begin
      credits <= credits + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= retire_hold && sweep_active && sweep_retire;
    end
  end

  // input register
  logic        input_update;
  logic        input_retire;
  logic        input_clear;
  logic [9:0]  input_address;
  logic [23:0] input_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_update <= 1'b0;
      input_retire <= 1'b0;
      input_clear <= 1'b0;
    end else begin
      input_update <= update_valid;
      input_retire <= retire_issue;
      input_clear <= clear_issue;
    end
  end

  // The address and value of a stage are read only with one of its valid bits, so each stage's pair
  // loads only when an operation enters it.
  logic input_load;
  logic input_clk;

  assign input_load = update_valid || sweep_issue;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_address <= '0;
      input_value <= '0;
    end else begin
      input_address <= update_valid ? update_payload[9:0] : sweep_address;
      input_value <= update_payload[33:10];
    end
  end

  // SRAM
  logic [31:0] read_data;
  logic        write_valid;
  logic        write_update;
  logic [9:0]  write_address;
  logic [31:0] write_data;

  sram_wrapper u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (input_update || input_retire),
    .read_address  (input_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // read stage
  logic        read_update;
  logic        read_retire;
  logic        read_clear;
  logic [9:0]  read_address;
  logic [23:0] read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_retire <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_update <= input_update;
      read_retire <= input_retire;
      read_clear <= input_clear;
    end
  end

  // read stage address and value
  logic read_load;
  logic read_clk;

  assign read_load = input_update || input_retire || input_clear;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_value <= '0;
    end else begin
      read_address <= input_address;
      read_value <= input_value;
    end
  end

  // forwarding compare
  // The compare is made a cycle ahead of the add, against the three operations that will then sit in
  // the result register and the two history registers. Its priority is resolved there too, so that the
  // add loop sees a one-hot select.
  logic        add_update;
  logic        add_retire;
  logic        add_clear;
  logic [9:0]  add_address;
  logic [23:0] add_value;
  logic        select_write;
  logic        select_recent;
  logic        select_older;
  logic        select_read;
  logic        recent_valid;
  logic [9:0]  recent_address;
  logic [31:0] recent_data;
  logic [31:0] older_data;
  logic        add_writes;
  logic        match_write;
  logic        match_recent;
  logic        match_older;

  assign add_writes = add_update || add_retire || add_clear;
  assign match_write = add_writes && (read_address == add_address);
  assign match_recent = write_valid && (read_address == write_address);
  assign match_older = recent_valid && (read_address == recent_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_update <= 1'b0;
      add_retire <= 1'b0;
      add_clear <= 1'b0;
      select_write <= 1'b0;
      select_recent <= 1'b0;
      select_older <= 1'b0;
      select_read <= 1'b1;
    end else begin
      add_update <= read_update;
      add_retire <= read_retire;
      add_clear <= read_clear;
      select_write <= match_write;
      select_recent <= !match_write && match_recent;
      select_older <= !match_write && !match_recent && match_older;
      select_read <= !match_write && !match_recent && !match_older;
    end
  end

  // The add stage's address and value enter the loop below only as operands, so their clock may be
  // gated. The select, result and history registers keep the free-running clock.
  logic add_load;
  logic add_clk;

  assign add_load = read_update || read_retire || read_clear;

  clock_gate u_gate_add (
    .clk         (clk),
    .enable      (add_load),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_address <= '0;
      add_value <= '0;
    end else begin
      add_address <= read_address;
      add_value <= read_value;
    end
  end

  // forwarding select
  logic [31:0] current;

  assign current = ({32{select_write}} & write_data)
                   | ({32{select_recent}} & recent_data)
                   | ({32{select_older}} & older_data)
                   | ({32{select_read}} & read_data);

  // saturating add
  // The value is 24 bits wide, so only the low 24 bits need a carry chain. It is split in two
  // halves, and everything above the lower half (upper half, top byte and saturation) is formed for
  // both of its carries and picked at the end. The top byte is the old one, one more or one less,
  // and an overflow can only come from a top byte of 0x7F going up or 0x80 going down. The block sums
  // are kept as nets, because synthesis otherwise folds the carry-select back into a slower ripple.
  logic        value_negative;
  (* keep *) logic [12:0] low_sum;
  logic        low_carry;
  logic [7:0]  high;
  logic [7:0]  high_up;
  logic [7:0]  high_down;
  logic        high_max;
  logic        high_min;
  logic [31:0] forced_result;
  (* keep *) logic [12:0] middle_sum [2];
  logic        value_carry [2];
  logic [7:0]  high_sum [2];
  logic        overflow_case [2];
  logic        force_case [2];
  logic [19:0] upper_case [2];
  logic        overflow;
  logic        force_result;
  logic [31:0] result;

  assign value_negative = add_value[23];
  assign low_sum = {1'b0, current[11:0]} + {1'b0, add_value[11:0]};
  assign low_carry = low_sum[12];

  assign high = current[31:24];
  assign high_up = high + 8'd1;
  assign high_down = high - 8'd1;
  assign high_max = (high == 8'h7F);
  assign high_min = (high == 8'h80);

  // Clears and retires write zero, and a saturated update writes the limit of the value's sign.
  assign forced_result = !add_update ? 32'd0 : value_negative ? 32'h8000_0000 : 32'h7FFF_FFFF;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      middle_sum[c] = {1'b0, current[23:12]} + {1'b0, add_value[23:12]} + 13'(c);
      value_carry[c] = middle_sum[c][12];
      case ({value_negative, value_carry[c]})
        2'b01: high_sum[c] = high_up;
        2'b10: high_sum[c] = high_down;
        default: high_sum[c] = high;
      endcase
      overflow_case[c] = value_negative ? (!value_carry[c] && high_min) : (value_carry[c] && high_max);
      force_case[c] = !add_update || overflow_case[c];
      upper_case[c] = force_case[c] ? forced_result[31:12] : {high_sum[c], middle_sum[c][11:0]};
    end
  end

  assign overflow = low_carry ? overflow_case[1] : overflow_case[0];
  assign force_result = low_carry ? force_case[1] : force_case[0];
  assign result[31:12] = low_carry ? upper_case[1] : upper_case[0];
  assign result[11:0] = force_result ? forced_result[11:0] : low_sum[11:0];

  // result register and write history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_update <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      recent_valid <= 1'b0;
      recent_address <= '0;
      recent_data <= '0;
      older_data <= '0;
      saturation <= 1'b0;
    end else begin
      write_valid <= add_writes;
      write_update <= add_update;
      write_address <= add_address;
      write_data <= result;
      recent_valid <= write_valid;
      recent_address <= write_address;
      recent_data <= write_data;
      older_data <= recent_data;
      saturation <= add_update && overflow;
    end
  end

  // retired accumulator
  logic        retire_valid;
  logic [31:0] retire_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= add_retire;
    end
  end

  // loaded by each retire read
  logic retire_clk;

  clock_gate u_gate_retire (
    .clk         (clk),
    .enable      (add_retire),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_value <= '0;
    end else begin
      retire_value <= current;
    end
  end

  // local copy of the shift
  // SHIFT lives in the register file across the die. A copy here keeps that wire out of the conversion path,
  // and SHIFT changes only in IDLE, when no voxel is converted.
  logic [4:0] shift_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_local <= '0;
    end else begin
      shift_local <= shift;
    end
  end

  // voxel conversion
  // Shifting twice the accumulator by s leaves the rounding bit in bit 0, and adding it to the value
  // shifted once more rounds half up without a 33-bit intermediate sum.
  logic signed [32:0] scaled;
  logic signed [32:0] rounded;
  logic [15:0]        clamped;

  assign scaled = $signed({retire_value, 1'b0}) >>> shift_local;
  assign rounded = (scaled >>> 1) + $signed({32'd0, scaled[0]});

  always_comb begin
    if (rounded[32]) begin
      clamped = 16'd0;
    end else if (rounded[31:16] != 16'd0) begin
      clamped = 16'hFFFF;
    end else begin
      clamped = rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel_valid <= 1'b0;
    end else begin
      voxel_valid <= retire_valid;
    end
  end

  // The retire unit takes voxel_data only with voxel_valid.
  logic voxel_clk;

  clock_gate u_gate_voxel (
    .clk         (clk),
    .enable      (retire_valid),
    .test_enable (scan_en),
    .gated_clk   (voxel_clk)
  );

  always_ff @(posedge voxel_clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel_data <= '0;
    end else begin
      voxel_data <= clamped;
    end
  end

  // status
  logic sweep_in_pipeline;

  assign sweep_in_pipeline = input_retire || input_clear || read_retire || read_clear || add_retire || add_clear
                             || (write_valid && !write_update);
  assign sweep_busy = sweep_active || sweep_in_pipeline;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      holds_half[h] = (input_update && (input_address[9] == h[0]))
                      || (read_update && (read_address[9] == h[0]))
                      || (add_update && (add_address[9] == h[0]))
                      || (write_update && (write_address[9] == h[0]));
    end
  end

endmodule
