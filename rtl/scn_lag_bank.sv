// ============================================================================
// scn_lag_bank.sv
// Tap delay line and 16 complex lag accumulators
// ============================================================================

module scn_lag_bank #(
  parameter int LAGS     = 16,
  parameter int SPLIT    = 8,
  parameter int ACC_BITS = 22
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clear,

  // delay line input
  input  logic                               tap_load,
  input  logic                               tap_i,
  input  logic                               tap_q,
  input  logic                               tap_window,
  input  logic                               tap_lower,

  // narrowed word, registered outside
  input  logic                               x_valid,
  input  logic signed [11:0]                 x_i,
  input  logic signed [11:0]                 x_q,

  output logic [LAGS-1:0][ACC_BITS-1:0]      corr_i,
  output logic [LAGS-1:0][ACC_BITS-1:0]      corr_q,
  output logic [ACC_BITS-1:0]                half_a_i,
  output logic [ACC_BITS-1:0]                half_a_q,
  output logic [ACC_BITS-1:0]                half_b_i,
  output logic [ACC_BITS-1:0]                half_b_q,
  output logic                               split_window
);

  logic [LAGS-1:0]                    stage_i;
  logic [LAGS-1:0]                    stage_q;
  logic [LAGS-1:0]                    stage_window;
  logic [SPLIT:0]                     stage_lower;
  logic signed [12:0]                 sum;
  logic signed [12:0]                 difference;
  logic [LAGS:0][ACC_BITS-1:0]        acc_i;
  logic [LAGS:0][ACC_BITS-1:0]        acc_q;
  logic [LAGS:0]                      enable;
  logic [LAGS:0]                      sign_i;
  logic [LAGS:0]                      sign_q;

  // Delay line, stage j holds the tap of word m - j
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_i      <= '0;
      stage_q      <= '0;
      stage_window <= '0;
      stage_lower  <= '0;
    end else if (tap_load) begin
      stage_i      <= {stage_i[LAGS-2:0], tap_i};
      stage_q      <= {stage_q[LAGS-2:0], tap_q};
      stage_window <= {stage_window[LAGS-2:0], tap_window};
      stage_lower  <= {stage_lower[SPLIT-1:0], tap_lower};
    end
  end

  // Shared partial sums
  assign sum        = x_i + x_q;
  assign difference = x_i - x_q;

  // Accumulator taps, entry LAGS is the second half of lag SPLIT
  always_comb begin
    for (int j = 0; j < LAGS; j++) begin
      enable[j] = x_valid & stage_window[j];
      sign_i[j] = stage_i[j];
      sign_q[j] = stage_q[j];
    end
    enable[SPLIT] = x_valid & stage_window[SPLIT] & stage_lower[SPLIT];
    enable[LAGS]  = x_valid & stage_window[SPLIT] & ~stage_lower[SPLIT];
    sign_i[LAGS]  = stage_i[SPLIT];
    sign_q[LAGS]  = stage_q[SPLIT];
  end

  // Accumulators
  for (genvar j = 0; j <= LAGS; j++) begin : g_lag
    logic signed [12:0]    part_i;
    logic signed [12:0]    part_q;
    logic                  negate_i;
    logic                  negate_q;
    logic [ACC_BITS-1:0]   addend_i;
    logic [ACC_BITS-1:0]   addend_q;

    // Ci takes +-(xi + xq) or +-(xi - xq), Cq the other one
    assign part_i   = (sign_i[j] == sign_q[j]) ? sum : difference;
    assign part_q   = (sign_i[j] == sign_q[j]) ? difference : sum;
    assign negate_i = enable[j] & sign_i[j];
    assign negate_q = enable[j] & ~sign_q[j];

    always_comb begin
      addend_i = '0;
      addend_q = '0;
      if (enable[j]) begin
        addend_i = ACC_BITS'(part_i) ^ {ACC_BITS{negate_i}};
        addend_q = ACC_BITS'(part_q) ^ {ACC_BITS{negate_q}};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i[j] <= '0;
        acc_q[j] <= '0;
      end else if (clear) begin
        acc_i[j] <= '0;
        acc_q[j] <= '0;
      end else begin
        acc_i[j] <= acc_i[j] + addend_i + ACC_BITS'(negate_i);
        acc_q[j] <= acc_q[j] + addend_q + ACC_BITS'(negate_q);
      end
    end
  end

  // Lag SPLIT is the sum of its halves
  always_comb begin
    for (int j = 0; j < LAGS; j++) begin
      corr_i[j] = acc_i[j];
      corr_q[j] = acc_q[j];
    end
    corr_i[SPLIT] = acc_i[SPLIT] + acc_i[LAGS];
    corr_q[SPLIT] = acc_q[SPLIT] + acc_q[LAGS];
  end

  assign half_a_i     = acc_i[SPLIT];
  assign half_a_q     = acc_q[SPLIT];
  assign half_b_i     = acc_i[LAGS];
  assign half_b_q     = acc_q[LAGS];
  assign split_window = stage_window[SPLIT];

endmodule
