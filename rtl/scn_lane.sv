// ============================================================================
// scn_lane.sv
// Carrier lane: NCO, mixer, CIC and FIR
// ============================================================================

module scn_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_frame,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [31:0] cfg_freq,
  output logic [1:0]  cfg_control,
  input  logic        adj_valid,
  input  logic [31:0] adj_freq,
  input  logic [15:0] adj_phase,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_frame
);

  logic               sample_valid;
  logic [11:0]        sample_i;
  logic [11:0]        sample_q;
  logic               sample_frame;
  logic               write_valid;
  logic [1:0]         write_addr;
  logic [31:0]        write_data;
  logic               correction_valid;
  logic [31:0]        correction_freq;
  logic [15:0]        correction_phase;
  logic [1:0]         control;
  logic               enable;
  logic               mode;
  logic               clear;
  logic [2:0]         clear_hold;
  logic [2:0]         busy;
  logic               accept;
  logic [10:0]        magnitude;
  logic [1:0]         quadrant;
  logic               mixed_valid;
  logic signed [12:0] mixed_i;
  logic signed [12:0] mixed_q;
  logic               mixed_frame;
  logic               cic_valid;
  logic signed [15:0] cic_i;
  logic signed [15:0] cic_q;
  logic               cic_frame;

  // Scan chains are stitched after placement
  assign scan_out = 1'b0;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid     <= 1'b0;
      sample_i         <= 12'd0;
      sample_q         <= 12'd0;
      sample_frame     <= 1'b0;
      write_valid      <= 1'b0;
      write_addr       <= 2'd0;
      write_data       <= 32'd0;
      correction_valid <= 1'b0;
      correction_freq  <= 32'd0;
      correction_phase <= 16'd0;
    end else begin
      sample_valid     <= in_valid;
      sample_i         <= in_i;
      sample_q         <= in_q;
      sample_frame     <= in_frame;
      write_valid      <= cfg_valid;
      write_addr       <= cfg_addr;
      write_data       <= cfg_data;
      correction_valid <= adj_valid;
      correction_freq  <= adj_freq;
      correction_phase <= adj_phase;
    end
  end

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'd0;
    end else if (write_valid && write_addr == 2'd0) begin
      control <= write_data[1:0];
    end
  end

  assign enable      = control[0];
  assign mode        = control[1];
  assign cfg_control = control;

  // Clear after a disable
  // The history rings clear by shifting in zeros, which takes seven cycles, so
  // the clear is held for eight cycles even if the lane is enabled sooner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_hold <= 3'd0;
      clear      <= 1'b1;
    end else begin
      clear <= !enable || (clear_hold > 3'd1);
      if (!enable) begin
        clear_hold <= 3'd7;
      end else if (clear_hold != 3'd0) begin
        clear_hold <= clear_hold - 3'd1;
      end
    end
  end

  // Sample acceptance
  // A sample that follows the last one by fewer than 4 cycles is dropped,
  // because the mixer multiplier is still busy with the last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 3'd0;
    end else begin
      busy <= {busy[1:0], accept};
    end
  end

  assign accept = sample_valid && !clear && !(|busy);

  scn_nco u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (accept),
    .freq_write   (write_valid && write_addr == 2'd1),
    .phase_write  (write_valid && write_addr == 2'd2),
    .write_data   (write_data),
    .adj_valid    (correction_valid),
    .adj_freq     (correction_freq),
    .adj_phase    (correction_phase),
    .freq         (cfg_freq),
    .magnitude    (magnitude),
    .quadrant     (quadrant)
  );

  scn_mixer u_mixer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .start     (accept),
    .x_i       (sample_i),
    .x_q       (sample_q),
    .x_frame   (sample_frame),
    .magnitude (magnitude),
    .quadrant  (quadrant),
    .y_valid   (mixed_valid),
    .y_i       (mixed_i),
    .y_q       (mixed_q),
    .y_frame   (mixed_frame)
  );

  scn_cic u_cic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .mode      (mode),
    .in_valid  (mixed_valid),
    .in_i      (mixed_i),
    .in_q      (mixed_q),
    .in_frame  (mixed_frame),
    .out_valid (cic_valid),
    .out_i     (cic_i),
    .out_q     (cic_q),
    .out_frame (cic_frame)
  );

  // Output registers are the FIR result registers
  scn_fir u_fir (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (cic_valid),
    .in_i      (cic_i),
    .in_q      (cic_q),
    .in_frame  (cic_frame),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_frame (out_frame)
  );

endmodule
