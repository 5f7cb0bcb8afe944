// ============================================================================
// scn_accumulator.sv
// Accumulate engine with job control and two update ports
// ============================================================================

module scn_accumulator
  import scn_pkg::*;
#(
  parameter int LANES = N_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               slot,

  // Lane streams
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES-1:0][15:0]   lane_i,
  input  logic [LANES-1:0][15:0]   lane_q,
  input  logic [LANES-1:0]         lane_frame,
  input  logic [LANES-1:0]         lane_mode,
  input  logic                     bist_busy,
  input  logic [LANES-1:0]         lane_soft_reset,
  input  logic [LANES-1:0]         port_soft_reset,

  // Host job registers
  input  logic [LANES-1:0][14:0]   job_base,
  input  logic [LANES-1:0][10:0]   job_passes,
  input  logic [LANES-1:0][14:0]   job_offset,
  input  logic [LANES-1:0][1:0]    job_period,
  input  logic [LANES-1:0][2:0]    job_phase,
  input  logic [LANES-1:0][9:0]    job_mask,
  input  logic [LANES-1:0]         job_start,
  input  logic [LANES-1:0]         job_measure,
  input  logic [LANES-1:0]         job_track,
  input  logic [LANES-1:0]         job_abort,

  // Host status
  output logic [LANES-1:0][3:0]    job_status,
  output logic [LANES-1:0]         job_refused,
  output logic [LANES-1:0][10:0]   passes_done,
  output logic [LANES-1:0]         job_done_pulse,
  output logic [LANES-1:0]         job_error_pulse,
  output logic                     any_job_active,

  // Correlator
  output logic [LANES-1:0]         pass_done,
  output logic [LANES-1:0]         job_active,
  output logic [LANES-1:0][7:0]    job_id,
  output logic [LANES-1:0]         job_track_q,
  output logic [LANES-1:0][14:0]   job_base_q,
  output logic [LANES-1:0]         job_length_q,
  output logic [LANES-1:0][14:0]   job_offset_q,
  output logic [LANES-1:0][13:0]   write_progress,

  // Update port requesters, index is the port
  output logic [N_PORTS-1:0]       rd_req_valid,
  output logic [N_PORTS-1:0]       rd_req_write,
  output logic [N_PORTS-1:0][10:0] rd_req_row,
  output logic [N_PORTS-1:0][63:0] rd_req_wdata,
  input  logic [N_PORTS-1:0][63:0] rd_rsp_data,
  output logic [N_PORTS-1:0]       wr_req_valid,
  output logic [N_PORTS-1:0]       wr_req_write,
  output logic [N_PORTS-1:0][10:0] wr_req_row,
  output logic [N_PORTS-1:0][63:0] wr_req_wdata
);

  localparam int STAMP_BITS = 6;

  // Arrival stamp
  logic [STAMP_BITS-1:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end
    else begin
      now <= now + STAMP_BITS'(1);
    end
  end

  // Start check
  logic [LANES-1:0]       accept;
  logic                   accept_measure;
  logic                   accept_track;
  logic [14:0]            accept_end;
  logic [LANES-1:0]       refuse;
  logic [3:0]             refuse_code;
  logic                   refuse_own;
  logic [LANES-1:0]       base_load;
  logic [3:0]             base_bank;
  logic [10:0]            base_row;
  logic [LANES-1:0][14:0] job_end_q;

  scn_start_check #(
    .LANES (LANES)
  ) u_start_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_start      (job_start),
    .job_measure    (job_measure),
    .job_track      (job_track),
    .lane_mode      (lane_mode),
    .job_base       (job_base),
    .job_passes     (job_passes),
    .job_offset     (job_offset),
    .bist_busy      (bist_busy),
    .job_active     (job_active),
    .job_base_q     (job_base_q),
    .job_end_q      (job_end_q),
    .accept         (accept),
    .accept_measure (accept_measure),
    .accept_track   (accept_track),
    .accept_end     (accept_end),
    .refuse         (refuse),
    .refuse_code    (refuse_code),
    .refuse_own     (refuse_own),
    .base_load      (base_load),
    .base_bank      (base_bank),
    .base_row       (base_row)
  );

  assign any_job_active = |job_active;

  // Lanes
  logic [LANES-1:0]                 push;
  logic [LANES-1:0][15:0]           push_i;
  logic [LANES-1:0][15:0]           push_q;
  logic [LANES-1:0][1:0]            push_kind;
  logic [LANES-1:0]                 push_last;
  logic [LANES-1:0]                 queue_full;
  logic [LANES-1:0]                 flush;
  logic [LANES-1:0]                 pop;
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][3:0]            head_bank;
  logic [LANES-1:0][10:0]           head_row;
  logic [LANES-1:0][15:0]           head_i;
  logic [LANES-1:0][15:0]           head_q;
  logic [LANES-1:0][1:0]            head_kind;
  logic [LANES-1:0]                 head_last;
  logic [LANES-1:0][STAMP_BITS-1:0] head_stamp;
  logic [LANES-1:0]                 word_issued;
  logic [LANES-1:0]                 word_last;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    scn_job_control u_job_control (
      .clk             (clk),
      .rst_n           (rst_n),
      .lane_valid      (lane_valid[l]),
      .lane_i          (lane_i[l]),
      .lane_q          (lane_q[l]),
      .lane_frame      (lane_frame[l]),
      .lane_soft_reset (lane_soft_reset[l]),
      .port_soft_reset (port_soft_reset[l]),
      .lane_mode       (lane_mode[l]),
      .job_base        (job_base[l]),
      .job_passes      (job_passes[l]),
      .job_offset      (job_offset[l]),
      .job_period      (job_period[l]),
      .job_phase       (job_phase[l]),
      .job_mask        (job_mask[l]),
      .job_abort       (job_abort[l]),
      .accept          (accept[l]),
      .accept_measure  (accept_measure),
      .accept_track    (accept_track),
      .accept_end      (accept_end),
      .refuse          (refuse[l]),
      .refuse_code     (refuse_code),
      .refuse_own      (refuse_own),
      .push            (push[l]),
      .push_i          (push_i[l]),
      .push_q          (push_q[l]),
      .push_kind       (push_kind[l]),
      .push_last       (push_last[l]),
      .queue_full      (queue_full[l]),
      .flush           (flush[l]),
      .word_issued     (word_issued[l]),
      .word_last       (word_last[l]),
      .job_status      (job_status[l]),
      .job_refused     (job_refused[l]),
      .passes_done     (passes_done[l]),
      .job_done_pulse  (job_done_pulse[l]),
      .job_error_pulse (job_error_pulse[l]),
      .pass_done       (pass_done[l]),
      .job_active      (job_active[l]),
      .job_id          (job_id[l]),
      .job_track_q     (job_track_q[l]),
      .job_base_q      (job_base_q[l]),
      .job_length_q    (job_length_q[l]),
      .job_offset_q    (job_offset_q[l]),
      .job_end_q       (job_end_q[l]),
      .write_progress  (write_progress[l])
    );

    scn_sample_queue #(
      .STAMP_BITS (STAMP_BITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (flush[l]),
      .base_load  (base_load[l]),
      .base_bank  (base_bank),
      .base_row   (base_row),
      .push       (push[l]),
      .push_i     (push_i[l]),
      .push_q     (push_q[l]),
      .push_kind  (push_kind[l]),
      .push_last  (push_last[l]),
      .push_stamp (now),
      .full       (queue_full[l]),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head_bank  (head_bank[l]),
      .head_row   (head_row[l]),
      .head_i     (head_i[l]),
      .head_q     (head_q[l]),
      .head_kind  (head_kind[l]),
      .head_last  (head_last[l]),
      .head_stamp (head_stamp[l])
    );
  end

  // Update ports, lane l on port l mod 2
  for (genvar p = 0; p < N_PORTS; p++) begin : g_port
    localparam int PORT_LANES = (LANES - p + 1) / 2;
    localparam int READ_PHASE = (p == 0) ? PHASE_UP0_READ : PHASE_UP1_READ;

    logic [PORT_LANES-1:0]                 port_head_valid;
    logic [PORT_LANES-1:0][3:0]            port_head_bank;
    logic [PORT_LANES-1:0][10:0]           port_head_row;
    logic [PORT_LANES-1:0][15:0]           port_head_i;
    logic [PORT_LANES-1:0][15:0]           port_head_q;
    logic [PORT_LANES-1:0][1:0]            port_head_kind;
    logic [PORT_LANES-1:0]                 port_head_last;
    logic [PORT_LANES-1:0][STAMP_BITS-1:0] port_head_stamp;
    logic [PORT_LANES-1:0]                 port_kill;
    logic [PORT_LANES-1:0]                 port_pop;
    logic [PORT_LANES-1:0]                 port_word_issued;
    logic                                  port_word_last;

    for (genvar k = 0; k < PORT_LANES; k++) begin : g_map
      assign port_head_valid[k]   = head_valid[p + 2 * k];
      assign port_head_bank[k]    = head_bank[p + 2 * k];
      assign port_head_row[k]     = head_row[p + 2 * k];
      assign port_head_i[k]       = head_i[p + 2 * k];
      assign port_head_q[k]       = head_q[p + 2 * k];
      assign port_head_kind[k]    = head_kind[p + 2 * k];
      assign port_head_last[k]    = head_last[p + 2 * k];
      assign port_head_stamp[k]   = head_stamp[p + 2 * k];
      assign port_kill[k]         = flush[p + 2 * k];
      assign pop[p + 2 * k]         = port_pop[k];
      assign word_issued[p + 2 * k] = port_word_issued[k];
      assign word_last[p + 2 * k]   = port_word_last;
    end

    scn_update_port #(
      .LANES      (PORT_LANES),
      .READ_PHASE (READ_PHASE),
      .STAMP_BITS (STAMP_BITS)
    ) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot         (slot),
      .now          (now),
      .head_valid   (port_head_valid),
      .head_bank    (port_head_bank),
      .head_row     (port_head_row),
      .head_i       (port_head_i),
      .head_q       (port_head_q),
      .head_kind    (port_head_kind),
      .head_last    (port_head_last),
      .head_stamp   (port_head_stamp),
      .kill         (port_kill),
      .pop          (port_pop),
      .word_issued  (port_word_issued),
      .word_last    (port_word_last),
      .rd_req_valid (rd_req_valid[p]),
      .rd_req_write (rd_req_write[p]),
      .rd_req_row   (rd_req_row[p]),
      .rd_req_wdata (rd_req_wdata[p]),
      .rd_rsp_data  (rd_rsp_data[p]),
      .wr_req_valid (wr_req_valid[p]),
      .wr_req_write (wr_req_write[p]),
      .wr_req_row   (wr_req_row[p]),
      .wr_req_wdata (wr_req_wdata[p])
    );
  end

endmodule
