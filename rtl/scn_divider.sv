// ============================================================================
// scn_divider.sv
// Sequential NSINR quotient with 16-bit saturation
// ============================================================================

module scn_divider (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [23:0]   power,
  input  logic [3:0]    shift,
  input  logic [40:0]   divisor,
  input  logic          saturate,
  output logic          done,
  output logic [15:0]   quotient
);

  // Dividend is power << (2 shift + 8), taken one bit per cycle from the top
  logic          running;
  logic [5:0]    count;
  logic [23:0]   dividend;
  logic [40:0]   remainder;
  logic [41:0]   partial;
  logic [40:0]   trial;
  logic [15:0]   bits;
  logic          overflow;
  logic          fits;

  assign partial = {remainder, dividend[23]};
  assign trial   = 41'(partial - {1'b0, divisor});
  assign fits    = partial >= {1'b0, divisor};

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
        count     <= 6'd31 + {1'b0, shift, 1'b0};
        dividend  <= power;
        remainder <= '0;
        bits      <= '0;
        overflow  <= saturate;

        // A divisor above the power gives 0 for the 24 power bits, so they are taken at once
        if (divisor[40:24] != '0) begin
          count     <= 6'd7 + {1'b0, shift, 1'b0};
          dividend  <= '0;
          remainder <= 41'(power);
        end
      end else if (running) begin
        dividend <= {dividend[22:0], 1'b0};
        bits     <= {bits[14:0], fits};
        overflow <= overflow | bits[15];
        if (fits) begin
          remainder <= trial;
        end else begin
          remainder <= 41'(partial);
        end
        if (count == 6'd0) begin
          running <= 1'b0;
          done    <= 1'b1;
          if (overflow | bits[15]) begin
            quotient <= 16'hFFFF;
          end else begin
            quotient <= {bits[14:0], fits};
          end
        end else begin
          count <= count - 6'd1;
        end
      end
    end
  end

endmodule
