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
  output logic                last,
  output logic [15:0]         last_angle,
  output logic                done,
  output logic [15:0]         angle
);

  localparam int STEPS = 14;

  logic                 running;
  logic [3:0]           step;
  logic signed [25:0]   x;
  logic signed [25:0]   y;
  logic [15:0]          sum;
  logic signed [25:0]   x_shifted;
  logic signed [25:0]   y_shifted;
  logic signed [25:0]   x_next;
  logic signed [25:0]   y_next;
  logic [15:0]          sum_next;
  logic signed [25:0]   x_rotated;
  logic signed [25:0]   y_rotated;
  logic [15:0]          sum_rotated;
  logic signed [25:0]   x_first;
  logic signed [25:0]   y_first;
  logic [15:0]          sum_first;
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

  // Rotation toward y = 0
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_comb begin
    if (!y[25]) begin
      x_next   = x + y_shifted;
      y_next   = y - x_shifted;
      sum_next = sum + arc;
    end else begin
      x_next   = x - y_shifted;
      y_next   = y + x_shifted;
      sum_next = sum - arc;
    end
  end

  // Pre-rotation to the right half plane and step 0, both taken at the start
  always_comb begin
    if (x_in[25] && !y_in[25]) begin
      x_rotated   = y_in;
      y_rotated   = -x_in;
      sum_rotated = 16'd16384;
    end else if (x_in[25]) begin
      x_rotated   = -y_in;
      y_rotated   = x_in;
      sum_rotated = 16'd49152;
    end else begin
      x_rotated   = x_in;
      y_rotated   = y_in;
      sum_rotated = '0;
    end
    if (!y_rotated[25]) begin
      x_first   = x_rotated + y_rotated;
      y_first   = y_rotated - x_rotated;
      sum_first = sum_rotated + 16'd8192;
    end else begin
      x_first   = x_rotated - y_rotated;
      y_first   = y_rotated + x_rotated;
      sum_first = sum_rotated - 16'd8192;
    end
  end

  // A start in the last step cycle begins the next angle while this one is taken to the output
  assign last       = running && step == 4'(STEPS - 1);
  assign last_angle = sum_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
      x       <= '0;
      y       <= '0;
      sum     <= '0;
      angle   <= '0;
      done    <= 1'b0;
    end else begin
      done <= last;
      if (last) begin
        running <= 1'b0;
        angle   <= sum_next;
      end
      if (start) begin
        running <= 1'b1;
        step    <= 4'd1;
        x       <= x_first;
        y       <= y_first;
        sum     <= sum_first;
      end else if (running) begin
        x    <= x_next;
        y    <= y_next;
        sum  <= sum_next;
        step <= step + 4'd1;
      end
    end
  end

endmodule
