//==============================================================================
// rast_adjoint.sv
// Edge functions, determinant and origin values
//==============================================================================

module rast_adjoint (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic [2:0][17:0]         x,
  input  logic [2:0][17:0]         y,
  input  logic [2:0][17:0]         w,
  input  logic                     region_valid,
  input  logic [10:0]              tile_x,
  input  logic [10:0]              tile_y,
  output logic [2:0][35:0]         a,
  output logic [2:0][35:0]         b,
  output logic [2:0][35:0]         c,
  output logic [52:0]              det,
  output logic [3:0][55:0]         origin,
  output logic                     det_ready,
  output logic                     finishing,
  output logic                     busy
);

  //----------------------------------------------------------------------------
  // Schedule
  //----------------------------------------------------------------------------

  // Two multiplier units, each with two 18x19 products. A unit either takes
  // the difference of its products (one cofactor) or joins them as one
  // 18x36 product. Issue at a phase lands two phases later.
  //
  //   phase  unit 0          unit 1          lands
  //   0      a0              b0
  //   1      c0              a1
  //   2      b1              c1              a0 b0
  //   3      x0*a0           y0*b0           c0 a1
  //   4      w0*c0           a2              b1 c1
  //   5      b2              c2              x0*a0 y0*b0
  //   6                                      w0*c0 a2, det partial
  //   7                                      b2 c2, det
  //   8      polarity applied to all cofactors
  //
  // The origin phases start once the polarity is applied and the region is
  // known. Products are a*(16*tx0 - 16383) and b*(16*ty0 - 16383), so F at
  // the first tile is their sum plus 16384*c, and W is the sum of the three.
  //
  //   origin 0..2   a_k*X on unit 0, b_k*Y on unit 1, k = phase
  //   origin 3..5   F_k = sum of the two products + 16384*c_k
  //   origin 6      W = F_0 + F_1 + F_2

  logic [8:1] phase;
  logic [6:1] origin_phase;
  logic       waiting;
  logic       origin_go;

  assign origin_go = waiting & region_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= '0;
      origin_phase <= '0;
      waiting      <= 1'b0;
    end else begin
      phase        <= {phase[7:1], start};
      origin_phase <= {origin_phase[5:1], origin_go};
      if (phase[8]) begin
        waiting <= 1'b1;
      end else if (origin_go) begin
        waiting <= 1'b0;
      end
    end
  end

  assign det_ready = phase[8];
  assign finishing = origin_phase[6];
  assign busy      = (|phase) | waiting | (|origin_phase);

  //----------------------------------------------------------------------------
  // Operand selection
  //----------------------------------------------------------------------------

  logic                   issue;
  logic [1:0]             issue_wide;
  logic [1:0][17:0]       next_a0;
  logic [1:0][17:0]       next_b0;
  logic [1:0][17:0]       next_a1;
  logic [1:0][17:0]       next_b1;
  logic [1:0][35:0]       next_wide;
  logic [17:0]            scale_x;
  logic [17:0]            scale_y;

  assign scale_x = {3'b000, tile_x, 4'b0000} - 18'd16383;
  assign scale_y = {3'b000, tile_y, 4'b0000} - 18'd16383;

  always_comb begin
    issue      = 1'b0;
    issue_wide = '0;
    next_a0    = '0;
    next_b0    = '0;
    next_a1    = '0;
    next_b1    = '0;
    next_wide  = '0;
    case (1'b1)
      start: begin
        issue      = 1'b1;
        next_a0[0] = y[1];
        next_b0[0] = w[2];
        next_a1[0] = y[2];
        next_b1[0] = w[1];
        next_a0[1] = w[1];
        next_b0[1] = x[2];
        next_a1[1] = w[2];
        next_b1[1] = x[1];
      end
      phase[1]: begin
        issue      = 1'b1;
        next_a0[0] = x[1];
        next_b0[0] = y[2];
        next_a1[0] = x[2];
        next_b1[0] = y[1];
        next_a0[1] = y[2];
        next_b0[1] = w[0];
        next_a1[1] = y[0];
        next_b1[1] = w[2];
      end
      phase[2]: begin
        issue      = 1'b1;
        next_a0[0] = w[2];
        next_b0[0] = x[0];
        next_a1[0] = w[0];
        next_b1[0] = x[2];
        next_a0[1] = x[2];
        next_b0[1] = y[0];
        next_a1[1] = x[0];
        next_b1[1] = y[2];
      end
      phase[3]: begin
        issue        = 1'b1;
        issue_wide   = 2'b11;
        next_a0[0]   = x[0];
        next_wide[0] = a[0];
        next_a0[1]   = y[0];
        next_wide[1] = b[0];
      end
      phase[4]: begin
        issue        = 1'b1;
        issue_wide   = 2'b01;
        next_a0[0]   = w[0];
        next_wide[0] = c[0];
        next_a0[1]   = y[0];
        next_b0[1]   = w[1];
        next_a1[1]   = y[1];
        next_b1[1]   = w[0];
      end
      phase[5]: begin
        issue      = 1'b1;
        next_a0[0] = w[0];
        next_b0[0] = x[1];
        next_a1[0] = w[1];
        next_b1[0] = x[0];
        next_a0[1] = x[0];
        next_b0[1] = y[1];
        next_a1[1] = x[1];
        next_b1[1] = y[0];
      end
      origin_go: begin
        issue        = 1'b1;
        issue_wide   = 2'b11;
        next_a0[0]   = scale_x;
        next_wide[0] = a[0];
        next_a0[1]   = scale_y;
        next_wide[1] = b[0];
      end
      origin_phase[1]: begin
        issue        = 1'b1;
        issue_wide   = 2'b11;
        next_a0[0]   = scale_x;
        next_wide[0] = a[1];
        next_a0[1]   = scale_y;
        next_wide[1] = b[1];
      end
      origin_phase[2]: begin
        issue        = 1'b1;
        issue_wide   = 2'b11;
        next_a0[0]   = scale_x;
        next_wide[0] = a[2];
        next_a0[1]   = scale_y;
        next_wide[1] = b[2];
      end
      default: begin
      end
    endcase
  end

  //----------------------------------------------------------------------------
  // Multiplier units
  //----------------------------------------------------------------------------

  // Operand and product registers load only when work is issued, so the
  // array holds still between triangles.
  logic                    product_valid;
  logic [1:0][53:0]        unit_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= issue;
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic signed [17:0] operand_a0;
    logic signed [18:0] operand_b0;
    logic signed [17:0] operand_a1;
    logic signed [17:0] operand_b1;
    logic               operand_wide;
    logic signed [36:0] product0;
    logic signed [35:0] product1;
    logic               product_wide;
    logic [53:0]        addend;

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_a0   <= '0;
        operand_b0   <= '0;
        operand_a1   <= '0;
        operand_b1   <= '0;
        operand_wide <= 1'b0;
      end else if (issue) begin
        operand_wide <= issue_wide[u];
        operand_a0   <= next_a0[u];
        if (issue_wide[u]) begin
          operand_b0 <= {1'b0, next_wide[u][17:0]};
          operand_a1 <= next_a0[u];
          operand_b1 <= next_wide[u][35:18];
        end else begin
          operand_b0 <= {next_b0[u][17], next_b0[u]};
          operand_a1 <= next_a1[u];
          operand_b1 <= next_b1[u];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        product0     <= '0;
        product1     <= '0;
        product_wide <= 1'b0;
      end else if (product_valid) begin
        product0     <= operand_a0 * operand_b0;
        product1     <= operand_a1 * operand_b1;
        product_wide <= operand_wide;
      end
    end

    // Wide: product0 + product1 * 2^18. Cofactor: product0 - product1.
    assign addend      = product_wide ? {product1, 18'd0} : ~{{18{product1[35]}}, product1};
    assign unit_sum[u] = {{17{product0[36]}}, product0} + addend + {53'd0, ~product_wide};
  end

  //----------------------------------------------------------------------------
  // Cofactors and polarity
  //----------------------------------------------------------------------------

  // Cofactors fit 35 bits, so the low 36 bits of a unit sum are exact
  logic negate;

  assign negate = phase[8] & det[52];

  always_ff @(posedge clk) begin
    if (rst) begin
      a <= '0;
      b <= '0;
      c <= '0;
    end else begin
      if (phase[2]) begin
        a[0] <= unit_sum[0][35:0];
        b[0] <= unit_sum[1][35:0];
      end
      if (phase[3]) begin
        c[0] <= unit_sum[0][35:0];
        a[1] <= unit_sum[1][35:0];
      end
      if (phase[4]) begin
        b[1] <= unit_sum[0][35:0];
        c[1] <= unit_sum[1][35:0];
      end
      if (phase[6]) begin
        a[2] <= unit_sum[1][35:0];
      end
      if (phase[7]) begin
        b[2] <= unit_sum[0][35:0];
        c[2] <= unit_sum[1][35:0];
      end
      if (negate) begin
        for (int k = 0; k < 3; k++) begin
          a[k] <= -a[k];
          b[k] <= -b[k];
          c[k] <= -c[k];
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Wide results and determinant
  //----------------------------------------------------------------------------

  // Determinant and origin products stay below 2^50 in magnitude
  logic [50:0] result0;
  logic [50:0] result1;
  logic        origin_lands;

  assign origin_lands = origin_phase[2] | origin_phase[3] | origin_phase[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      result0 <= '0;
      result1 <= '0;
    end else begin
      if (phase[5] | phase[6] | origin_lands) begin
        result0 <= unit_sum[0][50:0];
      end
      if (phase[5] | origin_lands) begin
        result1 <= unit_sum[1][50:0];
      end
    end
  end

  logic [52:0] det_addend;

  assign det_addend = phase[6] ? {{2{result1[50]}}, result1} : det;

  always_ff @(posedge clk) begin
    if (rst) begin
      det <= '0;
    end else if (phase[6] | phase[7]) begin
      det <= {{2{result0[50]}}, result0} + det_addend;
    end
  end

  //----------------------------------------------------------------------------
  // Origin values at the first tile
  //----------------------------------------------------------------------------

  logic [35:0] origin_c;
  logic [55:0] origin_sum;

  always_comb begin
    origin_c = c[2];
    if (origin_phase[3]) begin
      origin_c = c[0];
    end else if (origin_phase[4]) begin
      origin_c = c[1];
    end
  end

  assign origin_sum = {{5{result0[50]}}, result0}
                    + {{5{result1[50]}}, result1}
                    + {{6{origin_c[35]}}, origin_c, 14'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      origin <= '0;
    end else begin
      if (origin_phase[3]) begin
        origin[0] <= origin_sum;
      end
      if (origin_phase[4]) begin
        origin[1] <= origin_sum;
      end
      if (origin_phase[5]) begin
        origin[2] <= origin_sum;
      end
      if (origin_phase[6]) begin
        origin[3] <= origin[0] + origin[1] + origin[2];
      end
    end
  end

endmodule
