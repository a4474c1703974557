// Ray lane reduced to the order of its updates. A ray of either half is taken only while that half is
// writable. It steps its major coordinate m up to 63 and sends, for each position, the lower voxel and
// then the upper one, each only if it lies in the slice, one per cycle in which its queue has room. The
// minor coordinate of the lower voxel moves by at most one per position and only in one direction,
// which holds for any slope of magnitude at most 1. A ray may begin at any position, which stands for
// a ray whose earlier positions all fall outside the slice, without the cycles that they would take.
module ray_stand_in (
  input  logic              clk,
  input  logic              rst_n,

  // free choices
  input  logic              ray_offer,
  input  logic              ray_half,
  input  logic              ray_steep,
  input  logic              ray_rising,
  input  logic [5:0]        ray_first,
  input  logic signed [8:0] ray_lower,
  input  logic              ray_step,

  input  logic [1:0]        half_writable,

  output logic              update_valid,
  output logic [2:0]        update_bank,
  output logic [33:0]       update_payload,
  input  logic [7:0]        queue_full,
  output logic [1:0]        holds_half
);

  logic              active;
  logic              half;
  logic              steep;
  logic              rising;
  logic [1:0]        lead;
  logic [5:0]        major;
  logic              phase;
  logic signed [8:0] lower;
  logic              out_valid;
  logic [2:0]        out_bank;
  logic [33:0]       out_payload;
  logic              advance;
  logic              load;

  assign advance = !out_valid || !queue_full[out_bank];
  assign load = ray_offer && !active && half_writable[ray_half];

  // The lane computes its first position for two cycles before the first update, as the lane's own
  // emit stage does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      steep <= 1'b0;
      rising <= 1'b0;
      lead <= '0;
      major <= '0;
      phase <= 1'b0;
      lower <= '0;
    end else if (load) begin
      active <= 1'b1;
      half <= ray_half;
      steep <= ray_steep;
      rising <= ray_rising;
      lead <= 2'd2;
      major <= ray_first;
      phase <= 1'b0;
      lower <= ray_lower;
    end else if (active && advance) begin
      if (lead != 2'd0) begin
        lead <= lead - 2'd1;
      end else begin
        phase <= !phase;
        if (phase) begin
          major <= major + 6'd1;
          if (ray_step) begin
            lower <= rising ? lower + 9'sd1 : lower - 9'sd1;
          end
          if (major == 6'd63) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // voxel of this cycle
  logic signed [8:0] minor;
  logic              in_slice;
  logic [5:0]        voxel_x;
  logic [5:0]        voxel_y;

  assign minor = phase ? lower + 9'sd1 : lower;
  assign in_slice = (minor >= 9'sd0) && (minor <= 9'sd63);
  assign voxel_x = steep ? minor[5:0] : major;
  assign voxel_y = steep ? major : minor[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bank <= '0;
      out_payload <= '0;
    end else if (advance) begin
      out_valid <= active && (lead == 2'd0) && in_slice;
      out_bank <= voxel_x[2:0] + voxel_y[2:0];
      out_payload <= {24'd0, half, voxel_y, voxel_x[5:3]};
    end
  end

  assign update_valid = out_valid && !queue_full[out_bank];
  assign update_bank = out_bank;
  assign update_payload = out_payload;

  assign holds_half[0] = (active && !half) || (out_valid && !out_payload[9]);
  assign holds_half[1] = (active && half) || (out_valid && out_payload[9]);

endmodule
