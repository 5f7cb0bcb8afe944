// ============================================================================
// scn_fir.sv
// Seven-tap compensating FIR on one multiplier
// ============================================================================

module scn_fir (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_frame,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_frame
);

  localparam int TAPS  = 7;
  localparam int WIDTH = 16;

  logic                    running;
  logic [3:0]              step;
  logic                    step_q;
  logic [2:0]              tap;
  logic                    ring_i_enable;
  logic                    ring_q_enable;
  logic                    ring_i_clk;
  logic                    ring_q_clk;
  logic signed [WIDTH-1:0] history_i [TAPS];
  logic signed [WIDTH-1:0] history_q [TAPS];
  logic                    frame;
  logic signed [WIDTH-1:0] operand;
  logic signed [10:0]      coefficient;
  logic signed [26:0]      product;
  logic                    product_valid;
  logic                    product_first;
  logic                    product_last;
  logic                    product_q;
  logic                    accumulator_clk;
  logic signed [27:0]      accumulator;
  logic                    result_valid;
  logic                    result_q;
  logic signed [18:0]      scaled;
  logic signed [15:0]      saturated;
  logic                    result_i_enable;
  logic                    result_i_clk;
  logic signed [15:0]      result_i;
  logic                    output_enable;
  logic                    output_clk;

  // ==========================================================================
  // Step counter
  // ==========================================================================

  // Steps 0 to 6 take the I taps and steps 7 to 13 the Q taps. The next input
  // cannot come before 16 cycles (4 inputs of at least 4 cycles each).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 4'd0;
    end else if (clear) begin
      running <= 1'b0;
      step    <= 4'd0;
    end else if (in_valid) begin
      running <= 1'b1;
      step    <= 4'd0;
    end else if (running) begin
      running <= step != 4'd13;
      step    <= step + 4'd1;
    end
  end

  assign step_q = step >= 4'd7;
  assign tap    = step_q ? 3'(step - 4'd7) : step[2:0];

  // ==========================================================================
  // History rings
  // ==========================================================================

  // Shifting in and rotating move the same way, so after seven rotations the
  // ring is back in order and the oldest sample sits at the read position.
  // While the lane is disabled the rings shift in zeros.
  assign ring_i_enable = clear || in_valid || (running && !step_q);
  assign ring_q_enable = clear || in_valid || (running && step_q);

  scn_clock_gate u_ring_i_gate (
    .clk         (clk),
    .enable      (ring_i_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_i_clk)
  );

  scn_clock_gate u_ring_q_gate (
    .clk         (clk),
    .enable      (ring_q_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_q_clk)
  );

  always_ff @(posedge ring_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        history_i[k] <= '0;
      end
    end else begin
      if (clear) begin
        history_i[0] <= '0;
      end else if (in_valid) begin
        history_i[0] <= in_i;
      end else begin
        history_i[0] <= history_i[TAPS-1];
      end
      for (int k = 1; k < TAPS; k++) begin
        history_i[k] <= history_i[k-1];
      end
    end
  end

  always_ff @(posedge ring_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        history_q[k] <= '0;
      end
    end else begin
      if (clear) begin
        history_q[0] <= '0;
      end else if (in_valid) begin
        history_q[0] <= in_q;
      end else begin
        history_q[0] <= history_q[TAPS-1];
      end
      for (int k = 1; k < TAPS; k++) begin
        history_q[k] <= history_q[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 1'b0;
    end else if (in_valid) begin
      frame <= in_frame;
    end
  end

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================

  // Symmetric taps, so the read order does not matter
  always_comb begin
    case (tap)
      3'd0    : coefficient = -11'sd10;
      3'd1    : coefficient = 11'sd62;
      3'd2    : coefficient = -11'sd247;
      3'd3    : coefficient = 11'sd902;
      3'd4    : coefficient = -11'sd247;
      3'd5    : coefficient = 11'sd62;
      default : coefficient = -11'sd10;
    endcase
  end

  assign operand = step_q ? history_q[TAPS-1] : history_i[TAPS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product       <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_q     <= 1'b0;
    end else if (clear) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_q     <= 1'b0;
    end else begin
      product       <= operand * coefficient;
      product_valid <= running;
      product_first <= running && (tap == 3'd0);
      product_last  <= running && (tap == 3'd6);
      product_q     <= step_q;
    end
  end

  scn_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= (product_first ? 28'sd0 : accumulator) + 28'(product);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_q     <= 1'b0;
    end else if (clear) begin
      result_valid <= 1'b0;
      result_q     <= 1'b0;
    end else begin
      result_valid <= product_valid && product_last;
      result_q     <= product_q;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // Shift by 9 and saturate to 16 bits
  assign scaled = accumulator[27:9];

  always_comb begin
    if (scaled > 19'sd32767) begin
      saturated = 16'sd32767;
    end else if (scaled < -19'sd32768) begin
      saturated = -16'sd32768;
    end else begin
      saturated = scaled[15:0];
    end
  end

  assign result_i_enable = result_valid && !result_q;
  assign output_enable   = result_valid && result_q;

  scn_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_i_enable),
    .test_enable (scan_en),
    .gated_clk   (result_i_clk)
  );

  scn_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge result_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
    end else begin
      result_i <= saturated;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i     <= '0;
      out_q     <= '0;
      out_frame <= 1'b0;
    end else begin
      out_i     <= result_i;
      out_q     <= saturated;
      out_frame <= frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_enable && !clear;
    end
  end

endmodule
