// IEEE 1149.1 test access port with the IDCODE, MBIST and drop-count instructions.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,    // Update-DR of MBIST_START
  output logic [11:0] mbist_mask,     // valid with mbist_start
  output logic        drops_select,   // Update-IR that loads DROPS
  output logic        test_logic_reset, // the state is Test-Logic-Reset
  input  logic [15:0] status,
  input  logic [16:0] drops
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b0010;
  localparam logic [3:0] STATUS = 4'b0011;
  localparam logic [3:0] DROPS = 4'b0100;
  localparam logic [31:0] DEVICE_ID = 32'h10DE_B001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;
  logic        shift_out;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction, and TDI enters at the last bit of the selected length.
  always_comb begin
    case (instruction)
      IDCODE:      data_capture = DEVICE_ID;
      STATUS:      data_capture = {16'd0, status};
      DROPS:       data_capture = {15'd0, drops};
      default:     data_capture = 32'd0;
    endcase
  end

  always_comb begin
    case (instruction)
      IDCODE:      data_shifted = {tdi, data_shift[31:1]};
      MBIST_START: data_shifted = {20'd0, tdi, data_shift[11:1]};
      STATUS:      data_shifted = {16'd0, tdi, data_shift[15:1]};
      DROPS:       data_shifted = {15'd0, tdi, data_shift[16:1]};
      default:     data_shifted = {31'd0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // UPDATE ACTIONS
  assign mbist_start = state == UPDATE_DR && instruction == MBIST_START;
  assign mbist_mask = data_shift[11:0];
  assign drops_select = state == UPDATE_IR && instruction_shift == DROPS;
  assign test_logic_reset = state == TEST_LOGIC_RESET;

  // TEST DATA OUT
  assign shift_out = state == SHIFT_IR ? instruction_shift[0] : data_shift[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR || state == SHIFT_DR) begin
      tdo <= shift_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
