// ============================================================================
// scn_cic.sv
// Four-stage CIC decimator with serial integrators and combs
// ============================================================================

module scn_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               mode,
  input  logic               in_valid,
  input  logic signed [12:0] in_i,
  input  logic signed [12:0] in_q,
  input  logic               in_frame,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_frame
);

  localparam int WIDTH = 34;

  logic [3:0]              integrator_step;
  logic [3:0]              frame_delay;
  logic                    carry_enable;
  logic                    carry_clk;
  logic                    integrator_enable;
  logic                    integrator_clk;
  logic signed [WIDTH-1:0] integrator_i [4];
  logic signed [WIDTH-1:0] integrator_q [4];
  logic signed [WIDTH-1:0] carry_i;
  logic signed [WIDTH-1:0] carry_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  logic                    last_step;
  logic                    last_frame;
  logic [4:0]              count;
  logic [4:0]              last_count;
  logic                    take;
  logic                    window_frame;
  logic                    take_frame;
  logic [3:0]              comb_step;
  logic                    comb_enable;
  logic                    comb_clk;
  logic signed [WIDTH-1:0] comb_i;
  logic signed [WIDTH-1:0] comb_q;
  logic                    comb_frame;
  logic                    delay_enable;
  logic                    delay_clk;
  logic signed [WIDTH-1:0] delay_i [4];
  logic signed [WIDTH-1:0] delay_q [4];

  // ==========================================================================
  // Integrators
  // ==========================================================================

  // One adder per channel forms s1' to s4' in four steps. The four sums form
  // a ring whose head is the stage being updated, and the carry register holds
  // the new value of the stage before it, or the mixer output for s1'.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_step <= 4'd0;
      frame_delay     <= 4'd0;
    end else if (clear) begin
      integrator_step <= 4'd0;
      frame_delay     <= 4'd0;
    end else begin
      integrator_step <= {integrator_step[2:0], in_valid};
      frame_delay     <= {frame_delay[2:0], in_valid && in_frame};
    end
  end

  assign last_step  = integrator_step[3];
  assign last_frame = frame_delay[3];

  assign sum_i = integrator_i[0] + carry_i;
  assign sum_q = integrator_q[0] + carry_q;

  // The next input may load the carry in the cycle of the last step
  assign carry_enable = in_valid || (|integrator_step);

  scn_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_i <= '0;
      carry_q <= '0;
    end else begin
      carry_i <= in_valid ? WIDTH'(in_i) : sum_i;
      carry_q <= in_valid ? WIDTH'(in_q) : sum_q;
    end
  end

  assign integrator_enable = clear || (|integrator_step);

  scn_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (integrator_enable),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  // While the lane is disabled the ring shifts in zeros, so every stage is
  // clear within four cycles.
  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        integrator_i[k] <= '0;
        integrator_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        integrator_i[k] <= integrator_i[k+1];
        integrator_q[k] <= integrator_q[k+1];
      end
      integrator_i[3] <= clear ? '0 : sum_i;
      integrator_q[3] <= clear ? '0 : sum_q;
    end
  end

  // ==========================================================================
  // Decimation
  // ==========================================================================

  // The windows run from the first sample after the clear and are never
  // restarted, so that every comb difference spans exactly R samples. A frame
  // flag anywhere in a window goes with that window's output.
  assign last_count = mode ? 5'd3 : 5'd31;
  assign take       = last_step && (count >= last_count);
  assign take_frame = window_frame || last_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 5'd0;
      window_frame <= 1'b0;
    end else if (clear) begin
      count        <= 5'd0;
      window_frame <= 1'b0;
    end else if (last_step) begin
      count        <= take ? 5'd0 : count + 5'd1;
      window_frame <= take_frame && !take;
    end
  end

  // ==========================================================================
  // Combs
  // ==========================================================================

  // Each channel has one subtractor. The four delays form a ring whose head is
  // the delay of the stage being formed, so four steps bring it back in order.
  // The comb register takes s4' straight from the integrator adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step <= 4'd0;
    end else if (clear) begin
      comb_step <= 4'd0;
    end else begin
      comb_step <= {comb_step[2:0], take};
    end
  end

  assign comb_enable = take || (|comb_step);

  scn_clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (comb_enable),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_i <= '0;
      comb_q <= '0;
    end else begin
      comb_i <= take ? sum_i : comb_i - delay_i[0];
      comb_q <= take ? sum_q : comb_q - delay_q[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_frame <= 1'b0;
    end else if (take) begin
      comb_frame <= take_frame;
    end
  end

  // The delay ring also shifts in zeros while the lane is disabled
  assign delay_enable = clear || (|comb_step);

  scn_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        delay_i[k] <= '0;
        delay_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        delay_i[k] <= delay_i[k+1];
        delay_q[k] <= delay_q[k+1];
      end
      delay_i[3] <= clear ? '0 : comb_i;
      delay_q[3] <= clear ? '0 : comb_q;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= comb_step[3];
    end
  end

  // Shift by 20 for R = 32 and by 8 for R = 4
  assign out_i     = mode ? comb_i[23:8] : 16'($signed(comb_i[WIDTH-1:20]));
  assign out_q     = mode ? comb_q[23:8] : 16'($signed(comb_q[WIDTH-1:20]));
  assign out_frame = comb_frame;

endmodule
