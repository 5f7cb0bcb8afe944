// ============================================================================
// scn_nco.sv
// Phase accumulator with time-shared quarter-wave lookup
// ============================================================================

module scn_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        freq_write,
  input  logic        phase_write,
  input  logic [31:0] write_data,
  input  logic        adj_valid,
  input  logic [31:0] adj_freq,
  input  logic [15:0] adj_phase,
  output logic [31:0] freq,
  output logic [10:0] magnitude,
  output logic [1:0]  quadrant
);

  logic        freq_clk;
  logic [31:0] phase;
  logic [31:0] phase_step;
  logic [31:0] phase_kick;
  logic [7:0]  offset;
  logic [1:0]  lookup_delay;
  logic        second_lookup;
  logic [8:0]  table_address;
  logic [10:0] table_value;

  // Phase and frequency words
  assign phase_step = sample_valid ? freq : 32'd0;
  assign phase_kick = adj_valid ? {adj_phase, 16'd0} : 32'd0;

  // A phase write clears phase[15:0] so that the written word is the whole phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else if (phase_write) begin
      phase <= {write_data[15:0], 16'd0};
    end else begin
      phase <= phase + phase_step + phase_kick;
    end
  end

  scn_clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (freq_write || adj_valid),
    .test_enable (scan_en),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 32'd0;
    end else begin
      freq <= freq_write ? write_data : freq + adj_freq;
    end
  end

  // Lookup schedule
  // T[r] is read in the sample cycle and T[256 - r] two cycles later, so the
  // mixer has each magnitude for exactly the two products that use it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_delay <= 2'd0;
    end else begin
      lookup_delay <= {lookup_delay[0], sample_valid};
    end
  end

  assign second_lookup = lookup_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset   <= 8'd0;
      quadrant <= 2'd0;
    end else if (sample_valid) begin
      offset   <= phase[29:22];
      quadrant <= phase[31:30];
    end
  end

  assign table_address = second_lookup ? 9'd256 - {1'b0, offset} : {1'b0, phase[29:22]};

  scn_nco_table u_table (
    .address   (table_address),
    .magnitude (table_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= 11'd0;
    end else if (sample_valid || second_lookup) begin
      magnitude <= table_value;
    end
  end

endmodule
