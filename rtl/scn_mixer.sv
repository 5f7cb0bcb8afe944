// ============================================================================
// scn_mixer.sv
// Complex mixer on one shared multiplier
// ============================================================================

module scn_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               start,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic               x_frame,
  input  logic [10:0]        magnitude,
  input  logic [1:0]         quadrant,
  output logic               y_valid,
  output logic signed [12:0] y_i,
  output logic signed [12:0] y_q,
  output logic               y_frame
);

  logic               sample_clk;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_frame;
  logic [3:0]         step;
  logic signed [11:0] operand;
  logic               negative;
  logic               to_q;
  logic signed [23:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_negative;
  logic               product_to_q;
  logic               product_frame;
  logic               accumulator_clk;
  logic signed [23:0] addend;
  logic signed [23:0] accumulator_i;
  logic signed [23:0] accumulator_q;

  // Sample registers
  scn_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i     <= 12'sd0;
      sample_q     <= 12'sd0;
      sample_frame <= 1'b0;
    end else begin
      sample_i     <= x_i;
      sample_q     <= x_q;
      sample_frame <= x_frame;
    end
  end

  // Product schedule
  // Steps 0 to 3 form xi*U, xq*U, xi*V and xq*V, with U = T[r] and V = T[256 - r].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (clear) begin
      step <= 4'd0;
    end else begin
      step <= {step[2:0], start};
    end
  end

  assign operand = (step[0] || step[2]) ? sample_i : sample_q;

  // Quadrant folding of cos and sin onto the products
  always_comb begin
    if (step[0]) begin
      negative = quadrant[1] ^ quadrant[0];
      to_q     = quadrant[0];
    end else if (step[1]) begin
      negative = quadrant[1];
      to_q     = ~quadrant[0];
    end else if (step[2]) begin
      negative = ~quadrant[1];
      to_q     = ~quadrant[0];
    end else begin
      negative = quadrant[1] ^ quadrant[0];
      to_q     = quadrant[0];
    end
  end

  // Multiplier, registered before the sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product          <= 24'sd0;
      product_valid    <= 1'b0;
      product_first    <= 1'b0;
      product_last     <= 1'b0;
      product_negative <= 1'b0;
      product_to_q     <= 1'b0;
      product_frame    <= 1'b0;
    end else if (clear) begin
      product_valid    <= 1'b0;
      product_first    <= 1'b0;
      product_last     <= 1'b0;
    end else begin
      product          <= operand * $signed({1'b0, magnitude});
      product_valid    <= |step;
      product_first    <= step[0];
      product_last     <= step[3];
      product_negative <= negative;
      product_to_q     <= to_q;
      if (step[3]) begin
        product_frame <= sample_frame;
      end
    end
  end

  // Accumulators
  assign addend = product_negative ? -product : product;

  scn_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= 24'sd0;
      accumulator_q <= 24'sd0;
    end else begin
      accumulator_i <= (product_first ? 24'sd0 : accumulator_i) + (product_to_q ? 24'sd0 : addend);
      accumulator_q <= (product_first ? 24'sd0 : accumulator_q) + (product_to_q ? addend : 24'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_frame <= 1'b0;
    end else if (clear) begin
      y_valid <= 1'b0;
      y_frame <= 1'b0;
    end else begin
      y_valid <= product_last;
      y_frame <= product_frame;
    end
  end

  // Shift by 11, floor
  assign y_i = accumulator_i[23:11];
  assign y_q = accumulator_q[23:11];

endmodule
