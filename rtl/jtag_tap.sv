module jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_run,
  input  logic [15:0] bist_status
);

  localparam logic [3:0]  IDCODE     = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  MBIST_STAT = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] DEVICE_ID  = 32'h0B5A_C001;

  // controller states in the customary encoding
  typedef enum logic [3:0] {
    EXIT2_DR      = 4'h0,
    EXIT1_DR      = 4'h1,
    SHIFT_DR      = 4'h2,
    PAUSE_DR      = 4'h3,
    SELECT_IR     = 4'h4,
    UPDATE_DR     = 4'h5,
    CAPTURE_DR    = 4'h6,
    SELECT_DR     = 4'h7,
    EXIT2_IR      = 4'h8,
    EXIT1_IR      = 4'h9,
    SHIFT_IR      = 4'hA,
    PAUSE_IR      = 4'hB,
    RUN_IDLE      = 4'hC,
    UPDATE_IR     = 4'hD,
    CAPTURE_IR    = 4'hE,
    TEST_RESET    = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_RESET: state_next = tms ? TEST_RESET : RUN_IDLE;
      RUN_IDLE:   state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      default:    state_next = TEST_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_RESET: instruction <= IDCODE;
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:  instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // bist status into tck, one synchronizer per bit
  logic [15:0] status_sync;

  for (genvar i = 0; i < 16; i++) begin : g_status_sync
    sync2 u_sync (
      .clk   (tck),
      .rst_n (rst_n),
      .d     (bist_status[i]),
      .q     (status_sync[i])
    );
  end

  // data registers share one shift register, entered at the selected length
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:     dr_shift <= DEVICE_ID;
        MBIST_CTRL: dr_shift <= {31'd0, bist_run};
        MBIST_STAT: dr_shift <= {16'd0, status_sync};
        default:    dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:     dr_shift <= {tdi, dr_shift[31:1]};
        MBIST_STAT: dr_shift <= {16'd0, tdi, dr_shift[15:1]};
        default:    dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // run is cleared only by the tap reset, so a run survives test-logic-reset reached through tms
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      bist_run <= dr_shift[0];
    end
  end

  // tdo changes on the falling edge of tck
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
