// ==========================================================================
// sru_linebuf.sv : four column banks of one layer's line buffer
// ==========================================================================

module sru_linebuf #(
  parameter  int CH       = 4,
  parameter  int LAYER    = 1,
  localparam int ROW_BITS = (LAYER == 1) ? 10 : 8 * CH
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Read of the newest input column
  input  logic                read_request,
  input  logic [1:0]          read_bank,
  input  logic [7:0]          read_address,

  // Write-back with the new sample on top
  input  logic                write_request,
  input  logic [1:0]          write_bank,
  input  logic [ROW_BITS-1:0] new_row,

  // Tap rows of the captured word
  input  logic [1:0]          tap_bank,
  output logic [ROW_BITS-1:0] tap_near,
  output logic [ROW_BITS-1:0] tap_far
);

  localparam int DILATION   = (LAYER == 2) ? 2 : (LAYER == 3) ? 4 : 1;
  localparam int ROWS       = 2 * DILATION;
  localparam int WORD_BITS  = ROWS * ROW_BITS;
  localparam int MACRO_BITS = (LAYER == 1) ? 32 : (LAYER == 2) ? 128 : (LAYER == 3) ? 256 : 64;

  // Bank selects
  logic [3:0]            read_select;
  logic [3:0]            write_select;

  // Macro inputs, all from registers
  logic [3:0]            enable_q;
  logic [3:0]            write_q;
  logic [7:0]            address_q   [4];
  logic [MACRO_BITS-1:0] macro_wdata [4];
  logic [MACRO_BITS-1:0] macro_rdata [4];
  logic [3:0]            macro_clk;

  // Captured words, row 0 newest
  logic [3:0]            capture_q;
  logic [3:0]            word_clk;
  logic [WORD_BITS-1:0]  word [4];

  // ------------------------------------------------------------------------
  // Bank access
  // ------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_select[b]  = read_request && read_bank == 2'(b);
      write_select[b] = write_request && write_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q  <= '0;
      write_q   <= '0;
      capture_q <= '0;
    end else begin
      enable_q  <= read_select | write_select;
      write_q   <= write_select;
      capture_q <= enable_q & ~write_q;
    end
  end

  // The address stays in place from the read to the write-back, because a
  // bank is used at most once in four slots.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_select[b]) begin
        address_q[b] <= read_address;
      end
    end
  end

  // The captured word is shifted in place and becomes the write data. The
  // macro clock runs in read and write cycles, the word clock in capture
  // and shift cycles.
  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic [WORD_BITS-1:0] word_q;

    assign word[b]        = word_q;
    assign macro_wdata[b] = MACRO_BITS'(word_q);

    sru_cg u_macro_cg (
      .clk         (clk),
      .enable      (enable_q[b]),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[b])
    );

    sru_cg u_word_cg (
      .clk         (clk),
      .enable      (capture_q[b] || write_select[b]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[b])
    );

    always_ff @(posedge word_clk[b]) begin
      if (capture_q[b]) begin
        word_q <= macro_rdata[b][WORD_BITS-1:0];
      end else begin
        word_q <= {word_q[WORD_BITS-ROW_BITS-1:0], new_row};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tap rows
  // ------------------------------------------------------------------------

  assign tap_near = word[tap_bank][(DILATION - 1) * ROW_BITS +: ROW_BITS];
  assign tap_far  = word[tap_bank][(ROWS - 1) * ROW_BITS +: ROW_BITS];

  // ------------------------------------------------------------------------
  // Column banks
  // ------------------------------------------------------------------------

  if (LAYER == 3) begin : u_bank0
    sru_sram_256x128 u_ram_lo (
      .clk   (macro_clk[0]),
      .ce    (enable_q[0]),
      .we    (write_q[0]),
      .addr  (address_q[0]),
      .wdata (macro_wdata[0][MACRO_BITS/2-1:0]),
      .rdata (macro_rdata[0][MACRO_BITS/2-1:0])
    );

    sru_sram_256x128 u_ram_hi (
      .clk   (macro_clk[0]),
      .ce    (enable_q[0]),
      .we    (write_q[0]),
      .addr  (address_q[0]),
      .wdata (macro_wdata[0][MACRO_BITS-1:MACRO_BITS/2]),
      .rdata (macro_rdata[0][MACRO_BITS-1:MACRO_BITS/2])
    );
  end else if (LAYER == 2) begin : u_bank0
    sru_sram_256x128 u_ram (
      .clk   (macro_clk[0]),
      .ce    (enable_q[0]),
      .we    (write_q[0]),
      .addr  (address_q[0]),
      .wdata (macro_wdata[0]),
      .rdata (macro_rdata[0])
    );
  end else if (LAYER == 4) begin : u_bank0
    sru_sram_256x64 u_ram (
      .clk   (macro_clk[0]),
      .ce    (enable_q[0]),
      .we    (write_q[0]),
      .addr  (address_q[0]),
      .wdata (macro_wdata[0]),
      .rdata (macro_rdata[0])
    );
  end else begin : u_bank0
    sru_sram_256x32 u_ram (
      .clk   (macro_clk[0]),
      .ce    (enable_q[0]),
      .we    (write_q[0]),
      .addr  (address_q[0]),
      .wdata (macro_wdata[0]),
      .rdata (macro_rdata[0])
    );
  end

  if (LAYER == 3) begin : u_bank1
    sru_sram_256x128 u_ram_lo (
      .clk   (macro_clk[1]),
      .ce    (enable_q[1]),
      .we    (write_q[1]),
      .addr  (address_q[1]),
      .wdata (macro_wdata[1][MACRO_BITS/2-1:0]),
      .rdata (macro_rdata[1][MACRO_BITS/2-1:0])
    );

    sru_sram_256x128 u_ram_hi (
      .clk   (macro_clk[1]),
      .ce    (enable_q[1]),
      .we    (write_q[1]),
      .addr  (address_q[1]),
      .wdata (macro_wdata[1][MACRO_BITS-1:MACRO_BITS/2]),
      .rdata (macro_rdata[1][MACRO_BITS-1:MACRO_BITS/2])
    );
  end else if (LAYER == 2) begin : u_bank1
    sru_sram_256x128 u_ram (
      .clk   (macro_clk[1]),
      .ce    (enable_q[1]),
      .we    (write_q[1]),
      .addr  (address_q[1]),
      .wdata (macro_wdata[1]),
      .rdata (macro_rdata[1])
    );
  end else if (LAYER == 4) begin : u_bank1
    sru_sram_256x64 u_ram (
      .clk   (macro_clk[1]),
      .ce    (enable_q[1]),
      .we    (write_q[1]),
      .addr  (address_q[1]),
      .wdata (macro_wdata[1]),
      .rdata (macro_rdata[1])
    );
  end else begin : u_bank1
    sru_sram_256x32 u_ram (
      .clk   (macro_clk[1]),
      .ce    (enable_q[1]),
      .we    (write_q[1]),
      .addr  (address_q[1]),
      .wdata (macro_wdata[1]),
      .rdata (macro_rdata[1])
    );
  end

  if (LAYER == 3) begin : u_bank2
    sru_sram_256x128 u_ram_lo (
      .clk   (macro_clk[2]),
      .ce    (enable_q[2]),
      .we    (write_q[2]),
      .addr  (address_q[2]),
      .wdata (macro_wdata[2][MACRO_BITS/2-1:0]),
      .rdata (macro_rdata[2][MACRO_BITS/2-1:0])
    );

    sru_sram_256x128 u_ram_hi (
      .clk   (macro_clk[2]),
      .ce    (enable_q[2]),
      .we    (write_q[2]),
      .addr  (address_q[2]),
      .wdata (macro_wdata[2][MACRO_BITS-1:MACRO_BITS/2]),
      .rdata (macro_rdata[2][MACRO_BITS-1:MACRO_BITS/2])
    );
  end else if (LAYER == 2) begin : u_bank2
    sru_sram_256x128 u_ram (
      .clk   (macro_clk[2]),
      .ce    (enable_q[2]),
      .we    (write_q[2]),
      .addr  (address_q[2]),
      .wdata (macro_wdata[2]),
      .rdata (macro_rdata[2])
    );
  end else if (LAYER == 4) begin : u_bank2
    sru_sram_256x64 u_ram (
      .clk   (macro_clk[2]),
      .ce    (enable_q[2]),
      .we    (write_q[2]),
      .addr  (address_q[2]),
      .wdata (macro_wdata[2]),
      .rdata (macro_rdata[2])
    );
  end else begin : u_bank2
    sru_sram_256x32 u_ram (
      .clk   (macro_clk[2]),
      .ce    (enable_q[2]),
      .we    (write_q[2]),
      .addr  (address_q[2]),
      .wdata (macro_wdata[2]),
      .rdata (macro_rdata[2])
    );
  end

  if (LAYER == 3) begin : u_bank3
    sru_sram_256x128 u_ram_lo (
      .clk   (macro_clk[3]),
      .ce    (enable_q[3]),
      .we    (write_q[3]),
      .addr  (address_q[3]),
      .wdata (macro_wdata[3][MACRO_BITS/2-1:0]),
      .rdata (macro_rdata[3][MACRO_BITS/2-1:0])
    );

    sru_sram_256x128 u_ram_hi (
      .clk   (macro_clk[3]),
      .ce    (enable_q[3]),
      .we    (write_q[3]),
      .addr  (address_q[3]),
      .wdata (macro_wdata[3][MACRO_BITS-1:MACRO_BITS/2]),
      .rdata (macro_rdata[3][MACRO_BITS-1:MACRO_BITS/2])
    );
  end else if (LAYER == 2) begin : u_bank3
    sru_sram_256x128 u_ram (
      .clk   (macro_clk[3]),
      .ce    (enable_q[3]),
      .we    (write_q[3]),
      .addr  (address_q[3]),
      .wdata (macro_wdata[3]),
      .rdata (macro_rdata[3])
    );
  end else if (LAYER == 4) begin : u_bank3
    sru_sram_256x64 u_ram (
      .clk   (macro_clk[3]),
      .ce    (enable_q[3]),
      .we    (write_q[3]),
      .addr  (address_q[3]),
      .wdata (macro_wdata[3]),
      .rdata (macro_rdata[3])
    );
  end else begin : u_bank3
    sru_sram_256x32 u_ram (
      .clk   (macro_clk[3]),
      .ce    (enable_q[3]),
      .we    (write_q[3]),
      .addr  (address_q[3]),
      .wdata (macro_wdata[3]),
      .rdata (macro_rdata[3])
    );
  end

endmodule
