// Slice stream output. Each bank sends the voxels of the retiring half in address order into its own
// voxel queue here. A beat is formed once all eight queues hold a voxel, and for row y the voxel of lane
// i comes from bank (i + y) mod 8. All queues are popped together, and each pop is passed back to the
// banks as one credit.
module retire #(
  parameter int VOXEL_QUEUE_DEPTH = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // voxels from the banks
  input  logic [7:0]     voxel_valid,
  input  logic [127:0]   voxel_data,
  output logic           voxel_taken,

  // slice stream
  output logic [127:0]   m_axis_tdata,
  output logic           m_axis_tlast,
  output logic           m_axis_tvalid,
  input  logic           m_axis_tready,

  output logic           slice_done
);

  localparam int PointerWidth = $clog2(VOXEL_QUEUE_DEPTH);

  // voxel queues
  // The read pointer is shared because every beat takes one voxel from each queue.
  logic [15:0]           queue [8][VOXEL_QUEUE_DEPTH];
  logic [PointerWidth:0] write_pointer [8];
  logic [PointerWidth:0] read_pointer;
  logic [7:0]            queue_ready;
  logic                  take_beat;

  for (genvar j = 0; j < 8; j++) begin : g_queue
    assign queue_ready[j] = write_pointer[j] != read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[j] <= '0;
      end else if (voxel_valid[j]) begin
        write_pointer[j] <= write_pointer[j] + 1'b1;
      end
    end

    for (genvar d = 0; d < VOXEL_QUEUE_DEPTH; d++) begin : g_entry
      logic        entry_load;
      logic        entry_clk;
      logic [15:0] value;

      assign entry_load = voxel_valid[j] && (write_pointer[j][PointerWidth-1:0] == PointerWidth'(d));

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= voxel_data[j*16 +: 16];
        end
      end

      assign queue[j][d] = value;
    end
  end

  assign take_beat = (&queue_ready) && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (take_beat) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // rotation into x order
  logic [8:0]   beat_count;
  logic [2:0]   row;
  logic [127:0] beat;

  assign row = beat_count[5:3];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat[i*16 +: 16] = queue[3'(i) + row][read_pointer[PointerWidth-1:0]];
    end
  end

  // output register
  // Its load follows m_axis_tready, so it stays on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tvalid <= 1'b0;
      beat_count <= '0;
    end else if (take_beat) begin
      m_axis_tdata <= beat;
      m_axis_tlast <= &beat_count;
      m_axis_tvalid <= 1'b1;
      beat_count <= beat_count + 9'd1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // credits and slice event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel_taken <= 1'b0;
      slice_done <= 1'b0;
    end else begin
      voxel_taken <= take_beat;
      slice_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
