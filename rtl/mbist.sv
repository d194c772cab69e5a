module mbist #(
  parameter int MACROS = 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              bist_run,
  output logic [15:0]       bist_status,
  output logic              core_hold,
  input  logic [MACROS-1:0] fn_men,
  output logic              bist_en,
  output logic [MACROS-1:0] bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_cmp,
  output logic              bist_expect,
  input  logic [MACROS-1:0] bist_miss
);

  // words of each macro: delay line, coefficients, fft, detector, acquisition, then the history banks
  function automatic int macro_words(int index);
    if (index == 2 || index == 3) begin
      return 64;
    end else if (index < 5) begin
      return 256;
    end else begin
      return 512;
    end
  endfunction

  // run from the tap
  logic run;
  logic run_last;
  logic settled;
  logic [1:0] settle;

  sync2 u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_run),
    .q     (run)
  );

  // a run starts on a rise of run seen after reset, so a run left high across a reset does not restart.
  // The synchronizer reads 0 for its first two cycles, which must not count as a fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle   <= 2'b00;
      run_last <= 1'b1;
    end else begin
      settle   <= {settle[0], 1'b1};
      run_last <= settled ? run : 1'b1;
    end
  end

  assign settled = settle[1];

  // sequence
  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    LEAVE,
    RELEASE,
    FINISH
  } state_t;

  state_t      state;
  logic        hold;
  logic        men_low;
  logic        run_start;
  logic        stop;
  logic        complete;
  logic        finished;
  logic [3:0]  finish_count;
  logic        busy;
  logic        done;
  logic        fail;
  logic [MACROS-1:0] macro_fail;
  logic [1:0][MACROS-1:0] read_mask;

  assign run_start = settled && run && !run_last;
  assign stop      = !run;

  // march position: element 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic [2:0] element_next;
  logic       second_next;
  logic [8:0] address_next;
  logic       access_next;
  logic       last_address;
  logic       two_ops;
  logic       write_next;

  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign last_address = (element == 3'd3 || element == 3'd4) ? address == 9'd0 : address == 9'd511;

  always_comb begin
    element_next = element;
    second_next  = 1'b0;
    address_next = address;
    access_next  = 1'b0;
    if (state == ENTER && !stop) begin
      element_next = 3'd0;
      address_next = 9'd0;
      access_next  = 1'b1;
    end else if (state == MARCH && !stop) begin
      access_next = 1'b1;
      if (two_ops && !second) begin
        second_next = 1'b1;
      end else if (!last_address) begin
        address_next = (element == 3'd3 || element == 3'd4) ? address - 9'd1 : address + 9'd1;
      end else if (element != 3'd5) begin
        element_next = element + 3'd1;
        address_next = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end else begin
        access_next = 1'b0;
      end
    end
  end

  assign write_next = element_next == 3'd0 || second_next;
  assign complete   = state == MARCH && element == 3'd5 && last_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      hold     <= 1'b0;
      men_low  <= 1'b0;
      bist_en  <= 1'b0;
      finished     <= 1'b0;
      finish_count <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run_start) begin
            hold     <= 1'b1;
            men_low  <= 1'b0;
            finished <= 1'b0;
            busy     <= 1'b1;
            done     <= 1'b0;
            fail     <= 1'b0;
            state    <= HOLD;
          end
        end

        // the held core drops its enables, which must then stay low for a whole cycle
        HOLD: begin
          men_low <= !(|fn_men);
          if (stop) begin
            hold  <= 1'b0;
            busy  <= 1'b0;
            state <= IDLE;
          end else if (men_low && !(|fn_men)) begin
            bist_en <= 1'b1;
            state   <= ENTER;
          end
        end

        ENTER: begin
          state <= stop ? LEAVE : MARCH;
        end

        MARCH: begin
          finished <= complete;
          if (stop || complete) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          bist_en <= 1'b0;
          state   <= RELEASE;
        end

        RELEASE: begin
          hold         <= 1'b0;
          done         <= finished;
          fail         <= finished && (|macro_fail || |(bist_miss & read_mask[1]));
          finish_count <= '1;
          state        <= FINISH;
        end

        // the tap synchronizes every status bit alone, so busy falls only after done and fail have settled there
        FINISH: begin
          finish_count <= finish_count - 4'd1;
          if (finish_count == 4'd0) begin
            busy  <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a scan flop must never reset the core during shift
  assign core_hold = hold && !test_mode;

  // march registers and macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element     <= '0;
      second      <= 1'b0;
      address     <= '0;
      bist_men    <= '0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_data   <= 1'b0;
    end else begin
      element   <= element_next;
      second    <= second_next;
      address   <= address_next;
      bist_wen  <= access_next && write_next;
      bist_ren  <= access_next && !write_next;
      bist_data <= element_next[0];
      for (int i = 0; i < MACROS; i++) begin
        bist_men[i] <= access_next && 32'(address_next) < macro_words(i);
      end
    end
  end

  assign bist_addr = address;

  // compare in the cycle after a read, then collect each wrapper's registered miss a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmp    <= 1'b0;
      bist_expect <= 1'b0;
      read_mask   <= '0;
      macro_fail  <= '0;
    end else begin
      bist_cmp     <= bist_ren;
      bist_expect  <= !element[0];
      read_mask[0] <= bist_ren ? bist_men : '0;
      read_mask[1] <= read_mask[0];
      if (state == IDLE && run_start) begin
        macro_fail <= '0;
      end else begin
        macro_fail <= macro_fail | (bist_miss & read_mask[1]);
      end
    end
  end

  assign bist_status = {macro_fail, fail, done, busy};

  // enable rules around bist mode
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(bist_en && |fn_men))
        else $error("%m: functional macro access in bist mode");
      assert (!(|bist_men && !bist_en))
        else $error("%m: bist access outside bist mode");
      assert (!((state == ENTER || state == LEAVE || state == RELEASE) && |bist_men))
        else $error("%m: bist access next to a bist enable change");
      assert (!(bist_en && !core_hold))
        else $error("%m: bist mode without the core held");
    end
  end

endmodule
