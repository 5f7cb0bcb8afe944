// ============================================================================
// memory_tb.sv
// Memory system testbench: hub, banks and BIST
// ============================================================================

`timescale 1ns / 1ps

module memory_tb
  import scn_pkg::*;
#(
  parameter int MARCH_ROWS = 8,
  parameter int FAULT_BANK = 7,
  parameter int FAULT_BIT  = 13,
  // Capture edge of the requester models
  parameter int LATENCY    = 5
);

  localparam realtime HALF_PERIOD  = 5.714ns;
  localparam int      READ_LATENCY = 5;
  localparam int      RANDOM_ROWS  = 8;
  localparam int      WINDOW_ROW   = 100;
  localparam int      MARCH_CYCLES = 120 * MARCH_ROWS;
  localparam int      WATCHDOG     = 4 * MARCH_CYCLES + 40000;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Hub and banks
  // ==========================================================================

  logic [3:0]                        slot;
  logic [N_REQ-1:0]                  req_valid;
  logic [N_REQ-1:0]                  req_write;
  logic [N_REQ-1:0][ROW_BITS-1:0]    req_row;
  logic [N_REQ-1:0][WORD_BITS-1:0]   req_wdata;
  logic [N_REQ-1:0][WORD_BITS-1:0]   rsp_data;
  logic [N_BANKS-1:0]                bank_valid;
  logic [N_BANKS-1:0]                bank_write;
  logic [N_BANKS-1:0][ROW_BITS-1:0]  bank_row;
  logic [N_BANKS-1:0][WORD_BITS-1:0] bank_wdata;
  logic [N_BANKS-1:0][WORD_BITS-1:0] bank_rdata;

  scn_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot       (slot),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_row    (req_row),
    .req_wdata  (req_wdata),
    .rsp_data   (rsp_data),
    .bank_valid (bank_valid),
    .bank_write (bank_write),
    .bank_row   (bank_row),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  // ==========================================================================
  // Requesters
  // ==========================================================================

  logic [N_REQ-1:0][WORD_BITS-1:0] data_register;
  logic [N_REQ-1:0]                data_valid;

  memory_requester #(.PHASE(PHASE_UP0_READ), .WRITER(1'b0), .LATENCY(LATENCY)) u_up0_read (
    .clk (clk), .rst_n (rst_n), .slot (slot), .cycle (cycle),
    .req_valid (req_valid[REQ_UP0_READ]), .req_write (req_write[REQ_UP0_READ]),
    .req_row (req_row[REQ_UP0_READ]), .req_wdata (req_wdata[REQ_UP0_READ]),
    .rsp_data (rsp_data[REQ_UP0_READ]),
    .data_register (data_register[REQ_UP0_READ]), .data_valid (data_valid[REQ_UP0_READ])
  );

  memory_requester #(.PHASE(PHASE_CORR), .WRITER(1'b0), .LATENCY(LATENCY)) u_corr (
    .clk (clk), .rst_n (rst_n), .slot (slot), .cycle (cycle),
    .req_valid (req_valid[REQ_CORR]), .req_write (req_write[REQ_CORR]),
    .req_row (req_row[REQ_CORR]), .req_wdata (req_wdata[REQ_CORR]),
    .rsp_data (rsp_data[REQ_CORR]),
    .data_register (data_register[REQ_CORR]), .data_valid (data_valid[REQ_CORR])
  );

  memory_requester #(.PHASE(PHASE_UP0_WRITE), .WRITER(1'b1), .LATENCY(LATENCY)) u_up0_write (
    .clk (clk), .rst_n (rst_n), .slot (slot), .cycle (cycle),
    .req_valid (req_valid[REQ_UP0_WRITE]), .req_write (req_write[REQ_UP0_WRITE]),
    .req_row (req_row[REQ_UP0_WRITE]), .req_wdata (req_wdata[REQ_UP0_WRITE]),
    .rsp_data (rsp_data[REQ_UP0_WRITE]),
    .data_register (data_register[REQ_UP0_WRITE]), .data_valid (data_valid[REQ_UP0_WRITE])
  );

  memory_requester #(.PHASE(PHASE_UP1_READ), .WRITER(1'b0), .LATENCY(LATENCY)) u_up1_read (
    .clk (clk), .rst_n (rst_n), .slot (slot), .cycle (cycle),
    .req_valid (req_valid[REQ_UP1_READ]), .req_write (req_write[REQ_UP1_READ]),
    .req_row (req_row[REQ_UP1_READ]), .req_wdata (req_wdata[REQ_UP1_READ]),
    .rsp_data (rsp_data[REQ_UP1_READ]),
    .data_register (data_register[REQ_UP1_READ]), .data_valid (data_valid[REQ_UP1_READ])
  );

  memory_requester #(.PHASE(PHASE_UP1_WRITE), .WRITER(1'b1), .LATENCY(LATENCY)) u_up1_write (
    .clk (clk), .rst_n (rst_n), .slot (slot), .cycle (cycle),
    .req_valid (req_valid[REQ_UP1_WRITE]), .req_write (req_write[REQ_UP1_WRITE]),
    .req_row (req_row[REQ_UP1_WRITE]), .req_wdata (req_wdata[REQ_UP1_WRITE]),
    .rsp_data (rsp_data[REQ_UP1_WRITE]),
    .data_register (data_register[REQ_UP1_WRITE]), .data_valid (data_valid[REQ_UP1_WRITE])
  );

  // Host and BIST requester
  logic                 mem_read_start = 1'b0;
  logic                 mem_write_start = 1'b0;
  logic [ADDR_BITS-1:0] mem_address = '0;
  logic [WORD_BITS-1:0] mem_wdata = '0;
  logic [WORD_BITS-1:0] mem_rdata;
  logic                 mem_busy;
  logic                 mem_refused;
  logic                 mem_done;
  logic                 bist_start = 1'b0;
  logic                 bist_allowed = 1'b1;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_refused;
  logic [N_BANKS-1:0]   bist_fail;

  scn_bist #(.MARCH_ROWS(MARCH_ROWS)) u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot            (slot),
    .mem_read_start  (mem_read_start),
    .mem_write_start (mem_write_start),
    .mem_address     (mem_address),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (mem_rdata),
    .mem_busy        (mem_busy),
    .mem_refused     (mem_refused),
    .mem_done        (mem_done),
    .bist_start      (bist_start),
    .bist_allowed    (bist_allowed),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .req_valid       (req_valid[REQ_HOST]),
    .req_write       (req_write[REQ_HOST]),
    .req_row         (req_row[REQ_HOST]),
    .req_wdata       (req_wdata[REQ_HOST]),
    .rsp_data        (rsp_data[REQ_HOST])
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int phase_of(input int requester);
    case (requester)
      REQ_UP0_READ:  return PHASE_UP0_READ;
      REQ_CORR:      return PHASE_CORR;
      REQ_UP0_WRITE: return PHASE_UP0_WRITE;
      REQ_UP1_READ:  return PHASE_UP1_READ;
      REQ_HOST:      return PHASE_HOST;
      REQ_UP1_WRITE: return PHASE_UP1_WRITE;
      default:       return -1;
    endcase
  endfunction

  function automatic int owner_of(input int bank, input int slot_value);
    for (int r = 0; r < N_REQ; r++) begin
      if ((slot_value + phase_of(r)) % N_BANKS == bank) begin
        return r;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Banks with per-bank checks
  // ==========================================================================

  int requests_in_test_mode = 0;
  int bank_checks = 0;

  for (genvar b = 0; b < N_BANKS; b++) begin : gen_bank
    scn_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .req_valid (bank_valid[b]),
      .req_write (bank_write[b]),
      .req_row   (bank_row[b]),
      .req_wdata (bank_wdata[b]),
      .rdata     (bank_rdata[b])
    );

    // Expected bank request register, from the owner of the bank in the slot
    bit                   expect_known = 1'b0;
    bit                   expect_valid;
    bit                   expect_write;
    logic [ROW_BITS-1:0]  expect_row;
    logic [WORD_BITS-1:0] expect_wdata;
    int                   owner;

    always @(negedge clk) begin
      if (rst_n) begin
        if (expect_known) begin
          bank_checks++;
          if (u_bank.request_valid !== expect_valid) begin
            fail($sformatf("bank %0d request valid %b, slot rule gives %b", b, u_bank.request_valid, expect_valid));
          end else if (expect_valid && (u_bank.request_write !== expect_write || u_bank.request_row !== expect_row
                                        || (expect_write && u_bank.request_wdata !== expect_wdata))) begin
            fail($sformatf("bank %0d request register differs from the slot owner's request", b));
          end
        end
        owner        = owner_of(b, int'(slot));
        expect_known = 1'b1;
        expect_valid = (owner >= 0) ? req_valid[owner] : 1'b0;
        if (owner >= 0) begin
          expect_write = req_write[owner];
          expect_row   = req_row[owner];
          expect_wdata = req_wdata[owner];
        end

        if (test_mode) begin
          if (u_bank.u_sram.u_macro.A_MEN !== 1'b0) begin
            fail($sformatf("bank %0d A_MEN high in test mode", b));
          end
          if (u_bank.request_valid) begin
            requests_in_test_mode++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reference memory and read checks
  // ==========================================================================

  typedef struct {
    int                   cycle;
    int                   bank;
    bit                   known;
    logic [WORD_BITS-1:0] data;
  } read_t;

  logic [WORD_BITS-1:0] model [N_BANKS][2048];
  bit                   written [N_BANKS][2048];
  int                   host_requests = 0;

  // Outstanding reads per requester, oldest first
  localparam int PENDING_DEPTH = 8;

  read_t pending [N_REQ][PENDING_DEPTH];
  int    pending_head [N_REQ];
  int    pending_count [N_REQ];

  function automatic void pending_push(input int requester, input read_t read);
    if (pending_count[requester] == PENDING_DEPTH) begin
      fail($sformatf("requester %0d has too many reads outstanding", requester));
    end else begin
      pending[requester][(pending_head[requester] + pending_count[requester]) % PENDING_DEPTH] = read;
      pending_count[requester]++;
    end
  endfunction

  function automatic read_t pending_pop(input int requester);
    read_t read = pending[requester][pending_head[requester]];
    pending_head[requester]  = (pending_head[requester] + 1) % PENDING_DEPTH;
    pending_count[requester] = pending_count[requester] - 1;
    return read;
  endfunction

  function automatic read_t pending_at(input int requester, input int index);
    return pending[requester][(pending_head[requester] + index) % PENDING_DEPTH];
  endfunction
  int                   read_checks [N_REQ][N_BANKS];

  function automatic bit is_reader(input int requester);
    return requester != REQ_UP0_WRITE && requester != REQ_UP1_WRITE;
  endfunction

  // Requests are applied in the cycle they sit in the request registers. All
  // requests take the same two edges to reach the SRAM, so this is SRAM order.
  always @(negedge clk) begin
    int    bank;
    int    row;
    read_t read;
    if (rst_n) begin
      for (int r = 0; r < N_REQ; r++) begin
        if (req_valid[r]) begin
          bank = (int'(slot) + phase_of(r)) % N_BANKS;
          row  = int'(req_row[r]);
          if (r == REQ_HOST) begin
            host_requests++;
          end
          if (req_write[r]) begin
            if (!test_mode) begin
              model[bank][row]   = req_wdata[r];
              written[bank][row] = 1'b1;
            end
          end else begin
            if (test_mode) begin
              fail($sformatf("requester %0d read in test mode", r));
            end
            read.cycle = cycle;
            read.bank  = bank;
            read.known = written[bank][row];
            read.data  = model[bank][row];
            // March reads are checked by the BIST itself
            if (r != REQ_HOST || !bist_busy) begin
              pending_push(r, read);
            end
          end
        end
      end
    end
  end

  // Data registers of the requester models and the host data register
  always @(negedge clk) begin
    bit                   captured;
    logic [WORD_BITS-1:0] value;
    read_t                read;
    if (rst_n) begin
      for (int r = 0; r < N_REQ; r++) begin
        captured = (r == REQ_HOST) ? (mem_done && pending_count[r] != 0) : data_valid[r];
        value    = (r == REQ_HOST) ? mem_rdata : data_register[r];
        if (captured) begin
          if (pending_count[r] == 0) begin
            fail($sformatf("requester %0d data register loaded without a read", r));
          end else begin
            read = pending_pop(r);
            if (cycle - read.cycle != READ_LATENCY) begin
              fail($sformatf("requester %0d bank %0d read data after %0d cycles", r, read.bank, cycle - read.cycle));
            end else if (read.known && value !== read.data) begin
              fail($sformatf("requester %0d bank %0d read %h, expected %h", r, read.bank, value, read.data));
            end else if (read.known) begin
              read_checks[r][read.bank]++;
            end
          end
        end
        if (pending_count[r] != 0 && cycle - pending_at(r, 0).cycle > READ_LATENCY) begin
          fail($sformatf("requester %0d read of bank %0d never returned", r, pending_at(r, 0).bank));
          void'(pending_pop(r));
        end
        if (!is_reader(r) && rsp_data[r] !== '0) begin
          fail($sformatf("write requester %0d has return data", r));
        end
      end
    end
  end

  // Return registers change only in the cycle after edge 4 of an own read
  logic [N_REQ-1:0][WORD_BITS-1:0] previous_rsp;

  always @(negedge clk) begin
    bit due;
    if (rst_n) begin
      for (int r = 0; r < N_REQ; r++) begin
        if (r != REQ_HOST && rsp_data[r] !== previous_rsp[r]) begin
          due = 1'b0;
          for (int i = 0; i < pending_count[r]; i++) begin
            if (cycle - pending_at(r, i).cycle == READ_LATENCY - 1) begin
              due = 1'b1;
            end
          end
          if (!due) begin
            fail($sformatf("requester %0d return register changed without a read", r));
          end
        end
      end
    end
    previous_rsp = rsp_data;
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int limit = 0;
    while (!(u_up0_read.idle() && u_corr.idle() && u_up0_write.idle() && u_up1_read.idle() && u_up1_write.idle())) begin
      @(negedge clk);
      limit++;
      if (limit > 100000) begin
        fail("requester queues never drained");
        break;
      end
    end
    wait_cycles(8);
  endtask

  task automatic set_random(input bit enable, input bit readers);
    u_up0_write.random_enable = enable;
    u_up1_write.random_enable = enable;
    u_up0_read.random_enable  = enable & readers;
    u_corr.random_enable      = enable & readers;
    u_up1_read.random_enable  = enable & readers;
  endtask

  task automatic host_access(input bit write, input int address, input logic [WORD_BITS-1:0] data,
                             output logic [WORD_BITS-1:0] result);
    int limit = 0;
    int longest = bist_busy ? MARCH_CYCLES + 200 : 200;
    @(negedge clk);
    mem_address     = ADDR_BITS'(address);
    mem_wdata       = data;
    mem_write_start = write;
    mem_read_start  = !write;
    @(negedge clk);
    mem_write_start = 1'b0;
    mem_read_start  = 1'b0;
    while (!mem_done) begin
      @(negedge clk);
      limit++;
      if (limit > longest) begin
        fail($sformatf("host access to %0d never finished", address));
        break;
      end
    end
    result = mem_rdata;
    @(negedge clk);
    if (mem_busy) begin
      fail("host access busy after done");
    end
  endtask

  task automatic pulse_bist_start();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic run_bist(output int cycles);
    int start_cycle;
    int start_requests;
    pulse_bist_start();
    start_cycle    = cycle;
    start_requests = host_requests;
    if (!bist_busy || bist_done || bist_refused) begin
      fail("BIST did not start");
    end
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start_cycle > MARCH_CYCLES + 100) begin
        fail("BIST never finished");
        break;
      end
    end
    cycles = cycle - start_cycle;
    if (host_requests - start_requests != MARCH_CYCLES) begin
      fail($sformatf("BIST issued %0d accesses, March C- needs %0d", host_requests - start_requests, MARCH_CYCLES));
    end
    if (bist_busy) begin
      fail("BIST busy with done set");
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  logic [WORD_BITS-1:0] result;
  logic [WORD_BITS-1:0] old_word;
  logic [WORD_BITS-1:0] new_word;
  int                   bist_cycles;
  int                   base_cycle;
  int                   address;
  int                   checked_reads;

  initial begin
    #(WATCHDOG * 2 * HALF_PERIOD);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);

    // Fill
    $display("fill rows 0 to %0d and row %0d of every bank", RANDOM_ROWS - 1, WINDOW_ROW);
    for (int row = 0; row < RANDOM_ROWS; row++) begin
      for (int b = 0; b < N_BANKS; b++) begin
        if ((row + b) % 2 == 0) begin
          u_up0_write.push(1'b1, b, row, {$urandom, $urandom});
        end else begin
          u_up1_write.push(1'b1, b, row, {$urandom, $urandom});
        end
      end
    end
    for (int b = 0; b < N_BANKS; b++) begin
      u_up1_write.push(1'b1, b, WINDOW_ROW, {$urandom, $urandom});
    end
    wait_idle();

    // Latency of every reader on every bank
    $display("read every bank from every requester");
    for (int b = 0; b < N_BANKS; b++) begin
      u_up0_read.push(1'b0, b, b % RANDOM_ROWS, '0);
      u_corr.push(1'b0, b, (b + 1) % RANDOM_ROWS, '0);
      u_up1_read.push(1'b0, b, (b + 2) % RANDOM_ROWS, '0);
    end
    wait_idle();
    for (int b = 0; b < N_BANKS; b++) begin
      host_access(1'b0, 12 * ((b + 3) % RANDOM_ROWS) + b, '0, result);
    end

    // Random traffic
    $display("random traffic on all requesters");
    set_random(1'b1, 1'b1);
    for (int i = 0; i < 40; i++) begin
      address = 12 * $urandom_range(RANDOM_ROWS - 1) + $urandom_range(N_BANKS - 1);
      host_access(i % 2 == 0, address, {$urandom, $urandom}, result);
      wait_cycles($urandom_range(20));
    end
    wait_cycles(2000);
    set_random(1'b0, 1'b0);
    wait_idle();

    // Update window
    $display("update window on every bank");
    for (int b = 0; b < N_BANKS; b++) begin
      old_word = model[b][WINDOW_ROW];
      new_word = {$urandom, $urandom};
      while ((int'(slot) + 1 + PHASE_UP0_READ) % N_BANKS != b) begin
        @(negedge clk);
      end
      u_up0_read.clear_logs();
      u_up1_read.clear_logs();
      u_up0_write.clear_logs();
      u_corr.clear_logs();
      u_up0_read.push(1'b0, b, WINDOW_ROW, '0);
      u_up1_read.push(1'b0, b, WINDOW_ROW, '0);
      u_up0_write.push(1'b1, b, WINDOW_ROW, new_word);
      u_corr.push(1'b0, b, WINDOW_ROW, '0);
      wait_idle();
      base_cycle = u_up0_read.issue_log[0];
      if (u_up1_read.issue_log[0] - base_cycle != 6 || u_up0_write.issue_log[0] - base_cycle != 7
          || u_corr.issue_log[0] - base_cycle != 9) begin
        fail($sformatf("bank %0d update window schedule %0d %0d %0d", b, u_up1_read.issue_log[0] - base_cycle,
                       u_up0_write.issue_log[0] - base_cycle, u_corr.issue_log[0] - base_cycle));
      end
      if (u_up0_read.return_log[0] !== old_word || u_up1_read.return_log[0] !== old_word) begin
        fail($sformatf("bank %0d read inside the update window did not see the old word", b));
      end
      if (u_corr.return_log[0] !== new_word) begin
        fail($sformatf("bank %0d read after the update window did not see the new word", b));
      end
    end

    // Host access
    $display("host access");
    for (int i = 0; i < 6; i++) begin
      case (i)
        0:       address = 0;
        1:       address = 11;
        2:       address = 12;
        3:       address = WORDS - 1;
        4:       address = WORDS - 12;
        default: address = $urandom_range(WORDS - 1);
      endcase
      new_word = {$urandom, $urandom};
      host_access(1'b1, address, new_word, result);
      host_access(1'b0, address, '0, result);
      if (result !== new_word) begin
        fail($sformatf("host read of %0d gave %h, wrote %h", address, result, new_word));
      end
      u_corr.clear_logs();
      u_corr.push(1'b0, address % N_BANKS, address / N_BANKS, '0);
      wait_idle();
      if (u_corr.return_log[0] !== new_word) begin
        fail($sformatf("host write of %0d not found at bank %0d row %0d", address, address % N_BANKS, address / N_BANKS));
      end
      if (mem_refused) begin
        fail("valid host address refused");
      end
    end
    new_word = {$urandom, $urandom};
    u_up1_write.push(1'b1, 5, 1500, new_word);
    wait_idle();
    host_access(1'b0, 12 * 1500 + 5, '0, result);
    if (result !== new_word) begin
      fail("host read of an update port write failed");
    end
    for (int i = 0; i < 2; i++) begin
      base_cycle = host_requests;
      host_access(1'b0, (i == 0) ? WORDS : 32767, '0, result);
      if (!mem_refused || host_requests != base_cycle) begin
        fail("host address past the end not refused");
      end
    end
    host_access(1'b0, 3, '0, result);
    if (mem_refused) begin
      fail("refused flag not cleared by the next access");
    end

    // Test mode
    $display("test mode");
    test_mode = 1'b1;
    scan_en   = 1'b1;
    wait_cycles(2);
    set_random(1'b1, 1'b0);
    wait_cycles(300);
    set_random(1'b0, 1'b0);
    wait_cycles(8);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    wait_cycles(2);
    if (requests_in_test_mode == 0) begin
      fail("no bank requests reached the banks in test mode");
    end
    for (int row = 0; row < RANDOM_ROWS; row++) begin
      for (int b = 0; b < N_BANKS; b++) begin
        u_up0_read.push(1'b0, b, row, '0);
      end
    end
    wait_idle();

    // BIST
    $display("BIST with %0d rows per bank", MARCH_ROWS);
    bist_allowed = 1'b0;
    pulse_bist_start();
    wait_cycles(2);
    if (!bist_refused || bist_busy) begin
      fail("BIST start not refused while a job is active");
    end
    bist_allowed = 1'b1;
    run_bist(bist_cycles);
    $display("March C- took %0d cycles, fail flags %03h", bist_cycles, bist_fail);
    if (bist_fail !== '0) begin
      fail($sformatf("BIST failed on a good memory, flags %03h", bist_fail));
    end
    if (bist_cycles > MARCH_CYCLES + 24) begin
      fail("March C- did not use the slot every cycle");
    end
    wait_cycles(20);
    if (!bist_done) begin
      fail("BIST done not sticky");
    end

    $display("BIST with bit %0d of bank %0d stuck at 1", FAULT_BIT, FAULT_BANK);
    force gen_bank[FAULT_BANK].u_bank.sram_rdata[FAULT_BIT] = 1'b1;
    run_bist(bist_cycles);
    release gen_bank[FAULT_BANK].u_bank.sram_rdata[FAULT_BIT];
    $display("March C- took %0d cycles, fail flags %03h", bist_cycles, bist_fail);
    if (bist_fail !== N_BANKS'(1 << FAULT_BANK)) begin
      fail($sformatf("BIST fail flags %03h, expected %03h", bist_fail, N_BANKS'(1 << FAULT_BANK)));
    end

    $display("host access during the BIST");
    address  = 12 * 1700 + 4;
    new_word = {$urandom, $urandom};
    fork
      run_bist(bist_cycles);
      begin
        wait_cycles(50);
        host_access(1'b1, address, new_word, result);
        if (!bist_done) begin
          fail("host write issued while the BIST ran");
        end
      end
    join
    host_access(1'b0, address, '0, result);
    if (result !== new_word) begin
      fail("host write queued behind the BIST was lost");
    end

    // Read back the tested rows
    for (int b = 0; b < N_BANKS; b++) begin
      u_corr.push(1'b0, b, 0, '0);
      u_up1_read.push(1'b0, b, MARCH_ROWS - 1, '0);
    end
    wait_idle();

    // Coverage
    for (int r = 0; r < N_REQ; r++) begin
      if (is_reader(r)) begin
        for (int b = 0; b < N_BANKS; b++) begin
          if (read_checks[r][b] == 0) begin
            fail($sformatf("no checked read of bank %0d by requester %0d", b, r));
          end
        end
      end
    end

    checked_reads = 0;
    foreach (read_checks[r, b]) begin
      checked_reads += read_checks[r][b];
    end
    $display("%0d cycles, %0d reads checked, %0d bank requests checked, %0d errors", cycle, checked_reads,
             bank_checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
