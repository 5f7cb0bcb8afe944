// ============================================================================
// scn_pps.sv
// GPS PPS timestamp of a free-running cycle counter
// ============================================================================

module scn_pps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gps_pps,
  output logic [31:0] pps_time,
  output logic        pps_event
);

  logic pps_sync;
  logic pps_last;

  scn_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gps_pps),
    .q     (pps_sync)
  );

  // Cycle counter
  logic [31:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // Rising edge capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last  <= 1'b0;
      pps_time  <= '0;
      pps_event <= 1'b0;
    end else begin
      pps_last  <= pps_sync;
      pps_event <= pps_sync & ~pps_last;
      if (pps_sync && !pps_last) begin
        pps_time <= cycle_count;
      end
    end
  end

endmodule
