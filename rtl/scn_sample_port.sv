// ============================================================================
// scn_sample_port.sv
// DDR sample capture and Gray-pointer FIFO into clk
// ============================================================================

module scn_sample_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_rst_n,
  input  logic        test_mode,
  input  logic        soft_reset,
  input  logic        rx_dclk,
  input  logic [11:0] rx_data,
  input  logic        rx_frame,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_frame,
  output logic        overflow,
  output logic [2:0]  frame_count,
  output logic        in_reset
);

  localparam int DEPTH = 8;
  localparam int ENTRY = 25;

  logic             dclk;
  logic             soft_active;
  logic             dclk_soft_reset_n;
  logic             dclk_reset_in;
  logic             dclk_rst_n;
  logic             dclk_rst_sync_n;
  logic [11:0]      capture_i;
  logic             capture_frame;
  logic             have_i;
  logic [ENTRY-1:0] memory [DEPTH];
  logic [3:0]       write_binary;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_dclk;
  logic             full;
  logic             dropped;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic [3:0]       write_gray_clk;
  logic             dclk_ready;
  logic             dropped_clk;
  logic             seen_reset;
  logic             empty;
  logic             pop;
  logic [ENTRY-1:0] head;

  // Shift mode runs the DCLK side on clk
  scn_clock_mux u_clock_mux (
    .clk_functional (rx_dclk),
    .clk_test       (clk),
    .select         (test_mode),
    .clk_out        (dclk)
  );

  // ==========================================================================
  // Soft reset
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_active <= 1'b0;
    end else begin
      soft_active <= soft_reset && !test_mode;
    end
  end

  // The DCLK side enters reset at once, also with DCLK stopped, and leaves it
  // on its own clock. In test mode soft_active is a scan cell that toggles
  // while shifting, so the synchronizer's reset then comes from the pin alone.
  assign dclk_soft_reset_n = rst_n && !soft_active;

  scn_reset_mux u_dclk_reset_gate (
    .rst_n_functional (dclk_soft_reset_n),
    .rst_n_test       (test_rst_n),
    .select           (test_mode),
    .rst_n_out        (dclk_reset_in)
  );

  scn_reset_sync u_dclk_reset (
    .clk       (dclk),
    .rst_n_in  (dclk_reset_in),
    .rst_n_out (dclk_rst_sync_n)
  );

  // Scan needs every reset straight from the pin. In shift mode the FIFO
  // memory takes the falling clk edge, so the reset has half a cycle to reach
  // it. test_rst_n comes from the pad, ahead of the core's reset tree.
  scn_reset_mux u_dclk_reset_mux (
    .rst_n_functional (dclk_rst_sync_n),
    .rst_n_test       (test_rst_n),
    .select           (test_mode),
    .rst_n_out        (dclk_rst_n)
  );

  // ==========================================================================
  // DCLK side
  // ==========================================================================

  // I and frame on the rising edge
  always_ff @(posedge dclk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      capture_i     <= 12'd0;
      capture_frame <= 1'b0;
      have_i        <= 1'b0;
    end else begin
      capture_i     <= rx_data;
      capture_frame <= rx_frame;
      have_i        <= 1'b1;
    end
  end

  scn_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_read_pointer_sync (
    .clk   (dclk),
    .rst_n (dclk_rst_n),
    .d     (read_gray),
    .q     (read_gray_dclk)
  );

  assign full = write_gray == {~read_gray_dclk[3:2], read_gray_dclk[1:0]};

  // FIFO write with Q on the falling edge
  // The sample is written as soon as it is complete, so that none is held
  // back in the capture stage when DCLK stops.
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(negedge dclk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        memory[k] <= '0;
      end
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
      dropped      <= 1'b0;
    end else if (have_i) begin
      if (full) begin
        dropped <= 1'b1;
      end else begin
        memory[write_binary[2:0]] <= {capture_frame, capture_i, rx_data};
        write_binary              <= write_binary_next;
        write_gray                <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  scn_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  scn_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({dclk_rst_n, dropped}),
    .q     ({dclk_ready, dropped_clk})
  );

  // Release handshake
  // The clk side leaves reset only after it has seen the DCLK side in reset
  // and then out of it. A pointer seen before that could be stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset   <= 1'b1;
      seen_reset <= 1'b1;
    end else if (soft_active && !in_reset) begin
      in_reset   <= 1'b1;
      seen_reset <= !dclk_ready;
    end else if (in_reset) begin
      if (!dclk_ready) begin
        seen_reset <= 1'b1;
      end
      if (!soft_active && seen_reset && dclk_ready) begin
        in_reset <= 1'b0;
      end
    end
  end

  // FIFO read
  assign empty            = read_gray == write_gray_clk;
  assign pop              = !in_reset && !soft_active && !empty;
  assign read_binary_next = read_binary + 4'd1;
  assign head             = memory[read_binary[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (in_reset) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= 12'd0;
      out_q     <= 12'd0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= pop;
      if (pop) begin
        out_frame <= head[24];
        out_i     <= head[23:12];
        out_q     <= head[11:0];
      end
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow    <= 1'b0;
      frame_count <= 3'd0;
    end else if (in_reset) begin
      overflow    <= 1'b0;
      frame_count <= 3'd0;
    end else begin
      overflow <= overflow || dropped_clk;
      if (pop && head[24]) begin
        frame_count <= frame_count + 3'd1;
      end
    end
  end

endmodule
