// March C- engine that tests all eight store-queue macros in parallel at clk speed.
module lsq_mbist (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         tap_trst_n,
  input  logic         test_reset_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // TAP SIDE
  input  logic         start_toggle,
  output logic         busy,
  output logic         done,
  output logic         refused,
  output logic [7:0]   fail,

  // MACRO BIST PORTS
  output logic         bist_enable,
  output logic         bist_write_enable,
  output logic [5:0]   bist_write_row,
  output logic [63:0]  bist_write_data,
  output logic         bist_read_enable,
  output logic [5:0]   bist_read_row,
  input  logic [511:0] macro_read_data
);

  localparam int MACROS = 8;

  localparam logic [2:0] ELEMENT_WRITE0    = 3'd0;   // {w0}
  localparam logic [2:0] ELEMENT_UP_R0W1   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1W0 = 3'd4;
  localparam logic [2:0] ELEMENT_READ0     = 3'd5;   // {r0}
  localparam logic [2:0] ELEMENT_FINISH    = 3'd6;   // last compare, no access

  logic              engine_rst_n;
  logic              engine_rst;
  logic              start_sync;
  logic              start_seen;
  logic              start_request;
  logic              start_accept;
  logic              start_refuse;
  logic              abort;
  logic              finish;
  logic              engine_enable;
  logic              engine_clk;
  logic [2:0]        element;
  logic [5:0]        row;
  logic              second_access;   // write slot of a read-write element
  logic              read_write_element;
  logic              descending;
  logic              read_access;
  logic              write_access;
  logic              compare_valid;
  logic              compare_expect;
  logic [MACROS-1:0] mismatch;

  // RESET FROM THE TAP
  lsq_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (test_reset_n),
    .scan_mode   (scan_mode),
    .test_rst_n  (tap_trst_n),
    .rst_n_out   (engine_rst_n)
  );

  assign engine_rst = !engine_rst_n;

  // START REQUEST
  lsq_sync u_start_sync (
    .clk      (clk),
    .rst      (engine_rst),
    .async_in (start_toggle),
    .sync_out (start_sync)
  );

  assign start_request = start_sync ^ start_seen;
  assign start_accept = start_request & core_rst & !busy;
  assign start_refuse = start_request & !core_rst & !busy;
  assign abort = busy & !core_rst;
  assign finish = busy & (element == ELEMENT_FINISH);

  // ENGINE CLOCK GATE
  assign engine_enable = engine_rst | busy | start_request;

  lsq_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // ACCESS SEQUENCE
  assign descending = (element == ELEMENT_DOWN_R0W1) | (element == ELEMENT_DOWN_R1W0);
  assign read_write_element = (element == ELEMENT_UP_R0W1) | (element == ELEMENT_UP_R1W0) | descending;
  assign read_access = busy & ((read_write_element & !second_access) | (element == ELEMENT_READ0));
  assign write_access = busy & ((read_write_element & second_access) | (element == ELEMENT_WRITE0));

  always_ff @(posedge engine_clk) begin
    if (engine_rst | start_accept) begin
      element <= ELEMENT_WRITE0;
      row <= '0;
      second_access <= 1'b0;
    end else if (busy) begin
      if (read_write_element) begin
        second_access <= !second_access;
      end
      if (!read_write_element | second_access) begin
        row <= row + 6'd1;
        if (row == 6'd63) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // MACRO PORTS
  // Odd elements write ones and even elements read ones, so element[0] gives both backgrounds.
  assign bist_enable = busy & core_rst;
  assign bist_write_enable = write_access;
  assign bist_read_enable = read_access;
  assign bist_write_row = descending ? ~row : row;
  assign bist_read_row = bist_write_row;
  assign bist_write_data = {64{element[0]}};

  // COMPARE
  always_ff @(posedge engine_clk) begin
    compare_valid <= read_access;
    compare_expect <= !element[0];
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    assign mismatch[m] = macro_read_data[m*64 +: 64] != {64{compare_expect}};
  end

  // STATUS
  always_ff @(posedge engine_clk) begin
    if (engine_rst) begin
      start_seen <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
    end else begin
      start_seen <= start_sync;

      if (start_accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        refused <= 1'b0;
        fail <= '0;
      end else begin
        if (busy & compare_valid) begin
          fail <= fail | mismatch;
        end
        if (abort) begin
          busy <= 1'b0;
          refused <= 1'b1;
        end else if (finish) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else if (start_refuse) begin
          refused <= 1'b1;
        end
      end
    end
  end

endmodule
