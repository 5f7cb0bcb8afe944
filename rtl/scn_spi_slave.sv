// ============================================================================
// scn_spi_slave.sv
// SPI mode 0 slave in the spi_sclk domain
// ============================================================================

module scn_spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  // Hand-off to the clk side
  output logic [9:0]  handoff_address,
  output logic [31:0] handoff_data,
  output logic        write_toggle,
  output logic        read_toggle,
  input  logic [31:0] read_hold
);

  // ==========================================================================
  // Frame reset
  // ==========================================================================

  // Only the bit counter, shift register and frame flags see spi_cs_n. The
  // hand-off registers must survive the rising edge of spi_cs_n until the clk
  // side has taken them, so they are reset by rst_n alone.
  logic frame_rst_n;

  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // ==========================================================================
  // Bit counter and shift register
  // ==========================================================================

  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic        write_frame;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'd63) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else begin
      shift <= {shift[29:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      write_frame <= 1'b0;
    end else if (bit_count == 6'd15) begin
      write_frame <= shift[14];
    end
  end

  // ==========================================================================
  // Hand-off registers
  // ==========================================================================

  // The write toggle flips at the 48th bit and flips back at a 49th, so the
  // clk side sees a change at the end of a frame only for exactly 48 bits.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_address <= '0;
    end else if (bit_count == 6'd15) begin
      handoff_address <= {shift[8:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_data <= '0;
    end else if (bit_count == 6'd47 && write_frame) begin
      handoff_data <= {shift[30:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
    end else if ((bit_count == 6'd47 || bit_count == 6'd48) && write_frame) begin
      write_toggle <= ~write_toggle;
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
    end else if (bit_count == 6'd15 && !shift[14]) begin
      read_toggle <= ~read_toggle;
    end
  end

  // ==========================================================================
  // Read data out
  // ==========================================================================

  // The clk side loads read_hold within 8 clk cycles of the 16th rising
  // edge and leaves it unchanged for the rest of the frame. It is taken here
  // without a synchronizer at the falling edge after the 24th rising edge,
  // 425 ns after the address arrived at 20 MHz.
  logic [31:0] miso_shift;
  logic        sclk_inverted;
  logic        miso_clock;

  // In test mode the MISO register shifts on the rising edge with every
  // other register, so that its pin has the whole shift budget
  assign sclk_inverted = ~spi_sclk;

  scn_clock_mux u_miso_clock_mux (
    .clk_functional (sclk_inverted),
    .clk_test       (spi_sclk),
    .select         (test_mode),
    .clk_out        (miso_clock)
  );

  always_ff @(posedge miso_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == 6'd24 && !write_frame) begin
      miso_shift <= read_hold;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[31];

endmodule
