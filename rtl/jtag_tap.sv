// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the MBIST control and status registers
module jtag_tap (
  input  logic         tck,
  input  logic         trst_n,          // raw TAP reset, synchronized here
  input  logic         test_mode,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         mbist_busy,      // clk domain
  input  logic [127:0] mbist_status,    // clk domain, stable while mbist_busy is low
  output logic         mbist_run
);

  // State codes of IEEE 1149.1
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;   // Capture-IR pattern, low bits 01 as the standard requires
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7E0001;

  logic         reset_request_n;
  logic         tap_rst_n;
  logic         busy_sync;
  logic [3:0]   state;
  logic [3:0]   state_next;
  logic [3:0]   ir_shift;
  logic [3:0]   instruction;
  logic [127:0] dr;
  logic [127:0] dr_capture;
  logic [127:0] dr_shifted;
  logic         select_idcode;
  logic         select_status;
  logic         select_ctrl;

  // RESET
  // test_mode holds the TAP in Test-Logic-Reset, so MBIST stays off in the scan modes.
  assign reset_request_n = trst_n & ~test_mode;

  reset_sync u_reset_sync (
    .clk       (tck),
    .rst_in_n  (reset_request_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // BUSY CROSSING
  sync_2ff #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (tck),
    .d   (mbist_busy),
    .q   (busy_sync)
  );

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // DATA REGISTERS
  // One 128-bit shift register serves every instruction. tdi enters at the top bit of the
  // selected length (128 for MBIST_STATUS, 32 for IDCODE, 1 otherwise).
  always_comb begin
    if (select_idcode) begin
      dr_capture = {96'd0, IDCODE_VALUE};
    end else if (select_ctrl) begin
      dr_capture = {127'd0, mbist_run};
    end else if (select_status) begin
      // Qualified crossing: the clk side holds the status stable while busy is low.
      dr_capture = busy_sync ? 128'd1 : mbist_status;
    end else begin
      dr_capture = 128'd0;
    end
  end

  always_comb begin
    dr_shifted = {tdi, dr[127:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end
    if (!select_idcode && !select_status) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr <= 128'd0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // MBIST RUN LEVEL
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_run <= dr[0];
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
