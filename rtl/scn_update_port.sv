// ============================================================================
// scn_update_port.sv
// Read-add-write update port over its lanes' queues
// ============================================================================

module scn_update_port #(
  parameter int LANES      = 2,
  parameter int READ_PHASE = 0,
  parameter int STAMP_BITS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [3:0]                       slot,
  input  logic [STAMP_BITS-1:0]            now,

  // Queue heads
  input  logic [LANES-1:0]                 head_valid,
  input  logic [LANES-1:0][3:0]            head_bank,
  input  logic [LANES-1:0][10:0]           head_row,
  input  logic [LANES-1:0][15:0]           head_i,
  input  logic [LANES-1:0][15:0]           head_q,
  input  logic [LANES-1:0][1:0]            head_kind,
  input  logic [LANES-1:0]                 head_last,
  input  logic [LANES-1:0][STAMP_BITS-1:0] head_stamp,
  input  logic [LANES-1:0]                 kill,
  output logic [LANES-1:0]                 pop,

  // Write issue per lane
  output logic [LANES-1:0]                 word_issued,
  output logic                             word_last,

  // Read requester
  output logic                             rd_req_valid,
  output logic                             rd_req_write,
  output logic [10:0]                      rd_req_row,
  output logic [63:0]                      rd_req_wdata,
  input  logic [63:0]                      rd_rsp_data,

  // Write requester
  output logic                             wr_req_valid,
  output logic                             wr_req_write,
  output logic [10:0]                      wr_req_row,
  output logic [63:0]                      wr_req_wdata
);

  localparam logic [1:0] KIND_SUM    = 2'd0;
  localparam logic [1:0] KIND_SAMPLE = 2'd1;
  localparam logic [1:0] KIND_ZERO   = 2'd2;
  localparam logic [1:0] KIND_NONE   = 2'd3;

  localparam int LANE_BITS   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLOT_AHEAD  = (1 + READ_PHASE) % 12;
  localparam int SLOTS       = 1 << LANE_BITS;

  // Inputs padded to a power of two, so that no lane index reads past the end
  logic [SLOTS-1:0]       kill_padded;
  logic [SLOTS-1:0][1:0]  kind_padded;
  logic [SLOTS-1:0]       last_padded;
  logic [SLOTS-1:0][10:0] row_padded;
  logic [SLOTS-1:0][15:0] i_padded;
  logic [SLOTS-1:0][15:0] q_padded;

  assign kill_padded = $bits(kill_padded)'(kill);
  assign kind_padded = $bits(kind_padded)'(head_kind);
  assign last_padded = $bits(last_padded)'(head_last);
  assign row_padded  = $bits(row_padded)'(head_row);
  assign i_padded    = $bits(i_padded)'(head_i);
  assign q_padded    = $bits(q_padded)'(head_q);

  // Bank owned next cycle
  logic [4:0] target_sum;
  logic [3:0] target_bank;

  assign target_sum  = {1'b0, slot} + 5'(SLOT_AHEAD);
  assign target_bank = (target_sum >= 5'd12) ? 4'(target_sum - 5'd12) : target_sum[3:0];

  // Oldest matching head
  // Ages wrap at 2^STAMP_BITS cycles, so the order holds only while no entry
  // waits that long. Equal ages go to the lower lane.
  logic [LANES-1:0]                 match;
  logic [LANES-1:0][STAMP_BITS-1:0] age;
  logic [LANES-1:0]                 wins;
  logic                             any_match;
  logic [LANE_BITS-1:0]             winner;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      match[l] = head_valid[l] & ~kill[l] & (head_bank[l] == target_bank);
      age[l]   = now - head_stamp[l];
    end
    for (int l = 0; l < LANES; l++) begin
      wins[l] = match[l];
      for (int k = 0; k < LANES; k++) begin
        if (k < l) begin
          wins[l] = wins[l] & ~(match[k] & (age[k] >= age[l]));
        end
        else if (k > l) begin
          wins[l] = wins[l] & ~(match[k] & (age[k] > age[l]));
        end
      end
    end
    any_match = |match;
    winner    = '0;
    for (int l = 0; l < LANES; l++) begin
      if (wins[l]) begin
        winner = LANE_BITS'(l);
      end
    end
  end

  assign pop = wins;

  // Stage registers, edges 0 to 7
  logic [7:0]                valid_stage;
  logic [LANE_BITS-1:0]      lane_stage [8];
  logic [7:0]                last_stage;
  logic [10:0]               row_stage  [8];
  logic [1:0]                kind_stage [6];
  logic [15:0]               i_stage    [6];
  logic [15:0]               q_stage    [6];
  logic                      write_stage6;
  logic [63:0]               data_register;
  logic [63:0]               sum_register;
  logic [7:0]                live;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      live[k] = valid_stage[k] & ~kill_padded[lane_stage[k]];
    end
  end

  // Selected head into stage 0
  // Zero and skipped words take their slot without a read. A skipped word
  // (unmasked, later measurement pass) also writes nothing, but it keeps the
  // head address and the pass_done timing the same for every pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage[0] <= 1'b0;
      rd_req_valid   <= 1'b0;
      lane_stage[0]  <= '0;
      last_stage[0]  <= 1'b0;
      row_stage[0]   <= '0;
      kind_stage[0]  <= '0;
      i_stage[0]     <= '0;
      q_stage[0]     <= '0;
    end
    else begin
      valid_stage[0] <= any_match;
      rd_req_valid   <= any_match & (kind_padded[winner] == KIND_SUM);
      lane_stage[0]  <= winner;
      last_stage[0]  <= last_padded[winner];
      row_stage[0]   <= row_padded[winner];
      kind_stage[0]  <= kind_padded[winner];
      i_stage[0]     <= i_padded[winner];
      q_stage[0]     <= q_padded[winner];
    end
  end

  // Delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < 8; k++) begin
        valid_stage[k] <= 1'b0;
        lane_stage[k]  <= '0;
        last_stage[k]  <= 1'b0;
        row_stage[k]   <= '0;
      end
      for (int k = 1; k < 6; k++) begin
        kind_stage[k] <= '0;
        i_stage[k]    <= '0;
        q_stage[k]    <= '0;
      end
    end
    else begin
      for (int k = 1; k < 8; k++) begin
        valid_stage[k] <= live[k-1];
        lane_stage[k]  <= lane_stage[k-1];
        last_stage[k]  <= last_stage[k-1];
        row_stage[k]   <= row_stage[k-1];
      end
      for (int k = 1; k < 6; k++) begin
        kind_stage[k] <= kind_stage[k-1];
        i_stage[k]    <= i_stage[k-1];
        q_stage[k]    <= q_stage[k-1];
      end
    end
  end

  // Read data, sum and write data
  logic [31:0] sample_i;
  logic [31:0] sample_q;
  logic [63:0] sum_next;

  assign sample_i = {{16{i_stage[5][15]}}, i_stage[5]};
  assign sample_q = {{16{q_stage[5][15]}}, q_stage[5]};

  always_comb begin
    case (kind_stage[5])
      KIND_SUM:    sum_next = {data_register[63:32] + sample_q, data_register[31:0] + sample_i};
      KIND_ZERO:   sum_next = '0;
      KIND_SAMPLE: sum_next = {sample_q, sample_i};
      default:     sum_next = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_register <= '0;
      sum_register  <= '0;
      write_stage6  <= 1'b0;
      wr_req_wdata  <= '0;
    end
    else begin
      data_register <= rd_rsp_data;
      sum_register  <= sum_next;
      write_stage6  <= (kind_stage[5] != KIND_NONE);
      wr_req_wdata  <= sum_register;
    end
  end

  // Requesters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req_valid <= 1'b0;
    end
    else begin
      wr_req_valid <= live[6] & write_stage6;
    end
  end

  assign rd_req_write = 1'b0;
  assign rd_req_row   = row_stage[0];
  assign rd_req_wdata = '0;
  assign wr_req_write = 1'b1;
  assign wr_req_row   = row_stage[7];

  // Write issue
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      word_issued[l] = valid_stage[7] & (lane_stage[7] == LANE_BITS'(l));
    end
  end

  assign word_last = last_stage[7];

endmodule
