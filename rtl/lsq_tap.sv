// IEEE 1149.1 test-access port with IDCODE, BYPASS and the memory BIST registers.
module lsq_tap (
  input  logic       tap_tck,
  input  logic       tap_trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,

  // MEMORY BIST
  output logic       test_reset_n,        // TRST as a tap_tck register, for the engine
  output logic       mbist_start_toggle,
  input  logic       mbist_busy,
  input  logic       mbist_done,
  input  logic       mbist_refused,
  input  logic [7:0] mbist_fail
);

  // TAP CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0]  IR_IDCODE       = 4'b0010;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h14C5_1001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;                // IDCODE uses all bits, MBIST_STATUS [11:0], the rest [0]
  logic [11:0] status_value;
  logic        busy_sync;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // TEST RESET FOR THE ENGINE
  // The engine's reset synchroniser takes TRST from this flop rather than from the port, so that
  // its clear is timed from a tap_tck register. It follows the port at once and releases at the
  // first tap_tck edge after the port does.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      test_reset_n <= 1'b0;
    end else begin
      test_reset_n <= 1'b1;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tap_tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // MBIST STATUS
  // DONE, REFUSED and FAIL are held while BUSY is low, so they are captured only when the
  // synchronised BUSY is low. A start changes them without BUSY for a few clk cycles, which
  // ends long before the instruction can be changed to MBIST_STATUS.
  lsq_sync u_busy_sync (
    .clk      (tap_tck),
    .rst      (1'b0),
    .async_in (mbist_busy),
    .sync_out (busy_sync)
  );

  always_comb begin
    if (busy_sync) begin
      status_value = 12'h001;
    end else begin
      status_value = {mbist_fail, mbist_refused, mbist_done & (mbist_fail == 8'd0), mbist_done, 1'b0};
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {20'd0, status_value};
        default:         dr_shift <= '0;          // BYPASS, MBIST_START and unlisted codes
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[11:0] <= {tap_tdi, dr_shift[11:1]};
        default:         dr_shift[0] <= tap_tdi;
      endcase
    end
  end

  // MBIST START
  // A toggle, so that the request crosses to clk through a plain synchroniser.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_start_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) && (ir == IR_MBIST_START) && dr_shift[0]) begin
      mbist_start_toggle <= !mbist_start_toggle;
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
