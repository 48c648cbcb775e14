// Store-queue memory of 64 rows of 64 bits, with per-port clock gates and a BIST port.
module lsq_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  // FUNCTIONAL PORTS
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,

  // BIST PORT
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_row,
  input  logic [63:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_row
);

  logic        macro_write_enable;
  logic [5:0]  macro_write_row;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [5:0]  macro_read_row;
  logic        write_clk;
  logic        read_clk;

  // PORT SELECT
  assign macro_write_enable = bist_enable ? bist_write_enable : write_enable;
  assign macro_write_row = bist_enable ? bist_write_row : write_row;
  assign macro_write_data = bist_enable ? bist_write_data : write_data;
  assign macro_read_enable = bist_enable ? bist_read_enable : read_enable;
  assign macro_read_row = bist_enable ? bist_read_row : read_row;

  // PORT CLOCK GATES
  lsq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (macro_write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  lsq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (macro_read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_row),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_row),
    .rdata_out (read_data)
  );

endmodule
