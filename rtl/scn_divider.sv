// ============================================================================
// scn_divider.sv
// Sequential NSINR quotient with 16-bit saturation
// ============================================================================

module scn_divider (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [41:0]   numerator,
  input  logic [40:0]   divisor,
  input  logic          saturate,
  output logic          last,
  output logic          done,
  output logic [15:0]   quotient
);

  // The dividend is numerator << 8, and a numerator of 2^42 or more comes in as saturate. A quotient
  // of 2^16 or more saturates too, which holds exactly when numerator >> 8 reaches the divisor, so
  // the division starts from that remainder and takes the 16 low dividend bits, two per cycle.
  logic          running;
  logic [2:0]    count;
  logic [15:0]   dividend;
  logic [40:0]   remainder;
  logic [41:0]   partial_high;
  logic [42:0]   trial_high;
  logic          fits_high;
  logic [40:0]   remainder_high;
  logic [41:0]   partial_low;
  logic [42:0]   trial_low;
  logic          fits_low;
  logic [40:0]   remainder_low;
  logic [13:0]   bits;
  logic          overflow;

  // First bit
  assign partial_high   = {remainder, dividend[15]};
  assign trial_high     = {1'b0, partial_high} - {2'b00, divisor};
  assign fits_high      = !trial_high[42];
  assign remainder_high = fits_high ? trial_high[40:0] : partial_high[40:0];

  // Second bit
  assign partial_low    = {remainder_high, dividend[14]};
  assign trial_low      = {1'b0, partial_low} - {2'b00, divisor};
  assign fits_low       = !trial_low[42];
  assign remainder_low  = fits_low ? trial_low[40:0] : partial_low[40:0];

  assign last = running && count == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      count     <= '0;
      dividend  <= '0;
      remainder <= '0;
      bits      <= '0;
      overflow  <= 1'b0;
      done      <= 1'b0;
      quotient  <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running   <= 1'b1;
        count     <= 3'd7;
        dividend  <= {numerator[7:0], 8'd0};
        remainder <= 41'(numerator[41:8]);
        bits      <= '0;
        overflow  <= saturate || 41'(numerator[41:8]) >= divisor;
      end else if (running) begin
        dividend  <= {dividend[13:0], 2'b00};
        bits      <= {bits[11:0], fits_high, fits_low};
        remainder <= remainder_low;
        if (count == 3'd0) begin
          running <= 1'b0;
          done    <= 1'b1;
          if (overflow) begin
            quotient <= 16'hFFFF;
          end else begin
            quotient <= {bits, fits_high, fits_low};
          end
        end else begin
          count <= count - 3'd1;
        end
      end
    end
  end

endmodule
