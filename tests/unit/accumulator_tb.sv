// ============================================================================
// accumulator_tb.sv
// Self-checking testbench of the accumulate engine
// ============================================================================

`timescale 1ns / 1ps

module accumulator_tb
  import scn_pkg::*;
#(
  // Six lanes give three lanes per update port
  parameter int LANES = 6
);

  // Lanes 4 and 5 where they exist, else lanes of the same port
  localparam int EXTRA_EVEN = (LANES > 4) ? 4 : 0;
  localparam int EXTRA_ODD  = (LANES > 5) ? 5 : 1;
  localparam int STAMP_SPAN = 64;
  localparam int WATCHDOG   = 400_000_000;

  // Three queues of eight entries, each served within a bank turn
  localparam int DRAIN_LIMIT = 3 * 8 * 2 + 12;

  // ==========================================================================
  // Clock, reset and slot
  // ==========================================================================

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] slot;
  longint     cycle = 0;

  always #5.714 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end
    else begin
      slot <= (slot == 4'd11) ? 4'd0 : slot + 4'd1;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic [LANES-1:0]         lane_valid = '0;
  logic [LANES-1:0][15:0]   lane_i = '0;
  logic [LANES-1:0][15:0]   lane_q = '0;
  logic [LANES-1:0]         lane_frame = '0;
  logic [LANES-1:0]         lane_mode = '0;
  logic [LANES-1:0]         lane_soft_reset = '0;
  logic [LANES-1:0]         port_soft_reset = '0;
  logic [LANES-1:0][14:0]   job_base = '0;
  logic [LANES-1:0][10:0]   job_passes = '0;
  logic [LANES-1:0][14:0]   job_offset = '0;
  logic [LANES-1:0][1:0]    job_period = '0;
  logic [LANES-1:0][2:0]    job_phase = '0;
  logic [LANES-1:0][9:0]    job_mask = '0;
  logic [LANES-1:0]         job_start = '0;
  logic [LANES-1:0]         job_measure = '0;
  logic [LANES-1:0]         job_track = '0;
  logic [LANES-1:0]         job_abort = '0;
  logic                     bist_busy = 1'b0;

  logic [LANES-1:0][3:0]    job_status;
  logic [LANES-1:0]         job_refused;
  logic [LANES-1:0][10:0]   passes_done;
  logic [LANES-1:0]         job_done_pulse;
  logic [LANES-1:0]         job_error_pulse;
  logic                     any_job_active;
  logic [LANES-1:0]         pass_done;
  logic [LANES-1:0]         job_active;
  logic [LANES-1:0][7:0]    job_id;
  logic [LANES-1:0]         job_track_q;
  logic [LANES-1:0][14:0]   job_base_q;
  logic [LANES-1:0]         job_length_q;
  logic [LANES-1:0][14:0]   job_offset_q;
  logic [LANES-1:0][13:0]   write_progress;

  logic [N_PORTS-1:0]       rd_req_valid;
  logic [N_PORTS-1:0]       rd_req_write;
  logic [N_PORTS-1:0][10:0] rd_req_row;
  logic [N_PORTS-1:0][63:0] rd_req_wdata;
  logic [N_PORTS-1:0][63:0] rd_rsp_data;
  logic [N_PORTS-1:0]       wr_req_valid;
  logic [N_PORTS-1:0]       wr_req_write;
  logic [N_PORTS-1:0][10:0] wr_req_row;
  logic [N_PORTS-1:0][63:0] wr_req_wdata;

  scn_accumulator #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot            (slot),
    .lane_valid      (lane_valid),
    .lane_i          (lane_i),
    .lane_q          (lane_q),
    .lane_frame      (lane_frame),
    .lane_mode       (lane_mode),
    .bist_busy       (bist_busy),
    .lane_soft_reset (lane_soft_reset),
    .port_soft_reset (port_soft_reset),
    .job_base        (job_base),
    .job_passes      (job_passes),
    .job_offset      (job_offset),
    .job_period      (job_period),
    .job_phase       (job_phase),
    .job_mask        (job_mask),
    .job_start       (job_start),
    .job_measure     (job_measure),
    .job_track       (job_track),
    .job_abort       (job_abort),
    .job_status      (job_status),
    .job_refused     (job_refused),
    .passes_done     (passes_done),
    .job_done_pulse  (job_done_pulse),
    .job_error_pulse (job_error_pulse),
    .any_job_active  (any_job_active),
    .pass_done       (pass_done),
    .job_active      (job_active),
    .job_id          (job_id),
    .job_track_q     (job_track_q),
    .job_base_q      (job_base_q),
    .job_length_q    (job_length_q),
    .job_offset_q    (job_offset_q),
    .write_progress  (write_progress),
    .rd_req_valid    (rd_req_valid),
    .rd_req_write    (rd_req_write),
    .rd_req_row      (rd_req_row),
    .rd_req_wdata    (rd_req_wdata),
    .rd_rsp_data     (rd_rsp_data),
    .wr_req_valid    (wr_req_valid),
    .wr_req_write    (wr_req_write),
    .wr_req_row      (wr_req_row),
    .wr_req_wdata    (wr_req_wdata)
  );

  // ==========================================================================
  // Memory model
  // ==========================================================================

  logic [N_PORTS-1:0]       seen_read;
  logic [N_PORTS-1:0][14:0] seen_read_address;
  logic [N_PORTS-1:0]       seen_write;
  logic [N_PORTS-1:0][14:0] seen_write_address;
  logic [N_PORTS-1:0][63:0] seen_write_data;
  int                       memory_violations;

  accumulator_memory u_memory (
    .clk                (clk),
    .slot               (slot),
    .rd_req_valid       (rd_req_valid),
    .rd_req_write       (rd_req_write),
    .rd_req_row         (rd_req_row),
    .rd_rsp_data        (rd_rsp_data),
    .wr_req_valid       (wr_req_valid),
    .wr_req_write       (wr_req_write),
    .wr_req_row         (wr_req_row),
    .wr_req_wdata       (wr_req_wdata),
    .seen_read          (seen_read),
    .seen_read_address  (seen_read_address),
    .seen_write         (seen_write),
    .seen_write_address (seen_write_address),
    .seen_write_data    (seen_write_data),
    .violations         (memory_violations)
  );

  // ==========================================================================
  // Reference job model and scoreboard
  // ==========================================================================

  int          errors = 0;
  logic [63:0] expect_memory [WORDS];
  // Expected accesses per lane, kept in rings
  localparam int RING = 1024;
  logic [14:0] read_ring [LANES][RING];
  int          read_head [LANES];
  int          read_tail [LANES];
  logic [14:0] write_ring_address [LANES][RING];
  logic [63:0] write_ring_data [LANES][RING];
  int          write_head [LANES];
  int          write_tail [LANES];

  bit          model_active [LANES];
  int          model_base [LANES];
  int          model_length [LANES];
  int          model_frame [LANES];
  int          model_passes [LANES];
  int          model_offset [LANES];
  int          model_period [LANES];
  int          model_phase [LANES];
  logic [9:0]  model_mask [LANES];
  bit          model_measure [LANES];
  int          model_strobes [LANES];
  int          model_index [LANES];
  int          start_ring [LANES][16];
  int          start_head [LANES];
  int          start_tail [LANES];
  int          model_scheduled [LANES];
  int          model_pass [LANES];
  int          model_pass_begin [LANES];
  bit          model_in_pass [LANES];
  bit          model_last_written [LANES];
  int          model_ignore [LANES];

  int          pass_done_count [LANES];
  int          done_count [LANES];
  int          error_count [LANES];
  longint      last_write_cycle [LANES];
  int          last_write_address [LANES];

  task automatic fail(input string message);
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    errors = errors + 1;
  endtask

  function automatic bit frame_selected(input int lane, input int count);
    case (model_period[lane])
      0:       return 1'b1;
      1:       return (count % 2) == (model_phase[lane] % 2);
      default: return count == model_phase[lane];
    endcase
  endfunction

  task automatic push_write(input int lane, input int address, input logic [63:0] value);
    write_ring_address[lane][write_tail[lane] % RING] = 15'(address);
    write_ring_data[lane][write_tail[lane] % RING]    = value;
    write_tail[lane] = write_tail[lane] + 1;
  endtask

  task automatic clear_expectations(input int lane);
    read_head[lane]  = read_tail[lane];
    write_head[lane] = write_tail[lane];
    start_head[lane] = start_tail[lane];
  endtask

  function automatic logic [63:0] extend(input logic [15:0] i, input logic [15:0] q);
    return {{16{q[15]}}, q, {16{i[15]}}, i};
  endfunction

  function automatic logic [63:0] add_words(input logic [63:0] a, input logic [63:0] b);
    return {a[63:32] + b[63:32], a[31:0] + b[31:0]};
  endfunction

  // One lane output sample through the reference job model
  task automatic model_sample(input int lane, input logic [15:0] i, input logic [15:0] q, input bit frame);
    int word;
    int subframe;
    int address;
    bit folded;
    logic [63:0] value;

    if (frame) begin
      int count;
      count = model_strobes[lane];
      model_strobes[lane] = (count + 1) % 8;
      if (model_active[lane] && frame_selected(lane, count) && model_scheduled[lane] < model_passes[lane]) begin
        start_ring[lane][start_tail[lane] % 16] = model_index[lane] + model_offset[lane];
        start_tail[lane] = start_tail[lane] + 1;
        model_scheduled[lane] = model_scheduled[lane] + 1;
      end
    end

    if (!model_active[lane]) begin
      return;
    end

    if (start_tail[lane] != start_head[lane] && start_ring[lane][start_head[lane] % 16] == model_index[lane]) begin
      start_head[lane] = start_head[lane] + 1;
      model_in_pass[lane]    = 1'b1;
      model_pass_begin[lane] = model_index[lane];
      model_pass[lane]       = model_pass[lane] + 1;
    end

    if (model_in_pass[lane]) begin
      word     = model_index[lane] - model_pass_begin[lane];
      address  = model_base[lane] + word;
      subframe = word / ((model_length[lane] == LEN_LTEM) ? 1920 : 240);
      folded   = !model_measure[lane] || model_mask[lane][subframe];
      if (model_pass[lane] == 1) begin
        value = folded ? extend(i, q) : 64'd0;
        push_write(lane, address, value);
        expect_memory[address] = value;
      end
      else if (folded) begin
        value = add_words(expect_memory[address], extend(i, q));
        read_ring[lane][read_tail[lane] % RING] = 15'(address);
        read_tail[lane] = read_tail[lane] + 1;
        push_write(lane, address, value);
        expect_memory[address] = value;
      end
      if (word == model_length[lane] - 1) begin
        model_in_pass[lane]      = 1'b0;
        model_last_written[lane] = (model_pass[lane] == 1) || folded;
      end
    end

    model_index[lane] = model_index[lane] + 1;
  endtask

  function automatic int lane_of_address(input int address);
    for (int l = 0; l < LANES; l++) begin
      if ((model_active[l] || model_ignore[l] > 0) && model_base[l] <= address && address < model_base[l] + model_length[l]) begin
        return l;
      end
    end
    return -1;
  endfunction

  // Requests seen by the memory, against the lanes' expected word order
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < N_PORTS; p++) begin
        if (seen_read[p]) begin
          int lane;
          lane = lane_of_address(int'(seen_read_address[p]));
          if (lane < 0 || lane % 2 != p) begin
            fail($sformatf("port %0d read of word %0d outside its lanes' buffers", p, seen_read_address[p]));
          end
          else if (model_ignore[lane] == 0) begin
            if (read_head[lane] == read_tail[lane]) begin
              fail($sformatf("lane %0d unexpected read of word %0d", lane, seen_read_address[p]));
            end
            else begin
              logic [14:0] expected;
              expected = read_ring[lane][read_head[lane] % RING];
              read_head[lane] = read_head[lane] + 1;
              if (expected != seen_read_address[p]) begin
                fail($sformatf("lane %0d read word %0d, expected %0d", lane, seen_read_address[p], expected));
              end
            end
          end
        end

        if (seen_write[p]) begin
          int lane;
          lane = lane_of_address(int'(seen_write_address[p]));
          if (lane < 0 || lane % 2 != p) begin
            fail($sformatf("port %0d write of word %0d outside its lanes' buffers", p, seen_write_address[p]));
          end
          else if (model_ignore[lane] == 0) begin
            if (write_head[lane] == write_tail[lane]) begin
              fail($sformatf("lane %0d unexpected write of word %0d", lane, seen_write_address[p]));
            end
            else begin
              logic [14:0] expected_address;
              logic [63:0] expected_data;
              expected_address = write_ring_address[lane][write_head[lane] % RING];
              expected_data    = write_ring_data[lane][write_head[lane] % RING];
              write_head[lane] = write_head[lane] + 1;
              if (expected_address != seen_write_address[p]) begin
                fail($sformatf("lane %0d wrote word %0d, expected %0d", lane, seen_write_address[p], expected_address));
              end
              else if (expected_data != seen_write_data[p]) begin
                fail($sformatf("lane %0d word %0d data %h, expected %h", lane, seen_write_address[p], seen_write_data[p], expected_data));
              end
            end
            last_write_cycle[lane]   = cycle;
            last_write_address[lane] = int'(seen_write_address[p]);
          end
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (model_ignore[l] > 0) begin
          model_ignore[l] = model_ignore[l] - 1;
        end
        if (pass_done[l]) begin
          pass_done_count[l] = pass_done_count[l] + 1;
          if (model_last_written[l]) begin
            if (last_write_cycle[l] != cycle || last_write_address[l] != model_base[l] + model_length[l] - 1) begin
              fail($sformatf("lane %0d pass_done not in the cycle after its last write", l));
            end
          end
          if (write_progress[l] != 14'd0) begin
            fail($sformatf("lane %0d write_progress %0d at pass_done", l, write_progress[l]));
          end
        end
        if (job_done_pulse[l]) begin
          done_count[l] = done_count[l] + 1;
        end
        if (job_error_pulse[l]) begin
          error_count[l] = error_count[l] + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Queue monitors
  // ==========================================================================

  int     overflow_count = 0;
  bit     overflow_expected = 1'b0;
  int     queue_peak [LANES];
  longint entry_ring [LANES][16];
  int     entry_head [LANES];
  int     entry_tail [LANES];
  longint longest_wait = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_monitor
    always @(posedge clk) begin
      if (rst_n) begin
        if (dut.g_lane[l].u_queue.push && dut.g_lane[l].u_queue.full) begin
          overflow_count = overflow_count + 1;
          if (!overflow_expected) begin
            fail($sformatf("lane %0d sample pushed into a full queue", l));
          end
        end
        if (dut.g_lane[l].u_queue.flush) begin
          entry_head[l] = entry_tail[l];
        end
        else begin
          if (dut.g_lane[l].u_queue.pop) begin
            longint waited;
            waited = cycle - entry_ring[l][entry_head[l] % 16];
            entry_head[l] = entry_head[l] + 1;
            if (waited > longest_wait) begin
              longest_wait = waited;
            end
          end
          if (dut.g_lane[l].u_queue.accept) begin
            entry_ring[l][entry_tail[l] % 16] = cycle;
            entry_tail[l] = entry_tail[l] + 1;
          end
        end
        if (int'(dut.g_lane[l].u_queue.count) > queue_peak[l]) begin
          queue_peak[l] = int'(dut.g_lane[l].u_queue.count);
        end
      end
    end
  end

  // Updates pushed and issued per port
  longint port_updates [N_PORTS];
  longint port_pushes [N_PORTS];
  longint port_first_push [N_PORTS];
  longint port_last_push [N_PORTS];
  longint port_last_issue [N_PORTS];
  longint worst_drain = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < N_PORTS; p++) begin
        int pushed;
        bit issued;
        pushed = 0;
        for (int l = p; l < LANES; l = l + 2) begin
          pushed = pushed + int'(dut.push[l]);
        end
        issued = (p == 0) ? dut.g_port[0].u_port.any_match : dut.g_port[1].u_port.any_match;
        if (pushed != 0) begin
          if (port_pushes[p] == 0) begin
            port_first_push[p] = cycle;
          end
          port_pushes[p]    = port_pushes[p] + pushed;
          port_last_push[p] = cycle;
        end
        if (issued) begin
          port_updates[p]    = port_updates[p] + 1;
          port_last_issue[p] = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_device();
    rst_n = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      model_active[l]       = 1'b0;
      model_strobes[l]      = 0;
      model_length[l]       = 0;
      model_ignore[l]       = 0;
      clear_expectations(l);
      entry_head[l]         = entry_tail[l];
      pass_done_count[l]    = 0;
      done_count[l]         = 0;
      error_count[l]        = 0;
      model_last_written[l] = 1'b0;
    end
    wait_cycles(2);
  endtask

  // Fill the memory model and the expected image with the same noise
  task automatic fill_memory();
    for (int a = 0; a < WORDS; a++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      u_memory.memory[a] = value;
      expect_memory[a]   = value;
    end
  endtask

  task automatic compare_memory(input int first, input int count, input string label);
    int bad;
    bad = 0;
    for (int a = first; a < first + count; a++) begin
      if (u_memory.memory[a] !== expect_memory[a]) begin
        if (bad < 4) begin
          fail($sformatf("%s word %0d holds %h, expected %h", label, a, u_memory.memory[a], expect_memory[a]));
        end
        bad = bad + 1;
      end
    end
    if (bad > 4) begin
      fail($sformatf("%s %0d words differ", label, bad));
    end
  endtask

  bit start_track = 1'b0;

  // Job start and its outcome
  task automatic start_job(input int lane, input int base, input int passes, input int offset,
                           input int period, input int phase, input logic [9:0] mask,
                           input bit measure, input bit mode, output logic [3:0] status);
    logic [7:0] id_before;
    id_before = job_id[lane];
    stream_position[lane] = 0;
    @(posedge clk);
    lane_mode[lane]   <= mode;
    job_base[lane]    <= 15'(base);
    job_passes[lane]  <= 11'(passes);
    job_offset[lane]  <= 15'(offset);
    job_period[lane]  <= 2'(period);
    job_phase[lane]   <= 3'(phase);
    job_mask[lane]    <= mask;
    job_measure[lane] <= measure;
    job_track[lane]   <= start_track;
    job_start[lane]   <= 1'b1;
    @(posedge clk);
    job_start[lane]   <= 1'b0;
    job_measure[lane] <= 1'b0;
    job_track[lane]   <= 1'b0;

    // The host registers stay unchanged while the start is checked
    for (int t = 0; t < 40; t++) begin
      @(posedge clk);
      if (dut.u_start_check.accept[lane] || dut.u_start_check.refuse[lane]) begin
        break;
      end
    end
    wait_cycles(2);
    status = job_status[lane];
    if (job_id[lane] != id_before) begin
      if (job_status[lane] != JOB_WAIT) begin
        fail($sformatf("lane %0d accepted job shows status %0d", lane, job_status[lane]));
      end
      if (job_id[lane] != id_before + 8'd1 || !job_active[lane] || job_base_q[lane] != 15'(base)
          || job_length_q[lane] != mode || job_offset_q[lane] != 15'(offset) || job_track_q[lane] != start_track) begin
        fail($sformatf("lane %0d job outputs do not follow the accepted job", lane));
      end
      model_active[lane]       = 1'b1;
      model_base[lane]         = base;
      model_length[lane]       = mode ? LEN_LTEM : LEN_NBIOT;
      model_frame[lane]        = mode ? FRAME_LTEM : FRAME_NBIOT;
      model_passes[lane]       = passes;
      model_offset[lane]       = offset;
      model_period[lane]       = period;
      model_phase[lane]        = phase;
      model_mask[lane]         = mask;
      model_measure[lane]      = measure;
      model_index[lane]        = 0;
      model_scheduled[lane]    = 0;
      model_pass[lane]         = 0;
      model_in_pass[lane]      = 1'b0;
      model_last_written[lane] = 1'b0;
      start_head[lane]         = start_tail[lane];
      pass_done_count[lane]    = 0;
      // Wait for the base division so that no sample is missed by the model
      wait_cycles(16);
    end
  endtask

  task automatic expect_start(input int lane, input int base, input int passes, input int offset,
                              input int period, input int phase, input logic [9:0] mask,
                              input bit measure, input bit mode, input logic [3:0] expected, input string label);
    logic [3:0] status;
    start_job(lane, base, passes, offset, period, phase, mask, measure, mode, status);
    if (status != expected) begin
      fail($sformatf("%s: lane %0d start gave status %0d, expected %0d", label, lane, status, expected));
    end
  endtask

  // Lane stream with a strobe every frame
  int stream_position [LANES];

  task automatic drive_stream(input int lane, input int count, input int spacing, input int frame);
    for (int n = 0; n < count; n++) begin
      logic [15:0] i;
      logic [15:0] q;
      bit strobe;
      i      = 16'($urandom);
      q      = 16'($urandom);
      strobe = (stream_position[lane] % frame) == 0;
      @(posedge clk);
      lane_valid[lane] <= 1'b1;
      lane_i[lane]     <= i;
      lane_q[lane]     <= q;
      lane_frame[lane] <= strobe;
      model_sample(lane, i, q, strobe);
      stream_position[lane] = stream_position[lane] + 1;
      @(posedge clk);
      lane_valid[lane] <= 1'b0;
      lane_frame[lane] <= 1'b0;
      if (spacing > 2) begin
        wait_cycles(spacing - 2);
      end
    end
  endtask

  // Samples lost upstream
  task automatic skip_stream(input int lane, input int count);
    stream_position[lane] = stream_position[lane] + count;
  endtask

  task automatic wait_status(input int lane, input logic [3:0] expected, input int limit, input string label);
    for (int t = 0; t < limit; t++) begin
      if (job_status[lane] == expected) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s: lane %0d status %0d, expected %0d", label, lane, job_status[lane], expected));
  endtask

  task automatic end_model(input int lane);
    model_active[lane] = 1'b0;
    start_head[lane] = start_tail[lane];
    model_in_pass[lane] = 1'b0;
  endtask

  // Killed writes are not predicted after an error, so the buffer image is
  // taken again from the memory model.
  task automatic drop_expectations(input int lane);
    end_model(lane);
    model_ignore[lane] = 30;
    wait_cycles(30);
    clear_expectations(lane);
    for (int a = model_base[lane]; a < model_base[lane] + model_length[lane]; a++) begin
      expect_memory[a] = u_memory.memory[a];
    end
  endtask

  task automatic check_drained(input int lane, input string label);
    if (write_head[lane] != write_tail[lane] || read_head[lane] != read_tail[lane]) begin
      fail($sformatf("%s: lane %0d has %0d writes and %0d reads outstanding", label, lane,
                     write_tail[lane] - write_head[lane], read_tail[lane] - read_head[lane]));
    end
  endtask

  task automatic check_done(input int lane, input int passes, input string label);
    wait_status(lane, JOB_DONE, 200, label);
    wait_cycles(2);
    if (passes_done[lane] != 11'(passes)) begin
      fail($sformatf("%s: lane %0d passes_done %0d, expected %0d", label, lane, passes_done[lane], passes));
    end
    if (pass_done_count[lane] != passes) begin
      fail($sformatf("%s: lane %0d saw %0d pass_done pulses, expected %0d", label, lane, pass_done_count[lane], passes));
    end
    if (done_count[lane] != 1) begin
      fail($sformatf("%s: lane %0d saw %0d done pulses", label, lane, done_count[lane]));
    end
    if (job_active[lane]) begin
      fail($sformatf("%s: lane %0d still active after DONE", label, lane));
    end
    check_drained(lane, label);
    compare_memory(model_base[lane], model_length[lane], label);
    end_model(lane);
    done_count[lane] = 0;
  endtask

  task automatic check_error(input int lane, input logic [3:0] code, input int limit, input string label);
    wait_status(lane, code, limit, label);
    wait_cycles(2);
    if (error_count[lane] != 1) begin
      fail($sformatf("%s: lane %0d saw %0d error pulses", label, lane, error_count[lane]));
    end
    if (job_active[lane]) begin
      fail($sformatf("%s: lane %0d still active after error", label, lane));
    end
    error_count[lane] = 0;
    drop_expectations(lane);
  endtask

  // ==========================================================================
  // Queue rate across base and arrival alignments
  // ==========================================================================

  real worst_rate = 1.0;
  int  r10_samples;

  // Jobs of one alignment on one port
  task automatic r10_port(input int port, input int lanes, input int residue [3]);
    logic [3:0] status;
    int spacing;
    spacing = 2 * lanes;
    for (int k = 0; k < lanes; k++) begin
      int lane;
      lane = port + 2 * k;
      stream_position[lane] = 0;
      start_job(lane, 4096 * lane + residue[k], 2, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, status);
      if (status != JOB_WAIT) begin
        fail($sformatf("rate case lane %0d refused with %0d", lane, status));
      end
    end
  endtask

  task automatic r10_stream(input int lane, input int lanes, input int delay);
    wait_cycles(delay);
    drive_stream(lane, r10_samples, 2 * lanes, FRAME_NBIOT);
  endtask

  task automatic r10_case(input int lanes, input int config0, input int config1);
    int residue [2][3];
    int delay [2][3];
    int alignment [2];
    alignment[0] = config0;
    alignment[1] = config1;
    for (int p = 0; p < N_PORTS; p++) begin
      int c;
      c = alignment[p];
      for (int k = 0; k < 3; k++) begin
        residue[p][k] = 0;
        delay[p][k]   = 0;
      end
      for (int k = 0; k < lanes; k++) begin
        residue[p][k] = c % 12;
        c = c / 12;
      end
      for (int k = 1; k < lanes; k++) begin
        delay[p][k] = c % 2;
        c = c / 2;
      end
    end

    for (int p = 0; p < N_PORTS; p++) begin
      port_updates[p] = 0;
      port_pushes[p]  = 0;
    end
    r10_port(0, lanes, residue[0]);
    r10_port(1, lanes, residue[1]);

    // All streams start together, each lane of a port shifted by its delay
    @(posedge clk);
    fork
      r10_stream(0, lanes, delay[0][0]);
      r10_stream(2, lanes, delay[0][1]);
      if (lanes == 3) r10_stream(EXTRA_EVEN, lanes, delay[0][2]);
      r10_stream(1, lanes, delay[1][0]);
      r10_stream(3, lanes, delay[1][1]);
      if (lanes == 3) r10_stream(EXTRA_ODD, lanes, delay[1][2]);
    join
    wait_cycles(40);

    // Updates delivered over the time the samples were offered, one every two cycles
    for (int p = 0; p < N_PORTS; p++) begin
      real rate;
      rate = real'(port_updates[p]) / real'(port_last_push[p] - port_first_push[p] + 2);
      if (rate < worst_rate) begin
        worst_rate = rate;
      end
      if (port_last_issue[p] - port_last_push[p] > worst_drain) begin
        worst_drain = port_last_issue[p] - port_last_push[p];
      end
      if (port_updates[p] != port_pushes[p]) begin
        fail($sformatf("port %0d issued %0d of %0d updates", p, port_updates[p], port_pushes[p]));
      end
    end

    for (int l = 0; l < 2 * lanes; l++) begin
      if (r10_samples >= 2 * FRAME_NBIOT) begin
        check_done(l, 2, $sformatf("rate case %0d lanes config %0d/%0d", lanes, config0, config1));
      end
      else begin
        wait_status(l, JOB_RUN, 10, "rate case");
        job_abort[l] <= 1'b1;
        @(posedge clk);
        job_abort[l] <= 1'b0;
        wait_status(l, JOB_ERR_ABORT, 10, "rate case abort");
        check_drained(l, $sformatf("rate case %0d lanes config %0d/%0d", lanes, config0, config1));
        compare_memory(model_base[l], model_length[l], "rate case");
        end_model(l);
        wait_cycles(2);
        error_count[l] = 0;
      end
    end
  endtask

  task automatic run_rate(input int first, input int count, input int step);
    int total2;
    int total3;
    total2 = 144 * 2;
    total3 = 1728 * 4;
    // Port 1 runs the alignment half way round the list at the same time
    for (int c = first; c < total2 && c < first + count; c = c + step) begin
      r10_case(2, c, (c + total2 / 2) % total2);
    end
    for (int c = first; LANES >= 6 && c < total3 && c < first + count; c = c + step) begin
      r10_case(3, c, (c + total3 / 2) % total3);
    end
    for (int l = 0; l < LANES; l++) begin
      $display("FIGURE queue_peak_lane%0d %0d", l, queue_peak[l]);
    end
    $display("FIGURE longest_queue_wait %0d", longest_wait);
    if (longest_wait >= STAMP_SPAN) begin
      fail($sformatf("a queue entry waited %0d cycles, past the stamp range", longest_wait));
    end
    $display("FIGURE drain_after_last_sample %0d", worst_drain);
    if (worst_drain > DRAIN_LIMIT) begin
      fail($sformatf("a port took %0d cycles to drain after its last sample", worst_drain));
    end
    $display("FIGURE update_rate %0.4f", worst_rate);
    if (worst_rate < 0.5) begin
      fail($sformatf("update rate %0.4f below 0.5", worst_rate));
    end
  endtask

  // ==========================================================================
  // Job cases
  // ==========================================================================

  task automatic run_jobs();
    logic [3:0] status;

    // Detection over three passes
    reset_device();
    fill_memory();
    stream_position[0] = 0;
    expect_start(0, 100, 3, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "detection");
    if (!any_job_active) begin
      fail("any_job_active low while a job runs");
    end
    drive_stream(0, 3 * FRAME_NBIOT + 1, 2, FRAME_NBIOT);
    check_done(0, 3, "detection");
    if (any_job_active) begin
      fail("any_job_active high with no job");
    end

    // Detection then measurement on one buffer, offset 120, mask {0, 9}
    stream_position[2] = 0;
    expect_start(2, 4811, 4, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "detection before measurement");
    drive_stream(2, 4 * FRAME_NBIOT + 1, 3, FRAME_NBIOT);
    check_done(2, 4, "detection before measurement");
    expect_start(2, 4811, 3, 120, 0, 0, 10'b10_0000_0001, 1'b1, 1'b0, JOB_WAIT, "measurement");
    drive_stream(2, 4 * FRAME_NBIOT + 1, 2, FRAME_NBIOT);
    check_done(2, 3, "measurement");
    for (int w = 0; w < LEN_NBIOT; w++) begin
      if (w >= 240 && w < 2160 && u_memory.memory[4811 + w] != 64'd0) begin
        fail($sformatf("measurement left word %0d unzeroed", w));
        break;
      end
    end

    // Measurement with the last subframe unmasked, so later passes end on skipped words
    stream_position[1] = 0;
    expect_start(1, 9000, 2, 7, 0, 0, 10'b00_0001_0010, 1'b1, 1'b0, JOB_WAIT, "measurement mask {1, 4}");
    drive_stream(1, 3 * FRAME_NBIOT + 1, 2, FRAME_NBIOT);
    check_done(1, 2, "measurement mask {1, 4}");

    // LTE-M with an offset that runs a pass across the next strobe
    stream_position[3] = 0;
    start_track = 1'b1;
    expect_start(3, 14976, 2, 15000, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_WAIT, "LTE-M offset");
    start_track = 1'b0;
    drive_stream(3, 3 * FRAME_LTEM + 1, 2, FRAME_LTEM);
    check_done(3, 2, "LTE-M offset");

    // LTE-M measurement, mask {2}, bits 9:5 ignored
    stream_position[EXTRA_EVEN] = 0;
    expect_start(EXTRA_EVEN, 3, 2, 0, 0, 0, 10'b11_1110_0100, 1'b1, 1'b1, JOB_WAIT, "LTE-M measurement");
    drive_stream(EXTRA_EVEN, 2 * FRAME_LTEM + 1, 2, FRAME_LTEM);
    check_done(EXTRA_EVEN, 2, "LTE-M measurement");

    // Frame selection, period 2 phase 1 and period 8 phase 5
    stream_position[EXTRA_ODD] = 0;
    expect_start(EXTRA_ODD, 20000, 2, 33, 1, 1, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "period 2");
    drive_stream(EXTRA_ODD, 5 * FRAME_NBIOT + 1, 2, FRAME_NBIOT);
    check_done(EXTRA_ODD, 2, "period 2");
    expect_start(EXTRA_ODD, 20000, 2, 0, 2, 5, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "period 8");
    drive_stream(EXTRA_ODD, 17 * FRAME_NBIOT + 1, 2, FRAME_NBIOT);
    check_done(EXTRA_ODD, 2, "period 8");

    // Refusals
    expect_start(0, 22177, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_RANGE, "base past the end");
    expect_start(0, 22176, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "base at the end");
    job_abort[0] <= 1'b1;
    @(posedge clk);
    job_abort[0] <= 1'b0;
    check_error(0, JOB_ERR_ABORT, 10, "abort while waiting");
    expect_start(0, 14977, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_ERR_RANGE, "LTE-M base past the end");
    expect_start(0, 100, 0, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_RANGE, "no passes");
    expect_start(0, 100, 1025, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_RANGE, "1025 passes");
    expect_start(0, 100, 1, 2400, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_RANGE, "offset of a frame");
    expect_start(0, 100, 1, 19200, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_ERR_RANGE, "LTE-M offset of a frame");
    expect_start(0, 100, 1024, 19199, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_WAIT, "LTE-M largest offset");
    if (job_refused[0]) begin
      fail("lane 0 refused flag set before any busy refusal");
    end
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "busy lane keeps the job's code");
    if (!job_active[0]) begin
      fail("busy refusal ended the running job");
    end
    if (!job_refused[0]) begin
      fail("busy refusal did not set the refused flag of lane 0");
    end
    expect_start(1, 9699, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_OVERLAP, "overlap at the end");
    expect_start(1, 0, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_OVERLAP, "overlap at the start");
    expect_start(1, 90, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_ERR_OVERLAP, "overlap over the whole");
    expect_start(2, 9700, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "adjacent above");
    expect_start(1, 0, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_OVERLAP, "overlap at the start");
    job_abort[0] <= 1'b1;
    job_abort[2] <= 1'b1;
    @(posedge clk);
    job_abort[0] <= 1'b0;
    job_abort[2] <= 1'b0;
    check_error(0, JOB_ERR_ABORT, 10, "abort");
    check_error(2, JOB_ERR_ABORT, 10, "abort");

    // Simultaneous starts on one region
    @(posedge clk);
    job_base[0]    <= 15'd500;
    job_passes[0]  <= 11'd1;
    job_offset[0]  <= 15'd0;
    lane_mode[0]   <= 1'b0;
    job_base[1]    <= 15'd600;
    job_passes[1]  <= 11'd1;
    job_offset[1]  <= 15'd0;
    lane_mode[1]   <= 1'b0;
    job_start[0]   <= 1'b1;
    job_start[1]   <= 1'b1;
    @(posedge clk);
    job_start[0]   <= 1'b0;
    job_start[1]   <= 1'b0;
    wait_cycles(40);
    if (job_status[0] != JOB_WAIT || job_status[1] != JOB_ERR_OVERLAP) begin
      fail($sformatf("simultaneous starts gave %0d and %0d", job_status[0], job_status[1]));
    end
    if (job_refused[0] || job_refused[1]) begin
      fail($sformatf("refused flags %b and %b after an accepted start and an idle refusal",
                     job_refused[0], job_refused[1]));
    end

    // Bad range and overlap on lanes whose own jobs wait
    expect_start(1, 7000, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "job beside the waiting lane 0");
    if (job_refused[1]) begin
      fail("accepted start on lane 1 left its refused flag set");
    end
    expect_start(0, 500, 0, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "no passes while the lane's job waits");
    if (!job_refused[0] || !job_active[0]) begin
      fail($sformatf("range refusal of a waiting lane: flag %b active %b, expected 1 and 1",
                     job_refused[0], job_active[0]));
    end
    if (job_status[1] != JOB_WAIT || job_refused[1]) begin
      fail($sformatf("lane 1 code %0d flag %b after the range refusal on lane 0", job_status[1], job_refused[1]));
    end
    expect_start(1, 600, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "overlap while the lane's job waits");
    if (!job_refused[1] || !job_active[1]) begin
      fail($sformatf("overlap refusal of a waiting lane: flag %b active %b, expected 1 and 1",
                     job_refused[1], job_active[1]));
    end
    if (job_status[0] != JOB_WAIT || !job_refused[0]) begin
      fail($sformatf("lane 0 code %0d flag %b after the overlap refusal on lane 1", job_status[0], job_refused[0]));
    end
    if (error_count[0] != 0 || error_count[1] != 0) begin
      fail($sformatf("refusals of waiting lanes gave %0d and %0d error pulses", error_count[0], error_count[1]));
    end
    job_abort[1] <= 1'b1;
    @(posedge clk);
    job_abort[1] <= 1'b0;
    check_error(1, JOB_ERR_ABORT, 10, "abort of lane 1 after its refusal");

    job_abort[0] <= 1'b1;
    @(posedge clk);
    job_abort[0] <= 1'b0;
    wait_cycles(4);
    error_count[0] = 0;

    // Stream gap of 48 samples
    stream_position[0] = 0;
    expect_start(0, 7000, 5, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "gap");
    drive_stream(0, 1000, 2, FRAME_NBIOT);
    skip_stream(0, 48);
    drive_stream(0, FRAME_NBIOT, 2, FRAME_NBIOT);
    check_error(0, JOB_ERR_COUNT, 100, "gap");

    // Frame longer than its strobe period
    stream_position[0] = 0;
    expect_start(0, 7000, 5, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "long frame");
    drive_stream(0, 10, 2, FRAME_NBIOT);
    drive_stream(0, FRAME_NBIOT, 2, FRAME_NBIOT + 7);
    check_error(0, JOB_ERR_COUNT, 100, "long frame");

    // A new job on the released region completes
    stream_position[1] = 0;
    expect_start(1, 7000, 2, 5, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "after the error");
    drive_stream(1, 2 * FRAME_NBIOT + 6, 2, FRAME_NBIOT);
    check_done(1, 2, "after the error");

    // Lane soft reset mid-pass, then a new job on the region
    stream_position[2] = 0;
    expect_start(2, 12000, 3, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "lane soft reset");
    drive_stream(2, 1500, 2, FRAME_NBIOT);
    lane_soft_reset[2] <= 1'b1;
    wait_cycles(2);
    lane_soft_reset[2] <= 1'b0;
    model_strobes[2] = 0;
    check_error(2, JOB_ERR_RESET, 10, "lane soft reset");
    stream_position[2] = 0;
    expect_start(2, 12000, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "after the lane soft reset");
    drive_stream(2, FRAME_NBIOT + 1, 2, FRAME_NBIOT);
    check_done(2, 1, "after the lane soft reset");

    // Port soft reset mid-pass
    stream_position[3] = 0;
    expect_start(3, 12000, 3, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "port soft reset");
    drive_stream(3, 700, 3, FRAME_NBIOT);
    port_soft_reset[3] <= 1'b1;
    @(posedge clk);
    port_soft_reset[3] <= 1'b0;
    check_error(3, JOB_ERR_RESET, 10, "port soft reset");

    // Queue overflow at a sample per cycle
    stream_position[0] = 0;
    stream_position[2] = 0;
    expect_start(0, 0, 2, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "overflow");
    expect_start(2, 2400, 2, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "overflow");
    overflow_count = 0;
    overflow_expected = 1'b1;
    // These samples are not modelled, so the buffers' writes are not checked
    model_ignore[0] = 1000;
    model_ignore[2] = 1000;
    @(posedge clk);
    for (int n = 0; n < 200; n++) begin
      lane_valid[0] <= 1'b1;
      lane_valid[2] <= 1'b1;
      lane_frame[0] <= (n == 0);
      lane_frame[2] <= (n == 0);
      @(posedge clk);
      if (job_status[0] == JOB_ERR_OVERFLOW || job_status[2] == JOB_ERR_OVERFLOW) begin
        break;
      end
    end
    lane_valid[0] <= 1'b0;
    lane_valid[2] <= 1'b0;
    lane_frame[0] <= 1'b0;
    lane_frame[2] <= 1'b0;
    wait_cycles(3);
    if (job_status[0] != JOB_ERR_OVERFLOW && job_status[2] != JOB_ERR_OVERFLOW) begin
      fail("no overflow error with two lanes at a sample per cycle");
    end
    if (overflow_count == 0) begin
      fail("the overflow case never filled a queue");
    end
    overflow_expected = 1'b0;
    for (int l = 0; l < 3; l = l + 2) begin
      end_model(l);
      model_ignore[l] = 30;
      job_abort[l] <= 1'b1;
    end
    @(posedge clk);
    job_abort[0] <= 1'b0;
    job_abort[2] <= 1'b0;
    wait_cycles(30);
    for (int l = 0; l < LANES; l++) begin
      error_count[l] = 0;
      clear_expectations(l);
    end
  endtask

  // Strobe timeout
  task automatic run_timeout();
    longint start_cycle;
    longint stop_cycle;
    reset_device();
    fill_memory();
    stream_position[0] = 0;
    expect_start(0, 0, 4, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "stopped stream");
    start_cycle = cycle;
    expect_start(1, 5000, 4, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "stream never starts");
    drive_stream(0, FRAME_NBIOT + 100, 2, FRAME_NBIOT);
    stop_cycle = cycle - 100 * 2 - 2;
    fork
      begin
        wait_status(0, JOB_ERR_TIMEOUT, STROBE_TIMEOUT_CYCLES + 2000, "stopped stream");
        if (cycle - stop_cycle < STROBE_TIMEOUT_CYCLES - 10 || cycle - stop_cycle > STROBE_TIMEOUT_CYCLES + 10) begin
          fail($sformatf("stopped stream timed out %0d cycles after its strobe", cycle - stop_cycle));
        end
        $display("FIGURE timeout_after_strobe %0d", cycle - stop_cycle);
      end
      begin
        wait_status(1, JOB_ERR_TIMEOUT, STROBE_TIMEOUT_CYCLES + 2000, "stream never starts");
        if (cycle - start_cycle < STROBE_TIMEOUT_CYCLES - 30 || cycle - start_cycle > STROBE_TIMEOUT_CYCLES + 30) begin
          fail($sformatf("idle stream timed out %0d cycles after the start", cycle - start_cycle));
        end
        $display("FIGURE timeout_after_start %0d", cycle - start_cycle);
      end
    join
    wait_cycles(3);
    if (error_count[0] != 1 || error_count[1] != 1) begin
      fail("timeout error pulses missing");
    end
    error_count[0] = 0;
    error_count[1] = 0;
    drop_expectations(0);
    drop_expectations(1);

    // The released region takes a new job
    stream_position[1] = 0;
    expect_start(1, 0, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "after the timeout");
    drive_stream(1, FRAME_NBIOT + 1, 2, FRAME_NBIOT);
    check_done(1, 1, "after the timeout");
  endtask

  // ==========================================================================
  // Longest job
  // ==========================================================================

  task automatic run_longest();
    reset_device();
    fill_memory();
    stream_position[3] = 0;
    expect_start(3, 9000, 1024, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "1,024 passes");
    for (int pass = 0; pass < 1024; pass++) begin
      drive_stream(3, FRAME_NBIOT / 2, 2, FRAME_NBIOT);
      if (passes_done[3] != 11'(pass)) begin
        fail($sformatf("1,024 passes: %0d passes completed in pass %0d", passes_done[3], pass));
        break;
      end
      drive_stream(3, FRAME_NBIOT / 2, 2, FRAME_NBIOT);
    end
    drive_stream(3, 1, 2, FRAME_NBIOT);
    check_done(3, 1024, "1,024 passes");
  endtask

  // ==========================================================================
  // Refusals at the end of a job
  // ==========================================================================

  // Lane 0 runs one NB-IoT pass, which ends with DONE, or with ERR_COUNT on
  // a strobe 300 samples after the first. A second start of the same job is
  // pulsed at pulse_at cycles after the stream begins. Every trial starts
  // from rst_n and spends the same cycles before the stream, so the job ends
  // in the same cycle in every trial of a kind. A negative pulse_at gives no
  // second start.
  localparam int TRIAL_LIMIT = 2 * FRAME_NBIOT + 400;

  task automatic refusal_trial(input bit error_end, input bit refused_before, input int pulse_at,
                               output int end_at, output int landing_at,
                               output logic [3:0] code, output bit refused);
    longint     origin;
    logic [3:0] end_code;
    logic [3:0] last_status;
    bit         last_refused;

    reset_device();
    stream_position[0] = 0;
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "refusal trial");

    // Flag set by an earlier refusal, in a window of fixed length
    @(posedge clk);
    job_start[0] <= refused_before;
    @(posedge clk);
    job_start[0] <= 1'b0;
    wait_cycles(40);
    if (job_status[0] != JOB_WAIT || job_refused[0] != refused_before) begin
      fail($sformatf("refusal trial: lane 0 status %0d flag %b before the stream, expected %0d and %b",
                     job_status[0], job_refused[0], JOB_WAIT, refused_before));
    end

    end_code     = error_end ? JOB_ERR_COUNT : JOB_DONE;
    end_at       = -1;
    landing_at   = -1;
    last_status  = job_status[0];
    last_refused = job_refused[0];
    origin       = cycle;
    fork
      begin
        if (error_end) begin
          drive_stream(0, 300, 2, FRAME_NBIOT);
          skip_stream(0, FRAME_NBIOT - 300);
          drive_stream(0, 20, 2, FRAME_NBIOT);
        end
        else begin
          drive_stream(0, FRAME_NBIOT + 1, 2, FRAME_NBIOT);
        end
      end
      begin
        if (pulse_at >= 0) begin
          while (cycle < origin + pulse_at) begin
            @(posedge clk);
          end
          job_start[0] <= 1'b1;
          @(posedge clk);
          job_start[0] <= 1'b0;
        end
      end
      begin
        for (int t = 0; t < TRIAL_LIMIT; t++) begin
          @(negedge clk);
          if (end_at < 0 && job_status[0] == end_code) begin
            end_at = int'(cycle - origin);
          end
          if (landing_at < 0 && ((job_refused[0] && !last_refused)
                                 || (job_status[0] != last_status && (job_status[0] == JOB_ERR_BUSY || job_status[0] == JOB_WAIT)))) begin
            landing_at = int'(cycle - origin);
          end
          last_status  = job_status[0];
          last_refused = job_refused[0];
        end
      end
    join
    code    = job_status[0];
    refused = job_refused[0];
    if (end_at < 0) begin
      fail($sformatf("refusal trial: the job never showed status %0d", end_code));
    end
    clear_expectations(0);
  endtask

  task automatic run_refusals();
    int         end_ref;
    int         end_at;
    int         landing_at;
    int         latency;
    int         landing [int];
    int         seen [int];
    int         delta;
    logic [3:0] code;
    logic [3:0] end_code;
    bit         refused;
    bit         accepted_seen;

    for (int kind = 0; kind < 2; kind++) begin
      end_code = kind ? JOB_ERR_COUNT : JOB_DONE;

      // Job end without a second start
      refusal_trial(kind, 1'b0, -1, end_ref, landing_at, code, refused);
      if (code != end_code || refused || landing_at >= 0) begin
        fail($sformatf("end code %0d: job alone ended with %0d flag %b", end_code, code, refused));
      end

      // Refusal latency, measured while the job runs
      refusal_trial(kind, 1'b0, end_ref - 200, end_at, landing_at, code, refused);
      latency = landing_at - (end_ref - 200);
      if (end_at != end_ref || landing_at < 0 || code != end_code || !refused) begin
        fail($sformatf("end code %0d: refusal while running gave end %0d landing %0d code %0d flag %b",
                       end_code, end_at, landing_at, code, refused));
      end
      $display("end code %0d: job ends at cycle %0d of the stream, refusal lands %0d cycles after its start",
               end_code, end_ref, latency);

      // Second start landing from 2 cycles before to 6 cycles after the end
      seen.delete();
      landing.delete();
      accepted_seen = 1'b0;
      for (int step = -2; step <= 6; step++) begin
        int pulse_at;
        pulse_at = end_ref - latency + step;
        for (int flagged = 0; flagged < 2; flagged++) begin
          refusal_trial(kind, flagged[0], pulse_at, end_at, landing_at, code, refused);
          if (end_at != end_ref) begin
            fail($sformatf("end code %0d: job ended at %0d, not %0d as in the first trial", end_code, end_at, end_ref));
          end
          // The landing is seen with the flag clear, and taken for the same pulse with it set
          if (flagged == 0) begin
            landing[step] = landing_at;
          end
          else if (landing_at >= 0 && landing_at != landing[step]) begin
            fail($sformatf("end code %0d: landing %0d with the flag set, %0d with it clear",
                           end_code, landing_at, landing[step]));
          end
          $display("end code %0d, flag %0d, start at %0d: landing at %0d, code %0d flag %b",
                   end_code, flagged, pulse_at, landing[step], code, refused);
          if (code == JOB_WAIT) begin
            accepted_seen = 1'b1;
            if (refused) begin
              fail($sformatf("end code %0d: start accepted after the end left the flag set", end_code));
            end
            continue;
          end
          if (accepted_seen) begin
            fail($sformatf("end code %0d: start pulsed at %0d refused after an earlier pulse was accepted",
                           end_code, pulse_at));
          end
          if (landing[step] < 0) begin
            fail($sformatf("end code %0d: start pulsed at %0d neither refused nor accepted", end_code, pulse_at));
            continue;
          end
          delta = landing[step] - end_ref;
          seen[delta] = 1;
          // The check judged the job busy, so the end code stands even when the refusal lands after it
          if (delta <= 3 && (code != end_code || !refused)) begin
            fail($sformatf("end code %0d: refusal %0d cycles after the end, flag before %0d: code %0d flag %b, expected %0d and 1",
                           end_code, delta, flagged, code, refused, end_code));
          end
          else if (delta > 3) begin
            fail($sformatf("end code %0d: start refused %0d cycles after the end, code %0d flag %b",
                           end_code, delta, code, refused));
          end
        end
      end
      for (int d = 0; d <= 3; d++) begin
        if (!seen.exists(d)) begin
          fail($sformatf("end code %0d: no refusal landed %0d cycles after the end", end_code, d));
        end
      end
      if (!accepted_seen) begin
        fail($sformatf("end code %0d: no start accepted after the end", end_code));
      end
    end

    // Refusals while the BIST runs, on idle lanes with the flag set and clear
    reset_device();
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "job before the BIST");
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "refusal before the BIST");
    job_abort[0] <= 1'b1;
    @(posedge clk);
    job_abort[0] <= 1'b0;
    check_error(0, JOB_ERR_ABORT, 10, "abort before the BIST");
    if (!job_refused[0] || job_refused[1]) begin
      fail($sformatf("flags %b and %b before the BIST, expected 1 and 0", job_refused[0], job_refused[1]));
    end
    bist_busy <= 1'b1;
    wait_cycles(4);
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_BUSY, "BIST busy, flag set");
    if (!job_refused[0]) begin
      fail("BIST refusal cleared the flag of lane 0");
    end
    expect_start(1, 5000, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_BUSY, "BIST busy, flag clear");
    if (job_refused[1]) begin
      fail("BIST refusal set the flag of lane 1");
    end
    if (job_status[0] != JOB_ERR_BUSY || !job_refused[0]) begin
      fail($sformatf("lane 0 code %0d flag %b after the BIST refusal on lane 1", job_status[0], job_refused[0]));
    end
    bist_busy <= 1'b0;
    wait_cycles(4);
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "start after the BIST");
    if (job_refused[0]) begin
      fail("start accepted after the BIST left the flag of lane 0 set");
    end
    job_abort[0] <= 1'b1;
    @(posedge clk);
    job_abort[0] <= 1'b0;
    check_error(0, JOB_ERR_ABORT, 10, "abort after the BIST");

    // Lane soft reset keeps the flag, rst_n clears it
    refusal_trial(1'b0, 1'b1, -1, end_at, landing_at, code, refused);
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "start before the soft reset");
    if (job_refused[0]) begin
      fail("accepted start left the refused flag set");
    end
    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "refusal before the soft reset");
    lane_soft_reset[0] <= 1'b1;
    wait_cycles(2);
    lane_soft_reset[0] <= 1'b0;
    wait_cycles(4);
    if (job_status[0] != JOB_ERR_RESET || !job_refused[0]) begin
      fail($sformatf("lane soft reset gave code %0d flag %b, expected %0d and 1", job_status[0], job_refused[0], JOB_ERR_RESET));
    end
    error_count[0] = 0;
    drop_expectations(0);
    rst_n = 1'b0;
    wait_cycles(2);
    if (job_refused[0] || job_status[0] != JOB_IDLE) begin
      fail($sformatf("rst_n left code %0d flag %b", job_status[0], job_refused[0]));
    end
    reset_device();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int first;
    int count;
    int step;
    bit run_all;

    run_all = !$test$plusargs("only_rate") && !$test$plusargs("only_jobs") && !$test$plusargs("only_timeout")
              && !$test$plusargs("only_refusals") && !$test$plusargs("only_longest");
    if (!$value$plusargs("rate_first=%d", first)) first = 0;
    if (!$value$plusargs("rate_count=%d", count)) count = 1 << 30;
    if (!$value$plusargs("rate_step=%d", step)) step = 1;
    if (!$value$plusargs("rate_samples=%d", r10_samples)) r10_samples = 2 * FRAME_NBIOT + 1;

    for (int l = 0; l < LANES; l++) begin
      queue_peak[l] = 0;
      stream_position[l] = 0;
    end
    reset_device();
    fill_memory();

    if (run_all || $test$plusargs("only_rate")) begin
      run_rate(first, count, step);
    end
    if (run_all || $test$plusargs("only_jobs")) begin
      run_jobs();
    end
    if (run_all || $test$plusargs("only_jobs") || $test$plusargs("only_refusals")) begin
      run_refusals();
    end
    if (run_all || $test$plusargs("only_timeout")) begin
      run_timeout();
    end
    if (run_all || $test$plusargs("only_longest")) begin
      run_longest();
    end

    if (memory_violations != 0) begin
      fail($sformatf("%0d memory model violations", memory_violations));
    end
    $display("cycles %0d errors %0d", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle >= WATCHDOG);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
