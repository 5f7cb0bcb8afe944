// ============================================================================
// scn_angle.sv
// Vectoring CORDIC angle, one iteration per cycle
// ============================================================================

module scn_angle (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic signed [25:0]  x_in,
  input  logic signed [25:0]  y_in,
  output logic                done,
  output logic [15:0]         angle
);

  localparam int STEPS = 14;

  logic                 running;
  logic [3:0]           step;
  logic signed [25:0]   x;
  logic signed [25:0]   y;
  logic signed [25:0]   x_shifted;
  logic signed [25:0]   y_shifted;
  logic [15:0]          arc;

  // round(65536 atan(2^-i) / 2 pi)
  always_comb begin
    case (step)
      4'd0:    arc = 16'd8192;
      4'd1:    arc = 16'd4836;
      4'd2:    arc = 16'd2555;
      4'd3:    arc = 16'd1297;
      4'd4:    arc = 16'd651;
      4'd5:    arc = 16'd326;
      4'd6:    arc = 16'd163;
      4'd7:    arc = 16'd81;
      4'd8:    arc = 16'd41;
      4'd9:    arc = 16'd20;
      4'd10:   arc = 16'd10;
      4'd11:   arc = 16'd5;
      4'd12:   arc = 16'd3;
      4'd13:   arc = 16'd1;
      default: arc = 16'd0;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
      x       <= '0;
      y       <= '0;
      angle   <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step    <= '0;

        // pre-rotation to the right half plane
        if (x_in[25] && !y_in[25]) begin
          x     <= y_in;
          y     <= -x_in;
          angle <= 16'd16384;
        end else if (x_in[25]) begin
          x     <= -y_in;
          y     <= x_in;
          angle <= 16'd49152;
        end else begin
          x     <= x_in;
          y     <= y_in;
          angle <= '0;
        end
      end else if (running) begin

        // rotate toward y = 0
        if (!y[25]) begin
          x     <= x + y_shifted;
          y     <= y - x_shifted;
          angle <= angle + arc;
        end else begin
          x     <= x - y_shifted;
          y     <= y + x_shifted;
          angle <= angle - arc;
        end
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
