// ============================================================================
// scn_gain_multiplier.sv
// Sequential radix-4 Booth 16 by 16 multiplier
// ============================================================================

module scn_gain_multiplier (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic signed [15:0]  value,
  input  logic signed [15:0]  gain,
  output logic                done,
  output logic signed [31:0]  product
);

  // Booth digits from the top, three gain bits per step with a 0 below bit 0
  logic          running;
  logic [2:0]    step;
  logic [16:0]   bits;
  logic [15:0]   held;
  logic [31:0]   single;
  logic [31:0]   multiple;
  logic [31:0]   addend;
  logic          negate;

  assign single = 32'($signed(held));
  assign negate = bits[16] && !(bits[15] && bits[14]);

  always_comb begin
    case (bits[16:14])
      3'b001:  multiple = single;
      3'b010:  multiple = single;
      3'b011:  multiple = single << 1;
      3'b100:  multiple = single << 1;
      3'b101:  multiple = single;
      3'b110:  multiple = single;
      default: multiple = '0;
    endcase
    addend = negate ? ~multiple : multiple;
  end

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
        bits    <= {bits[14:0], 2'b00};
        step    <= step + 3'd1;
        product <= {product[29:0], 2'b00} + addend + 32'(negate);
        if (step == 3'd7) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
