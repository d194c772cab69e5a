module replay (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      hist_frame,

  // replay jobs
  input  logic             rs_start,
  input  logic [4:0]       rs_chan,
  input  logic [15:0]      rs_first,
  input  logic [5:0]       rs_len,
  input  logic             rs_qpsk,
  input  logic [15:0]      rs_begin,
  input  logic [15:0]      rs_end,
  output logic             rs_done,
  input  logic             rs_drop,

  // history reads
  output logic             rp_req,
  output logic [2:0]       rp_bank,
  output logic [8:0]       rp_addr,
  input  logic             rp_gnt,
  input  logic [7:0][63:0] rd_data,

  // replay stream
  output logic             rpl_valid,
  input  logic             rpl_ready,
  output logic             rpl_last,
  output logic [65:0]      rpl_data,
  output logic             rpl_abort_inc
);

  localparam logic signed [15:0] REPLAY_LIMIT = 16'sd255;
  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    QUEUED,
    HEADER,
    WORDS,
    DRAIN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       header;
    logic       last;
    logic [1:0] lane;
    logic [2:0] bank;
  } tag_t;

  typedef struct packed {
    logic        last;
    logic        header;
    logic [63:0] data;
  } beat_t;

  // job, captured from the scheduler's registers
  logic        job_clk;
  logic [4:0]  chan;
  logic [15:0] first;
  logic [5:0]  len;
  logic        qpsk;
  logic [15:0] begin_stamp;
  logic [15:0] end_stamp;

  cgate u_gate_job (.clk(clk), .enable(rs_start), .scan_en(scan_en), .gclk(job_clk));

  always_ff @(posedge job_clk) begin
    chan        <= rs_chan;
    first       <= rs_first;
    len         <= rs_len;
    qpsk        <= rs_qpsk;
    begin_stamp <= rs_begin;
    end_stamp   <= rs_end;
  end

  // state
  state_t     state;
  logic [1:0] lane;
  logic [4:0] lane_chan;
  logic [6:0] word;
  logic [6:0] words_left;
  logic       room;
  tag_t       tag_read;
  tag_t       tag_data;
  logic [2:0] count;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic       abort_beat;
  logic       abort_extra;
  logic [DEPTH-1:0] push_go;

  // the deadline, frame s + 255 begun, registered off the request path and taken from rs_first
  // in the start cycle so that it is fresh when the job is queued
  logic expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired <= 1'b0;
    end else begin
      expired <= $signed(hist_frame - (rs_start ? rs_first : first)) >= REPLAY_LIMIT;
    end
  end

  // output buffer head
  beat_t buffer [DEPTH];
  beat_t head;
  logic  pop;
  logic  abort_pop;

  assign head      = buffer[read_ptr];
  assign rpl_valid = count != 3'd0 || abort_beat;
  assign rpl_last  = count != 3'd0 ? head.last : 1'b1;
  assign rpl_data  = count != 3'd0 ? {1'b0, head.header, head.data} : {2'b10, 64'd0};
  assign pop       = count != 3'd0 && rpl_ready;
  assign abort_pop = count == 3'd0 && abort_beat && rpl_ready;

  // tokens: a header or a granted read enters the two-stage tag pipe
  logic header_issue;
  logic word_issue;
  logic stop;
  logic drop;
  logic done;
  logic [6:0] span_words;

  assign span_words   = {len, 1'b0} + {6'd0, first[0]};
  assign header_issue = state == HEADER && room && !expired;
  assign word_issue   = state == WORDS && rp_gnt && !expired;
  assign done         = state == DRAIN && count == 3'd0 && !tag_read.valid && !tag_data.valid;
  assign stop         = expired && !done && (state == HEADER || state == WORDS || state == DRAIN);
  assign drop         = expired && state == QUEUED;

  // next state
  state_t     state_next;
  tag_t       tag_read_next;
  tag_t       tag_data_next;
  logic [2:0] count_next;
  logic [1:0] read_ptr_next;
  logic [1:0] write_ptr_next;
  logic [2:0] committed_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (rs_start) begin
          state_next = QUEUED;
        end
      end
      QUEUED: begin
        if (drop) begin
          state_next = IDLE;
        end else if (count == 3'd0 && !abort_beat) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (stop) begin
          state_next = IDLE;
        end else if (header_issue) begin
          state_next = WORDS;
        end
      end
      WORDS: begin
        if (stop) begin
          state_next = IDLE;
        end else if (word_issue && words_left == 7'd1) begin
          state_next = lane == 2'd2 ? DRAIN : HEADER;
        end
      end
      DRAIN: begin
        if (done || stop) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_comb begin
    tag_read_next        = '0;
    tag_read_next.valid  = header_issue || word_issue;
    tag_read_next.header = header_issue;
    tag_read_next.last   = word_issue && words_left == 7'd1;
    tag_read_next.lane   = lane;
    tag_read_next.bank   = lane_chan[2:0];
    tag_data_next        = tag_read;
    read_ptr_next        = read_ptr + 2'(pop);
    count_next           = count + 3'(tag_data.valid) - 3'(pop);
    write_ptr_next       = write_ptr + 2'(tag_data.valid);

    // a stop keeps only the beat on the port
    if (stop) begin
      tag_read_next  = '0;
      tag_data_next  = '0;
      count_next     = 3'(count != 3'd0 && !pop);
      write_ptr_next = read_ptr_next + 2'(count_next);
    end

    committed_next = count_next + 3'(tag_read_next.valid) + 3'(tag_data_next.valid);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      lane        <= '0;
      lane_chan   <= '0;
      word        <= '0;
      words_left  <= '0;
      room        <= 1'b0;
      rp_req      <= 1'b0;
      tag_read    <= '0;
      tag_data    <= '0;
      count       <= '0;
      read_ptr    <= '0;
      write_ptr   <= '0;
      push_go     <= '0;
      abort_beat  <= 1'b0;
      abort_extra <= 1'b0;
      rs_done     <= 1'b0;
      rpl_abort_inc <= 1'b0;
    end else begin
      state     <= state_next;
      tag_read  <= tag_read_next;
      tag_data  <= tag_data_next;
      count     <= count_next;
      read_ptr  <= read_ptr_next;
      write_ptr <= write_ptr_next;
      room      <= committed_next < 3'(DEPTH);
      rp_req    <= state_next == WORDS && committed_next < 3'(DEPTH);
      rs_done   <= done || stop || drop;

      for (int i = 0; i < DEPTH; i++) begin
        push_go[i] <= tag_data_next.valid && write_ptr_next == 2'(i);
      end

      if (stop) begin
        abort_beat <= 1'b1;
      end else if (abort_pop) begin
        abort_beat <= 1'b0;
      end

      // aborts of this unit and replays dropped in the scheduler's queue
      rpl_abort_inc <= stop || drop || rs_drop || abort_extra;
      abort_extra   <= ((stop || drop) && rs_drop) || ((stop || drop || rs_drop) && abort_extra);

      // walk the three spans: header, then the words from floor(s / 2)
      if (state == QUEUED) begin
        lane      <= 2'd0;
        lane_chan <= chan - 5'd1;
      end
      if (header_issue) begin
        word       <= first[7:1];
        words_left <= span_words;
      end
      if (word_issue) begin
        word       <= word + 7'd1;
        words_left <= words_left - 7'd1;
        if (words_left == 7'd1) begin
          lane      <= lane + 2'd1;
          lane_chan <= lane_chan + 5'd1;
        end
      end
    end
  end

  assign rp_bank = lane_chan[2:0];
  assign rp_addr = {lane_chan[4:3], word};

  // buffer entries
  beat_t incoming;

  always_comb begin
    incoming.last   = tag_data.last;
    incoming.header = tag_data.header;
    if (tag_data.header) begin
      incoming.data = {end_stamp, begin_stamp, 2'b00, tag_data.lane, qpsk, len, first, chan + 5'(tag_data.lane) - 5'd1};
    end else begin
      incoming.data = rd_data[tag_data.bank];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic  entry_clk;
    beat_t held;

    cgate u_gate (.clk(clk), .enable(push_go[i]), .scan_en(scan_en), .gclk(entry_clk));

    always_ff @(posedge entry_clk) begin
      held <= incoming;
    end

    assign buffer[i] = held;
  end

  // stream and job rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rs_start && state != IDLE))
        else $error("%m: replay started while one is under way");
      assert (!(rp_gnt && !rp_req))
        else $error("%m: replay grant without a request");
      assert (!(tag_data.valid && count == 3'(DEPTH) && !pop))
        else $error("%m: replay buffer overrun");
    end
  end

endmodule
