//==============================================================================
// rast_convert.sv
// FP32 vertices to 18-bit fixed point
//==============================================================================

module rast_convert (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [287:0]           values,
  input  logic [15:0]            tag_in,
  output logic                   release_input,
  output logic                   done,
  output logic                   busy,
  output logic [2:0][17:0]       x,
  output logic [2:0][17:0]       y,
  output logic [2:0][17:0]       w,
  output logic [7:0]             exponent,
  output logic                   invalid,
  output logic [15:0]            tag
);

  //----------------------------------------------------------------------------
  // Field split
  //----------------------------------------------------------------------------

  logic [8:0]       sign;
  logic [8:0][7:0]  biased;
  logic [8:0][23:0] significand;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      sign[i]        = values[32*i+31];
      biased[i]      = values[32*i+23 +: 8];
      significand[i] = (biased[i] != 8'd0) ? {1'b1, values[32*i +: 23]} : 24'd0;
    end
  end

  //----------------------------------------------------------------------------
  // Stage valids
  //----------------------------------------------------------------------------

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      done         <= stage3_valid;
    end
  end

  // The input register is read for the last time by stage 3
  assign release_input = stage2_valid;
  assign busy          = stage1_valid | stage2_valid | stage3_valid | done;

  //----------------------------------------------------------------------------
  // Stage 1: exponent maxima of each vertex, invalid flag
  //----------------------------------------------------------------------------

  logic [2:0][7:0] group_max;
  logic [2:0][7:0] group_max_next;
  logic            invalid_stage1;
  logic            invalid_next;

  always_comb begin
    invalid_next = 1'b0;
    for (int g = 0; g < 3; g++) begin
      group_max_next[g] = biased[3*g];
      for (int i = 1; i < 3; i++) begin
        if (biased[3*g+i] > group_max_next[g]) begin
          group_max_next[g] = biased[3*g+i];
        end
      end
    end
    for (int i = 0; i < 9; i++) begin
      invalid_next = invalid_next | (biased[i] == 8'hff);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_max      <= '0;
      invalid_stage1 <= 1'b0;
    end else if (start) begin
      group_max      <= group_max_next;
      invalid_stage1 <= invalid_next;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 2: largest exponent
  //----------------------------------------------------------------------------

  logic [7:0] exponent_next;

  always_comb begin
    exponent_next = group_max[0];
    for (int g = 1; g < 3; g++) begin
      if (group_max[g] > exponent_next) begin
        exponent_next = group_max[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent <= '0;
      invalid  <= 1'b0;
    end else if (stage1_valid) begin
      exponent <= exponent_next;
      invalid  <= invalid_stage1;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 3: align to the largest exponent
  //----------------------------------------------------------------------------

  // A value 17 or more binades below the largest one rounds to zero. Up to 16
  // the significand is placed above 16 zero bits, so the right shift never
  // drops a set bit and guard and sticky come from the shifted word alone.
  logic [8:0][15:0] truncated;
  logic [8:0]       guard;
  logic [8:0]       sticky;
  logic [8:0]       negative;
  logic [8:0][15:0] truncated_next;
  logic [8:0]       guard_next;
  logic [8:0]       sticky_next;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [7:0]  distance;
      logic [39:0] shifted;
      distance = exponent - biased[i];
      shifted  = {significand[i], 16'd0} >> distance[4:0];
      if (distance > 8'd16) begin
        shifted = '0;
      end
      truncated_next[i] = shifted[39:24];
      guard_next[i]     = shifted[23];
      sticky_next[i]    = |shifted[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      truncated <= '0;
      guard     <= '0;
      sticky    <= '0;
      negative  <= '0;
      tag       <= '0;
    end else if (stage2_valid) begin
      truncated <= truncated_next;
      guard     <= guard_next;
      sticky    <= sticky_next;
      negative  <= sign;
      tag       <= tag_in;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 4: round half to even and apply the sign
  //----------------------------------------------------------------------------

  // -(t + r) is ~t + 1 - r, so one incrementer serves both signs
  logic [8:0][17:0] fixed_next;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic round_up;
      round_up      = guard[i] & (sticky[i] | truncated[i][0]);
      fixed_next[i] = ({18{negative[i]}} ^ {2'b00, truncated[i]}) + {17'd0, negative[i] ^ round_up};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x <= '0;
      y <= '0;
      w <= '0;
    end else if (stage3_valid) begin
      for (int v = 0; v < 3; v++) begin
        x[v] <= fixed_next[3*v];
        y[v] <= fixed_next[3*v+1];
        w[v] <= fixed_next[3*v+2];
      end
    end
  end

endmodule
