module axi_regs (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_rst_edge_n,
  input  logic        test_mode,

  // axi4-lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // configuration
  output logic        det_en,
  output logic        canc_en,
  output logic [7:0]  thr_on,
  output logic [7:0]  thr_off,
  output logic [23:0] noise_init,
  output logic [15:0] pre_bpsk,
  output logic [31:0] pre_qpsk,
  output logic [3:0]  pre_len,

  // coefficient window
  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [15:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [15:0] coef_rdata,

  // core status and counters
  input  logic [15:0] hist_frame,
  input  logic        acq_drop_inc,
  input  logic        dec_late_inc,
  input  logic        dec_bad_inc,
  input  logic        rpl_abort_inc
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ID         = 8'd0;
  localparam logic [7:0] CTRL       = 8'd1;
  localparam logic [7:0] STATUS     = 8'd2;
  localparam logic [7:0] DET_THR    = 8'd3;
  localparam logic [7:0] NOISE_INIT = 8'd4;
  localparam logic [7:0] PRE_BPSK   = 8'd5;
  localparam logic [7:0] PRE_QPSK   = 8'd6;
  localparam logic [7:0] PRE_LEN    = 8'd7;
  localparam logic [7:0] ACQ_DROP   = 8'd8;
  localparam logic [7:0] FRAME      = 8'd12;

  localparam logic [31:0] BLOCK_ID = 32'h4252_5801;

  // axi reset at an edge
  // The slave's registers take the axi reset synchronously, one edge after it asserts, because several of them
  // reach core logic that this reset does not clear. Only the ready and valid outputs fall at once.
  logic axi_rst_edge_n;

  reset_edge u_axi_rst_edge (
    .clk       (axi_aclk),
    .arst_n    (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_o   (axi_rst_edge_n)
  );

  // core reset seen from the axi domain
  // the reset synchronizer holds even a short core reset for two axi edges. The access logic is reset by the
  // axi reset alone, so it reads the core's state through a second synchronizer.
  logic core_rst_axi_n;
  logic core_rst_axi_edge_n;
  logic core_ready;
  logic core_up;

  reset_sync u_core_rst_sync (
    .clk       (axi_aclk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n_o   (core_rst_axi_n)
  );

  reset_edge u_core_rst_edge (
    .clk       (axi_aclk),
    .arst_n    (core_rst_axi_n),
    .test_mode (test_mode),
    .rst_n_o   (core_rst_axi_edge_n)
  );

  always_ff @(posedge axi_aclk or negedge core_rst_axi_n) begin
    if (!core_rst_axi_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // no reset, so the level follows the core through an axi reset
  sync2 u_core_up_sync (
    .clk   (axi_aclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_up)
  );

  // address bits 1:0 are ignored
  logic unused_address_bits;

  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // access state
  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    DECODE,
    COEF_START,
    COEF_WAIT,
    CONFIRM,
    RESPOND
  } state_t;

  state_t      state;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        b_valid;
  logic        r_valid;
  logic        aw_held;
  logic        w_held;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_data;
  logic [3:0]  access_strb;
  logic [1:0]  confirm_count;
  logic        confirm_cut;
  logic [1:0]  response;

  // address decode
  logic [7:0]  reg_index;
  logic        is_coef;
  logic        is_low;
  logic        is_core_reg;
  logic        is_window;
  logic        bad_strobe;
  logic        coef_idle;
  logic        coef_start;

  assign reg_index   = access_addr[7:0];
  assign is_coef     = access_addr[9:8] == 2'b01;
  assign is_low      = access_addr[9:8] == 2'b00;
  assign is_core_reg = is_low && reg_index >= ACQ_DROP && reg_index <= FRAME;
  assign is_window   = is_coef || is_core_reg;
  assign bad_strobe  = is_coef && access_write && access_strb[1:0] != 2'b11;

  // A new access is taken only once the last coefficient request has ended, so that a coefficient access
  // never waits after its handshake. The request is made one edge after decode, and not at the edge that
  // follows an axi reset's assertion, which keeps a write taken just before that reset without effect.
  assign coef_idle  = !coef_req && !coef_ack;
  assign coef_start = state == COEF_START && core_up && axi_rst_edge_n;

  // counters
  logic [3:0]       count_inc;
  logic [3:0][15:0] count;

  assign count_inc = {rpl_abort_inc, dec_bad_inc, dec_late_inc, acq_drop_inc};

  for (genvar i = 0; i < 4; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!core_rst_edge_n) begin
        count[i] <= '0;
      end else if (count_inc[i] && count[i] != 16'hFFFF) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  // read data
  logic        coef_lost;
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (is_low) begin
      case (reg_index)
        ID:         register_data = BLOCK_ID;
        CTRL:       register_data = {30'd0, canc_en, det_en};
        STATUS:     register_data = {30'd0, !core_up, coef_lost};
        DET_THR:    register_data = {16'd0, thr_off, thr_on};
        NOISE_INIT: register_data = {8'd0, noise_init};
        PRE_BPSK:   register_data = {16'd0, pre_bpsk};
        PRE_QPSK:   register_data = pre_qpsk;
        PRE_LEN:    register_data = {28'd0, pre_len};
        FRAME:      register_data = {16'd0, hist_frame};
        default: begin
          if (is_core_reg) begin
            register_data = {16'd0, count[reg_index[1:0]]};
          end
        end
      endcase
    end
  end

  // sequencer
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_edge_n) begin
      state         <= IDLE;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      access_write  <= 1'b0;
      aw_ready      <= 1'b0;
      w_ready       <= 1'b0;
      ar_ready      <= 1'b0;
      b_valid       <= 1'b0;
      r_valid       <= 1'b0;
      response      <= OKAY;
      confirm_count <= '0;
      confirm_cut   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!coef_idle) begin
            state <= IDLE;
          end else if ((s_axi_awvalid && !aw_held) || (s_axi_wvalid && !w_held)) begin
            aw_ready <= s_axi_awvalid && !aw_held;
            w_ready  <= s_axi_wvalid && !w_held;
            state    <= TAKE_WRITE;
          end else if (s_axi_arvalid && !aw_held && !w_held) begin
            ar_ready <= 1'b1;
            state    <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          aw_ready     <= 1'b0;
          w_ready      <= 1'b0;
          aw_held      <= aw_held || aw_ready;
          w_held       <= w_held || w_ready;
          access_write <= 1'b1;
          if ((aw_held || aw_ready) && (w_held || w_ready)) begin
            state <= DECODE;
          end else begin
            state <= IDLE;
          end
        end

        TAKE_READ: begin
          ar_ready     <= 1'b0;
          access_write <= 1'b0;
          state        <= DECODE;
        end

        DECODE: begin
          if ((is_window && !core_up) || bad_strobe) begin
            b_valid  <= access_write;
            r_valid  <= !access_write;
            response <= SLVERR;
            state    <= RESPOND;
          end else if (is_coef) begin
            state <= COEF_START;
          end else if (is_core_reg) begin
            confirm_count <= 2'd2;
            confirm_cut   <= 1'b0;
            state         <= CONFIRM;
          end else begin
            b_valid  <= access_write;
            r_valid  <= !access_write;
            response <= OKAY;
            state    <= RESPOND;
          end
        end

        COEF_START: begin
          state <= COEF_WAIT;
        end

        COEF_WAIT: begin
          if (!core_up) begin
            b_valid  <= access_write;
            r_valid  <= !access_write;
            response <= SLVERR;
            state    <= RESPOND;
          end else if (coef_ack) begin
            confirm_count <= 2'd2;
            confirm_cut   <= 1'b0;
            state         <= CONFIRM;
          end
        end

        // a core reset that began up to three edges before the capture shows on core_up only now, so every
        // core-window answer waits until such a reset would be visible
        CONFIRM: begin
          if (confirm_count == 2'd0) begin
            b_valid  <= access_write;
            r_valid  <= !access_write;
            response <= (confirm_cut || !core_up) ? SLVERR : OKAY;
            state    <= RESPOND;
          end else begin
            confirm_count <= confirm_count - 2'd1;
            confirm_cut   <= confirm_cut || !core_up;
          end
        end

        RESPOND: begin
          if ((b_valid && s_axi_bready) || (r_valid && s_axi_rready)) begin
            b_valid <= 1'b0;
            r_valid <= 1'b0;
            aw_held <= 1'b0;
            w_held  <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // handshake outputs, low from the moment the axi reset asserts
  assign s_axi_awready = aw_ready && axi_rst_n;
  assign s_axi_wready  = w_ready && axi_rst_n;
  assign s_axi_arready = ar_ready && axi_rst_n;
  assign s_axi_bvalid  = b_valid && axi_rst_n;
  assign s_axi_rvalid  = r_valid && axi_rst_n;
  assign s_axi_bresp   = response;
  assign s_axi_rresp   = response;

  // address and data of the access
  always_ff @(posedge axi_aclk) begin
    if (ar_ready) begin
      access_addr <= s_axi_araddr[11:2];
    end
    if (aw_ready) begin
      access_addr <= s_axi_awaddr[11:2];
    end
    if (w_ready) begin
      access_data <= s_axi_wdata;
      access_strb <= s_axi_wstrb;
    end
  end

  // read data register
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_edge_n) begin
      s_axi_rdata <= '0;
    end else if (state == DECODE) begin
      s_axi_rdata <= (is_window && !core_up) ? 32'd0 : register_data;
    end else if (state == COEF_WAIT && coef_ack) begin
      s_axi_rdata <= {16'd0, coef_rdata};
    end else if (state == CONFIRM && confirm_count == 2'd0 && (confirm_cut || !core_up)) begin
      s_axi_rdata <= '0;
    end
  end

  // registers in the axi domain
  logic        config_write;
  logic [31:0] merged;

  assign config_write = state == DECODE && access_write && is_low;

  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign merged[8*b +: 8] = access_strb[b] ? access_data[8*b +: 8] : register_data[8*b +: 8];
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_edge_n) begin
      det_en     <= 1'b1;
      canc_en    <= 1'b1;
      thr_on     <= 8'h40;
      thr_off    <= 8'h20;
      noise_init <= 24'h000400;
      pre_bpsk   <= 16'h0000;
      pre_qpsk   <= 32'h0000_0000;
      pre_len    <= 4'hF;
    end else if (config_write) begin
      case (reg_index)
        CTRL: begin
          det_en  <= merged[0];
          canc_en <= merged[1];
        end
        DET_THR: begin
          thr_on  <= merged[7:0];
          thr_off <= merged[15:8];
        end
        NOISE_INIT: begin
          noise_init <= merged[23:0];
        end
        PRE_BPSK: begin
          pre_bpsk <= merged[15:0];
        end
        PRE_QPSK: begin
          pre_qpsk <= merged;
        end
        PRE_LEN: begin
          pre_len <= merged[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // coefficients lost since the last clear
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_edge_n) begin
      coef_lost <= 1'b1;
    end else if (!core_up) begin
      coef_lost <= 1'b1;
    end else if (config_write && reg_index == STATUS && access_strb[0] && access_data[0]) begin
      coef_lost <= 1'b0;
    end
  end

  // coefficient handshake
  // An axi reset leaves the request alone, so a write under way finishes whole. A core reset clears the
  // request at an edge and keeps it low until the core has been out of reset for three edges.
  always_ff @(posedge axi_aclk) begin
    if (!core_rst_axi_edge_n) begin
      coef_req <= 1'b0;
      coef_we  <= 1'b0;
    end else if (coef_start) begin
      coef_req <= 1'b1;
      coef_we  <= access_write;
    end else if (coef_ack) begin
      coef_req <= 1'b0;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (coef_start) begin
      coef_addr  <= reg_index;
      coef_wdata <= access_data[15:0];
    end
  end

  // protocol checks
  always_ff @(posedge axi_aclk) begin
    if (axi_rst_edge_n) begin
      assert (!(b_valid && r_valid))
        else $error("%m: write and read answered together");
      assert (!(ar_ready && (aw_held || w_held)))
        else $error("%m: read taken while a write waits");
      assert (!(state == COEF_WAIT && core_up && coef_ack && !coef_req))
        else $error("%m: coefficient answer without a request");
    end
  end

endmodule
