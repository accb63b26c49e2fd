// IEEE 1149.1 test access port

module psu_tap #(
  parameter logic [31:0] IDCODE = 32'h1D5C_0001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        mbist_run,
  input  logic        mbist_done,
  input  logic [23:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE         = 4'b0101;

  // Step the TAP state
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift the instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Decode the instruction
  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = (instruction == INSTR_IDCODE);
  assign select_ctrl   = (instruction == INSTR_MBIST_CTRL);
  assign select_status = (instruction == INSTR_MBIST_STATUS);

  // Synchronize done into tck
  logic done_sync;

  psu_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) done_synchronizer (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (mbist_done),
    .q    (done_sync)
  );

  // Capture the status
  // The fail flags are final before done rises, so they are read as plain data behind the
  // synchronized done.
  logic [24:0] status_word;

  assign status_word = {mbist_fail & {24{done_sync}}, done_sync};

  // Shift the data registers
  // One 32-bit register serves IDCODE and MBIST_STATUS, and its bit 0 serves MBIST_CTRL
  // and BYPASS. Every register shifts in at its own top bit.
  logic [31:0] dr_shift;
  logic        run_bit;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else if (select_status) begin
        dr_shift <= {7'd0, status_word};
      end else if (select_ctrl) begin
        dr_shift <= {31'd0, run_bit};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift <= {7'd0, tdi, dr_shift[24:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  // Update the run bit on the falling edge
  // Test-Logic-Reset clears the run bit as trst_n does. Neither aborts a run in progress.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_bit <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run_bit <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      run_bit <= dr_shift[0];
    end
  end

  assign mbist_run = run_bit;

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
