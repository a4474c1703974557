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
      input_address <= '0;
      input_value <= '0;
    end else begin
      input_update <= update_valid;
      input_retire <= retire_issue;
      input_clear <= clear_issue;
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
      read_address <= '0;
      read_value <= '0;
    end else begin
      read_update <= input_update;
      read_retire <= input_retire;
      read_clear <= input_clear;
      read_address <= input_address;
      read_value <= input_value;
    end
  end

  // forwarding compare
  // The compare is made a cycle ahead of the add, against the three operations that will then sit in
  // the result register and the two history registers, so that the add loop holds only a mux.
  logic        add_update;
  logic        add_retire;
  logic        add_clear;
  logic [9:0]  add_address;
  logic [23:0] add_value;
  logic        forward_write;
  logic        forward_recent;
  logic        forward_older;
  logic        recent_valid;
  logic [9:0]  recent_address;
  logic [31:0] recent_data;
  logic [31:0] older_data;
  logic        add_writes;

  assign add_writes = add_update || add_retire || add_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_update <= 1'b0;
      add_retire <= 1'b0;
      add_clear <= 1'b0;
      add_address <= '0;
      add_value <= '0;
      forward_write <= 1'b0;
      forward_recent <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      add_update <= read_update;
      add_retire <= read_retire;
      add_clear <= read_clear;
      add_address <= read_address;
      add_value <= read_value;
      forward_write <= add_writes && (read_address == add_address);
      forward_recent <= write_valid && (read_address == write_address);
      forward_older <= recent_valid && (read_address == recent_address);
    end
  end

  // forwarding select
  logic [31:0] current;

  always_comb begin
    if (forward_write) begin
      current = write_data;
    end else if (forward_recent) begin
      current = recent_data;
    end else if (forward_older) begin
      current = older_data;
    end else begin
      current = read_data;
    end
  end

  // saturating add
  logic [31:0] addend;
  logic [31:0] sum;
  logic        overflow;
  logic [31:0] result;

  assign addend = {{8{add_value[23]}}, add_value};
  assign sum = current + addend;
  assign overflow = (current[31] == addend[31]) && (sum[31] != current[31]);
  assign result = overflow ? {current[31], {31{!current[31]}}} : sum;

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
      write_data <= add_update ? result : 32'd0;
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
      retire_value <= '0;
    end else begin
      retire_valid <= add_retire;
      if (add_retire) begin
        retire_value <= current;
      end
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
      voxel_data <= '0;
    end else begin
      voxel_valid <= retire_valid;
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
