// ============================================================================
// scn_gain_multiplier.sv
// Sequential radix-16 Booth 16 by 16 multiplier
// ============================================================================

module scn_gain_multiplier (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic signed [15:0]  value,
  input  logic signed [15:0]  gain,
  output logic                last,
  output logic                done,
  output logic signed [31:0]  product
);

  // Booth digits from the top, two per step, each from three gain bits with a 0 below bit 0
  logic          running;
  logic [1:0]    step;
  logic [16:0]   bits;
  logic [15:0]   held;
  logic [31:0]   single;
  logic [31:0]   addend_high;
  logic [31:0]   addend_low;
  logic          negate_high;
  logic          negate_low;

  function automatic logic [31:0] booth_multiple(input logic [2:0] digit, input logic [31:0] multiplicand);
    case (digit)
      3'b001:  return multiplicand;
      3'b010:  return multiplicand;
      3'b011:  return multiplicand << 1;
      3'b100:  return multiplicand << 1;
      3'b101:  return multiplicand;
      3'b110:  return multiplicand;
      default: return '0;
    endcase
  endfunction

  assign single      = 32'($signed(held));
  assign negate_high = bits[16] && !(bits[15] && bits[14]);
  assign negate_low  = bits[14] && !(bits[13] && bits[12]);
  assign addend_high = booth_multiple(bits[16:14], single) ^ {32{negate_high}};
  assign addend_low  = booth_multiple(bits[14:12], single) ^ {32{negate_low}};
  assign last        = running && step == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
      bits    <= '0;
      held    <= '0;
      product <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
        bits    <= {gain, 1'b0};
        held    <= value;
        product <= '0;
      end else if (running) begin
        bits    <= {bits[12:0], 4'b0000};
        step    <= step + 2'd1;
        product <= {product[27:0], 4'b0000} + {addend_high[29:0], 2'b00} + addend_low
                   + 32'({negate_high, 1'b0, negate_low});
        if (step == 2'd3) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
