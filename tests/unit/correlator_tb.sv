// ============================================================================
// correlator_tb.sv
// Correlator unit testbench with slot-rule memory
// ============================================================================

module correlator_tb
  import scn_pkg::*;
#(
  parameter int LANES = N_LANES
);

  localparam int MAX_STEPS  = 64;
  localparam int WATCHDOG   = 600000;
  // A sweep's results must be ready within the specified 2,500 cycles of its
  // start, less the SPI commit and the interrupt register seen at the pins
  localparam int DONE_BOUND = 2490;

  // ==========================================================================
  // Clock, reset, slot
  // ==========================================================================

  logic clk = 1'b0;
  logic running = 1'b1;
  logic rst_n = 1'b0;
  logic [3:0] slot;
  int cycle = 0;

  // The clock stops at the end, which ends the simulation with the verdict as its last line
  initial begin
    while (running) begin
      #5.714 clk = ~clk;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == 4'(N_BANKS - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                          req_valid;
  logic                          req_write;
  logic [ROW_BITS-1:0]           req_row;
  logic [WORD_BITS-1:0]          req_wdata;
  logic [WORD_BITS-1:0]          rsp_data;
  logic [511:0]                  ref_taps = '0;
  logic [8:0]                    ref_len = '0;
  logic [9:0]                    ref_tag = '0;
  logic [LANES-1:0][13:0]        corr_lag = '0;
  logic [LANES-1:0][11:0]        corr_shift = '0;
  logic [LANES-1:0][31:0]        track_gain = '0;
  logic [LANES-1:0][15:0]        track_gain2 = '0;
  logic [LANES-1:0]              res_clear = '0;
  logic                          host_sweep_start = 1'b0;
  logic [2:0]                    host_sweep_lane = '0;
  logic [LANES-1:0][14:0]        job_base_reg = '0;
  logic [LANES-1:0][14:0]        job_offset_reg = '0;
  logic [LANES-1:0]              lane_mode = '0;
  logic [LANES-1:0]              pass_done = '0;
  logic [LANES-1:0]              job_active = '0;
  logic [LANES-1:0]              job_done = '0;
  logic [LANES-1:0][7:0]         job_id = '0;
  logic [LANES-1:0]              job_track = '0;
  logic [LANES-1:0][14:0]        job_base = '0;
  logic [LANES-1:0]              job_length = '0;
  logic [LANES-1:0][14:0]        job_offset = '0;
  logic [LANES-1:0][13:0]        write_progress = '0;
  logic [LANES-1:0][31:0]        res_nrsrp;
  logic [LANES-1:0][31:0]        res_timing;
  logic [LANES-1:0][31:0]        res_nsinr;
  logic [LANES-1:0][31:0]        res_err;
  logic [LANES-1:0][31:0]        res_energy;
  logic [LANES-1:0][31:0]        res_flags;
  logic [LANES-1:0][31:0]        res_best_tag;
  logic [LANES-1:0][31:0]        res_best_peak;
  logic [LANES-1:0]              sweep_done;
  logic [LANES-1:0]              adj_valid;
  logic [LANES-1:0][31:0]        adj_freq;
  logic [LANES-1:0][15:0]        adj_phase;
  logic                          busy;
  logic                          host_pending;
  logic [2:0]                    running_lane;

  scn_correlator #(.LANES(LANES)) u_dut (.*);

  // Angle unit and gain multiplier alone
  logic                unit_start = 1'b0;
  logic signed [25:0]  unit_x = '0;
  logic signed [25:0]  unit_y = '0;
  logic                unit_angle_done;
  logic [15:0]         unit_angle;
  logic signed [15:0]  unit_value = '0;
  logic signed [15:0]  unit_gain = '0;
  logic                unit_product_done;
  logic signed [31:0]  unit_product;

  scn_angle u_angle (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (unit_start),
    .x_in       (unit_x),
    .y_in       (unit_y),
    .last       (),
    .last_angle (),
    .done       (unit_angle_done),
    .angle      (unit_angle)
  );

  scn_gain_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (unit_start),
    .value   (unit_value),
    .gain    (unit_gain),
    .last    (),
    .done    (unit_product_done),
    .product (unit_product)
  );

  // ==========================================================================
  // Steps
  // ==========================================================================

  typedef struct {
    int          lane;
    int          kind;
    int          active;
    int          job;
    int          track;
    int          base;
    int          mode;
    int          offset;
    int          lag;
    logic [11:0] shift;
    logic [11:0] written;
    logic [31:0] gain;
    logic [15:0] gain2;
    int          finish;
    int          progress;
    logic [31:0] nrsrp;
    logic [31:0] timing;
    logic [31:0] nsinr;
    logic [31:0] err;
    logic [31:0] energy;
    logic [31:0] flags;
    logic [31:0] best_tag;
    logic [31:0] best_peak;
    int          adj;
    logic [31:0] adj_freq;
    logic [15:0] adj_phase;
  } step_t;

  logic [WORD_BITS-1:0] memory [WORDS];
  step_t                group [MAX_STEPS];
  int                   group_size;
  int                   order [MAX_STEPS];
  int                   order_size;
  int                   errors = 0;
  int                   checked = 0;
  int                   longest_read = 0;
  int                   longest_done = 0;
  int                   longest_long_done = 0;
  int                   unit_checked = 0;

  // Monitor state, shared with the step runner
  int                   current = -1;
  int                   request_count;
  int                   late_expected;
  int                   busy_edge;
  int                   last_request_edge;
  int                   adj_seen;
  int                   run_start [LANES];
  int                   done_count;

  // ==========================================================================
  // Memory behind the requester port
  // ==========================================================================

  logic [WORD_BITS-1:0] read_pipe [3];
  logic                 busy_before = 1'b0;

  function automatic int sweep_length(int mode);
    return mode != 0 ? LEN_LTEM : LEN_NBIOT;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check_word(string name, logic [31:0] seen, logic [31:0] expected, int lane);
    if (seen !== expected) begin
      fail($sformatf("lane %0d %s %h, expected %h", lane, name, seen, expected));
    end
  endtask

  task automatic check_sweep(int lane);
    step_t s;
    logic [31:0] flags_expected;
    int cycles;
    int done_cycles;
    if (current < 0 || current >= order_size) begin
      fail($sformatf("sweep done on lane %0d with no sweep expected", lane));
      return;
    end
    s = group[order[current]];
    if (lane != s.lane) begin
      fail($sformatf("sweep done on lane %0d, expected lane %0d", lane, s.lane));
      return;
    end
    if (request_count != sweep_length(s.mode)) begin
      fail($sformatf("lane %0d read %0d words, expected %0d", lane, request_count, sweep_length(s.mode)));
    end
    flags_expected = s.flags | (32'(late_expected) << 4);
    check_word("NRSRP", res_nrsrp[lane], s.nrsrp, lane);
    check_word("TIMING", res_timing[lane], s.timing, lane);
    check_word("NSINR", res_nsinr[lane], s.nsinr, lane);
    check_word("ERR", res_err[lane], s.err, lane);
    check_word("ENERGY", res_energy[lane], s.energy, lane);
    check_word("FLAGS", res_flags[lane], flags_expected, lane);
    check_word("BEST_TAG", res_best_tag[lane], s.best_tag, lane);
    check_word("BEST_PEAK", res_best_peak[lane], s.best_peak, lane);
    // From the grant cycle to the edge that loads the last word into the data register
    cycles = last_request_edge - busy_edge + 6;

    // From the grant cycle to the cycle of sweep_done, both counted
    done_cycles = cycle - busy_edge + 2;
    $display("sweep lane %0d kind %0d base %0d words %0d late %0d late_count %0d read_cycles %0d done_cycles %0d peak %0d",
             lane, s.kind, s.base, request_count, s.flags[1], late_expected, cycles, done_cycles, s.flags[23:20]);
    if (sweep_length(s.mode) == LEN_NBIOT) begin
      if (cycles > longest_read) begin
        longest_read = cycles;
      end
      if (done_cycles > longest_done) begin
        longest_done = done_cycles;
      end
      if (cycles > 2500) begin
        fail($sformatf("2,400-word sweep took %0d cycles", cycles));
      end
      if (done_cycles > DONE_BOUND) begin
        fail($sformatf("2,400-word sweep done after %0d cycles, bound %0d", done_cycles, DONE_BOUND));
      end
    end else if (done_cycles > longest_long_done) begin
      longest_long_done = done_cycles;
    end
    checked++;
    done_count++;
  endtask

  // Sample the request register in its slot cycle, answer 5 edges after it was loaded
  always @(posedge clk) begin
    step_t s;
    int bank;
    int address;
    int expected;
    int lane;
    cycle++;

    for (lane = 0; lane < LANES; lane++) begin
      if (sweep_done[lane]) begin
        check_sweep(lane);
      end
      if (adj_valid[lane]) begin
        if (current < 0 || current >= order_size || group[order[current]].lane != lane) begin
          fail($sformatf("correction on lane %0d outside its sweep", lane));
        end else begin
          s = group[order[current]];
          adj_seen++;
          if (s.adj == 0) begin
            fail($sformatf("correction on lane %0d that must not come out", lane));
          end else begin
            check_word("ADJ_FREQ", adj_freq[lane], s.adj_freq, lane);
            check_word("ADJ_PHASE", 32'(adj_phase[lane]), 32'(s.adj_phase), lane);
          end
        end
      end
    end

    if (busy && !busy_before) begin
      if (current >= 0 && current < order_size && group[order[current]].adj != adj_seen) begin
        fail($sformatf("lane %0d gave %0d corrections, expected %0d", group[order[current]].lane,
                       adj_seen, group[order[current]].adj));
      end
      current++;
      request_count = 0;
      late_expected = 0;
      adj_seen = 0;
      busy_edge = cycle;
      if (current >= order_size) begin
        fail("sweep started with none expected");
      end else if (32'(running_lane) != 32'(group[order[current]].lane)) begin
        fail($sformatf("sweep of lane %0d started, expected lane %0d", running_lane, group[order[current]].lane));
      end else begin
        run_start[group[order[current]].lane] = cycle;
      end
    end
    busy_before <= busy;

    read_pipe[2] <= read_pipe[1];
    read_pipe[1] <= read_pipe[0];
    rsp_data     <= read_pipe[2];
    read_pipe[0] <= {$urandom, $urandom};
    if (req_valid) begin
      if (req_write !== 1'b0 || req_wdata !== '0) begin
        fail("correlator request is not a read");
      end
      bank = (int'(slot) + PHASE_CORR) % N_BANKS;
      address = int'(req_row) * N_BANKS + bank;
      if (current < 0 || current >= order_size) begin
        fail("request outside a sweep");
      end else begin
        s = group[order[current]];
        expected = (s.base + request_count) % WORDS;
        if (address != expected) begin
          fail($sformatf("request to word %0d (bank %0d row %0d) in slot %0d, expected word %0d",
                         address, bank, req_row, slot, expected));
        end
        // words that the lane's current job has written, in its own buffer
        if (s.kind == 1 && s.base + request_count >= int'(job_base[s.lane]) &&
            s.base + request_count - int'(job_base[s.lane]) < int'(write_progress[s.lane])) begin
          late_expected++;
        end
      end
      read_pipe[0] <= memory[address % WORDS];
      last_request_edge = cycle;
      request_count++;
    end
  end

  // ==========================================================================
  // Step runner
  // ==========================================================================

  // A job that ends with DONE drops job_active with the done pulse in the cycle after its last pass end.
  // A start with abort accepted k cycles after the pass end shows its new job from cycle k + 1 on.
  // After a DONE a new job shows from cycle 40 on, with its own CORR_SHIFT.
  task automatic job_events(int fire, ref int ended [MAX_STEPS]);
    step_t s;
    for (int n = 0; n < group_size; n++) begin
      s = group[n];
      if (s.finish == 4 || s.finish == 8) begin
        if (cycle == fire + 1) begin
          job_active[s.lane] = 1'b0;
          job_done[s.lane]   = 1'b1;
          ended[n] = 1;
        end else begin
          job_done[s.lane] = 1'b0;
        end
      end
      if (s.finish == 8 && cycle == fire + 40) begin
        if (busy && 32'(running_lane) == 32'(s.lane)) begin
          fail($sformatf("lane %0d last-pass sweep not queued at the new start", s.lane));
        end
        job_active[s.lane] = 1'b1;
        job_id[s.lane]     = 8'(s.job + 1);
        job_base[s.lane]   = 15'(s.base + 100);
        job_length[s.lane] = s.mode == 0;
        job_offset[s.lane] = 15'(s.offset + 333);
        corr_shift[s.lane] = ~s.shift;
      end
      if (s.finish >= 5 && s.finish <= 7 && cycle == fire + s.finish - 3) begin
        job_id[s.lane]     = 8'(s.job + 1);
        job_base[s.lane]   = 15'((s.base + 7000) % WORDS);
        job_length[s.lane] = s.mode == 0;
        job_offset[s.lane] = 15'(s.offset + 333);
        ended[n] = 1;
      end
    end
  endtask

  task automatic run_group(int fire_slot);
    int fire;
    int host;
    int quiet;
    int expected_done;
    int ended [MAX_STEPS];
    step_t s;

    // lane registers and jobs
    for (int lane = 0; lane < LANES; lane++) begin
      job_active[lane] = 1'b0;
    end
    order_size = 0;
    host = -1;
    for (int n = 0; n < MAX_STEPS; n++) begin
      ended[n] = 0;
    end
    for (int n = 0; n < group_size; n++) begin
      s = group[n];
      corr_lag[s.lane]     = 14'(s.lag);
      corr_shift[s.lane]   = s.written;
      track_gain[s.lane]   = s.gain;
      track_gain2[s.lane]  = s.gain2;
      job_active[s.lane]   = s.active != 0;
      job_id[s.lane]       = 8'(s.job);
      job_track[s.lane]    = s.track != 0;
      job_base[s.lane]     = 15'(s.base);
      job_length[s.lane]   = s.mode != 0;
      job_offset[s.lane]   = 15'(s.offset);
      job_base_reg[s.lane] = 15'(s.base);
      job_offset_reg[s.lane] = 15'(s.offset);
      lane_mode[s.lane]    = s.mode != 0;

      // job registers unlike the job, so a sweep that reads them after its job ends goes wrong
      if (s.active != 0) begin
        job_base_reg[s.lane] = 15'((s.base + 5000) % WORDS);
        job_offset_reg[s.lane] = 15'((s.offset + 777) % 2400);
        lane_mode[s.lane]    = s.mode == 0;
      end
      write_progress[s.lane] = '0;
      if (s.finish == 0 || s.finish == 2 || s.finish >= 4) begin
        order[order_size] = n;
        order_size++;
      end
    end
    current = -1;
    done_count = 0;
    expected_done = order_size;

    // requests in the cycle in which the slot holds the step's value
    repeat (4) @(negedge clk);
    while (int'(slot) != fire_slot) begin
      @(negedge clk);
    end

    // pass ends in one cycle with the first host request, later host requests one per cycle
    for (int n = 0; n < group_size; n++) begin
      if (group[n].kind == 1) begin
        pass_done[group[n].lane] = 1'b1;
      end
    end
    fire = cycle;
    for (int n = 0; n < group_size; n++) begin
      s = group[n];
      if (s.kind == 0) begin
        if (host >= 0) begin
          @(negedge clk);
          pass_done = '0;
          job_events(fire, ended);
        end
        host = n;
        host_sweep_start = 1'b1;
        host_sweep_lane = 3'(s.lane);
      end
    end
    @(negedge clk);
    pass_done = '0;
    host_sweep_start = 1'b0;
    job_events(fire, ended);

    // job ends and next-pass progress
    quiet = 0;
    while (quiet < 300) begin
      @(negedge clk);
      job_events(fire, ended);
      for (int n = 0; n < group_size; n++) begin
        s = group[n];
        if (s.finish == 1 && cycle == fire + 100) begin
          job_active[s.lane] = 1'b0;
          ended[n] = 1;
          if (busy && 32'(running_lane) == 32'(s.lane)) begin
            fail($sformatf("lane %0d sweep runs before its job ends", s.lane));
          end
        end
        if (s.finish == 2 && busy && 32'(running_lane) == 32'(s.lane) && current >= 0 &&
            order[current] == n && cycle == run_start[s.lane] + 500) begin
          job_active[s.lane] = 1'b0;
          ended[n] = 1;
        end
        if (s.progress != 0 && cycle >= fire + 200 && (cycle - fire) % 2 == 0 &&
            int'(write_progress[s.lane]) < sweep_length(s.mode)) begin
          write_progress[s.lane] = write_progress[s.lane] + 14'd1;
        end
      end
      if (done_count == expected_done && !busy && !host_pending) begin
        quiet++;
      end
      if (cycle > fire + 11000 * (expected_done + 1)) begin
        fail($sformatf("%0d of %0d sweeps came", done_count, expected_done));
        break;
      end
    end
    if (current >= 0 && current < order_size && group[order[current]].adj != adj_seen) begin
      fail($sformatf("lane %0d gave %0d corrections, expected %0d", group[order[current]].lane,
                     adj_seen, group[order[current]].adj));
    end
    for (int n = 0; n < group_size; n++) begin
      if (group[n].finish != 0 && group[n].finish != 3 && ended[n] == 0) begin
        fail($sformatf("job of lane %0d was not ended as the case asks", group[n].lane));
      end
    end
    current = order_size;
    group_size = 0;
  endtask

  initial begin
    int fd;
    int code;
    string path;
    string kind;
    int address;
    logic [63:0] word;
    logic [511:0] taps;
    int taps_used;
    int tag;
    int unit_expect_x;
    int unit_expect_y;
    int unit_expect;
    step_t s;

    if (!$value$plusargs("steps=%s", path)) begin
      path = "tests/cases/correlator_sweeps/steps.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
    end
    group_size = 0;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    res_clear = '1;
    @(negedge clk);
    res_clear = '0;

    while (fd != 0 && !$feof(fd)) begin
      code = $fscanf(fd, " %s", kind);
      if (code != 1) begin
        break;
      end
      if (kind == "W") begin
        code = $fscanf(fd, " %d %h", address, word);
        memory[address] = word;
      end else if (kind == "T") begin
        code = $fscanf(fd, " %h %d %d", taps, taps_used, tag);
        ref_taps = taps;
        ref_len = 9'(taps_used);
        ref_tag = 10'(tag);
      end else if (kind == "S") begin
        code = $fscanf(fd, " %d %d %d %d %d %d %d %d %d %h %h %h %h %d %d",
                       s.lane, s.kind, s.active, s.job, s.track, s.base, s.mode, s.offset, s.lag,
                       s.shift, s.written, s.gain, s.gain2, s.finish, s.progress);
        code = $fscanf(fd, " %d %d %d %h %d %h %d %d %d %h %h",
                       s.nrsrp, s.timing, s.nsinr, s.err, s.energy, s.flags, s.best_tag, s.best_peak,
                       s.adj, s.adj_freq, s.adj_phase);
        if (s.lane < LANES) begin
          group[group_size] = s;
          group_size++;
        end
      end else if (kind == "C") begin
        code = $fscanf(fd, " %d", address);
        if (address < LANES) begin
          @(negedge clk);
          res_clear[address] = 1'b1;
          @(negedge clk);
          res_clear = '0;
          @(negedge clk);
          if (res_flags[address][0] !== 1'b0 || res_best_tag[address] !== '0 || res_best_peak[address] !== '0) begin
            fail($sformatf("lane %0d results not cleared", address));
          end
        end
      end else if (kind == "A" || kind == "M") begin
        if (kind == "A") begin
          code = $fscanf(fd, " %d %d %d", unit_expect_x, unit_expect_y, unit_expect);
          unit_x = 26'(unit_expect_x);
          unit_y = 26'(unit_expect_y);
        end else begin
          code = $fscanf(fd, " %h %h %h", unit_value, unit_gain, unit_expect);
        end
        @(negedge clk);
        unit_start = 1'b1;
        @(negedge clk);
        unit_start = 1'b0;
        if (kind == "A") begin
          while (!unit_angle_done) begin
            @(negedge clk);
          end
          if (unit_angle !== 16'(unit_expect)) begin
            fail($sformatf("ang(%0d, %0d) = %0d, expected %0d", unit_expect_x, unit_expect_y, unit_angle,
                           unit_expect));
          end
          unit_checked++;
        end else begin
          while (!unit_product_done) begin
            @(negedge clk);
          end
          if (unit_product !== 32'(unit_expect)) begin
            fail($sformatf("%0d x %0d = %0d, expected %0d", unit_value, unit_gain, unit_product,
                           $signed(32'(unit_expect))));
          end
          unit_checked++;
        end
      end else if (kind == "G") begin
        code = $fscanf(fd, " %d", address);
        run_group(address);
      end else if (kind == "E") begin
        break;
      end
    end
    if (fd != 0) begin
      $fclose(fd);
    end

    if (checked == 0) begin
      fail("no sweep was checked");
    end
    if (unit_checked == 0) begin
      fail("no angle or product was checked");
    end
    $display("%0d sweeps and %0d angles and products checked, %0d errors", checked, unit_checked, errors);
    $display("FIGURE sweep_cycles %0d", longest_read);
    $display("FIGURE sweep_done_cycles %0d", longest_done);
    $display("FIGURE ltem_sweep_done_cycles %0d", longest_long_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
  end

  initial begin
    while (running && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    if (running) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      running = 1'b0;
    end
  end

endmodule
