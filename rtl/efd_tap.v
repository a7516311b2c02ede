module efd_tap (
  input tck,
  input trst_n,
  input tms,
  input tdi,
  output reg tdo,
  input [52:0] bist_status,
  output reg test_mode,
  output reg bist_run
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE = 4'hC;
  localparam [3:0] SELECT_DR = 4'h7;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] SELECT_IR = 4'h4;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] SHIFT_IR = 4'hA;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] PAUSE_IR = 4'hB;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] UPDATE_IR = 4'hD;

  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] TEST_MODE = 4'b1000;
  localparam [3:0] MBIST_RUN = 4'b1001;
  localparam [3:0] MBIST_STATUS = 4'b1010;

  localparam [3:0] IR_CAPTURE = 4'b0001;
  localparam [31:0] IDCODE_VALUE = 32'h0EFD0001;

  reg [3:0] state;
  reg [3:0] state_next;
  reg [3:0] instruction;
  reg [3:0] ir_shift;
  reg [52:0] dr_shift;
  reg [52:0] dr_capture;
  reg [52:0] dr_shifted;

  // controller
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state_next == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // data registers share one shift register, entered at the selected register's last bit
  always @(*) begin
    case (instruction)
      IDCODE: dr_capture = {21'd0, IDCODE_VALUE};
      TEST_MODE: dr_capture = {52'd0, test_mode};
      MBIST_RUN: dr_capture = {52'd0, bist_run};
      MBIST_STATUS: dr_capture = bist_status;
      default: dr_capture = 53'd0;
    endcase
  end

  always @(*) begin
    case (instruction)
      IDCODE: dr_shifted = {21'd0, tdi, dr_shift[31:1]};
      MBIST_STATUS: dr_shifted = {tdi, dr_shift[52:1]};
      default: dr_shifted = {52'd0, tdi};
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 53'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // test mode and bist run bits, cleared at the edge that enters test-logic-reset
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      bist_run <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == TEST_MODE) begin
        test_mode <= dr_shift[0];
      end
      if (instruction == MBIST_RUN) begin
        bist_run <= dr_shift[0];
      end
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end
  end

endmodule
