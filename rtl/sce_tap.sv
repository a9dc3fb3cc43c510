// IEEE 1149.1 test access port
module sce_tap #(
  parameter int MACROS = 10
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              bist_select,
  output logic              bist_run,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  localparam int STATUS_BITS = 1 + 2 * MACROS;
  localparam int DATA_BITS = (STATUS_BITS > 32) ? STATUS_BITS : 32;

  // Instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h15CE0001;

  // Controller states, encoded as in the standard's example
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

  logic [3:0]             state;
  logic [3:0]             next_state;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [1:0]             control;
  logic [DATA_BITS-1:0]   data_shift;
  logic [DATA_BITS-1:0]   capture_value;
  logic [DATA_BITS-1:0]   shift_value;
  logic [STATUS_BITS-1:0] status;
  logic [1:0]             done_edges;
  logic                   status_done;
  logic [MACROS-1:0]      fail_copy;

  // Follow tms through the state diagram
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift the instruction, and update it at the falling edge
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Count the edges since the synchronised done rose
  always_ff @(posedge tck) begin
    if (!bist_done) begin
      done_edges <= 2'd0;
    end else if (done_edges != 2'd3) begin
      done_edges <= done_edges + 2'd1;
    end
  end

  // Copy the fail bits at the first edge of the synchronised done, and report the copy two edges
  // later if done is still set. An engine reset near the copy clears fail and done together, so
  // done falls here before a wrong copy can be reported. A macro passes when its fail bit is clear.
  always_ff @(posedge tck) begin
    if (bist_done & (done_edges == 2'd0)) begin
      fail_copy <= bist_fail;
    end
  end

  assign status_done = bist_done & (done_edges == 2'd3);
  assign status = {fail_copy & {MACROS{status_done}}, ~fail_copy & {MACROS{status_done}}, status_done};

  // Capture the selected register; BYPASS captures 0
  always_comb begin
    capture_value = '0;
    case (instruction)
      IDCODE:     capture_value[31:0] = IDCODE_VALUE;
      MBIST_CTRL: capture_value[1:0] = control;
      MBIST_STAT: capture_value[STATUS_BITS-1:0] = status;
      default:    capture_value = '0;
    endcase
  end

  // Enter tdi at the top of the selected register
  always_comb begin
    shift_value = {tdi, data_shift[DATA_BITS-1:1]};
    case (instruction)
      IDCODE:     shift_value[31] = tdi;
      MBIST_CTRL: shift_value[1] = tdi;
      MBIST_STAT: shift_value[STATUS_BITS-1] = tdi;
      default:    shift_value[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_value;
    end
  end

  // Update the MBIST control register at the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      control <= 2'b00;
    end else if ((state == UPDATE_DR) & (instruction == MBIST_CTRL)) begin
      control <= data_shift[1:0];
    end
  end

  assign bist_select = control[0];
  assign bist_run = control[1];

  // Drive tdo at the falling edge, only while shifting
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= ((state == SHIFT_DR) & data_shift[0]) | ((state == SHIFT_IR) & instruction_shift[0]);
    end
  end

endmodule
