// ============================================================================
// scn_sample_queue.sv
// Per-lane sample queue with head word address
// ============================================================================

module scn_sample_queue #(
  parameter int STAMP_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  flush,
  input  logic                  base_load,
  input  logic [3:0]            base_bank,
  input  logic [10:0]           base_row,

  input  logic                  push,
  input  logic [15:0]           push_i,
  input  logic [15:0]           push_q,
  input  logic [1:0]            push_kind,
  input  logic                  push_last,
  input  logic [STAMP_BITS-1:0] push_stamp,
  output logic                  full,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [3:0]            head_bank,
  output logic [10:0]           head_row,
  output logic [15:0]           head_i,
  output logic [15:0]           head_q,
  output logic [1:0]            head_kind,
  output logic                  head_last,
  output logic [STAMP_BITS-1:0] head_stamp
);

  localparam int DEPTH       = 8;
  localparam int ENTRY_BITS  = 16 + 16 + 2 + 1 + STAMP_BITS;

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic                  ready;
  logic [3:0]            first_bank;
  logic [10:0]           first_row;
  logic                  accept;

  assign full       = (count == 4'(DEPTH));
  assign accept     = push & ~full & ~flush;
  assign head_valid = ready & (count != 4'd0);

  assign {head_i, head_q, head_kind, head_last, head_stamp} = entry[read_pointer];

  // Storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry[k] <= '0;
      end
    end
    else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (accept && write_pointer == 3'(k)) begin
          entry[k] <= {push_i, push_q, push_kind, push_last, push_stamp};
        end
      end
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end
    else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end
    else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(accept) - 4'(pop);
    end
  end

  // Head word address
  // The address follows the head so that no entry stores it. A pass ends
  // with its last flag, and the next entry starts again at the base.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      first_bank <= '0;
      first_row  <= '0;
      head_bank  <= '0;
      head_row   <= '0;
    end
    else if (flush) begin
      ready <= 1'b0;
    end
    else if (base_load) begin
      ready      <= 1'b1;
      first_bank <= base_bank;
      first_row  <= base_row;
      head_bank  <= base_bank;
      head_row   <= base_row;
    end
    else if (pop) begin
      if (head_last) begin
        head_bank <= first_bank;
        head_row  <= first_row;
      end
      else if (head_bank == 4'd11) begin
        head_bank <= 4'd0;
        head_row  <= head_row + 11'd1;
      end
      else begin
        head_bank <= head_bank + 4'd1;
      end
    end
  end

endmodule
