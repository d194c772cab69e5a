// LANES sets the canceller's size (2 or 3): brx is built with 2, the derivative brx_l3 with 3.
// Synthesis sets it as a parameter; simulation and the sign-off's own reading of the RTL take it from
// BRX_LANES, which only the derivative's design file defines.
`ifndef BRX_LANES
`define BRX_LANES 2
`endif

module brx #(
  parameter int LANES = `BRX_LANES
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  // jtag
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // sample input
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,

  // live stream
  output logic        live_valid,
  output logic [4:0]  live_chan,
  output logic [15:0] live_i,
  output logic [15:0] live_q,

  // descriptors
  output logic        dsc_valid,
  input  logic        dsc_ready,
  output logic [63:0] dsc_data,

  // decisions
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic        dec_last,
  input  logic [32:0] dec_data,

  // replay
  output logic        rpl_valid,
  input  logic        rpl_ready,
  output logic        rpl_last,
  output logic [65:0] rpl_data,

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
  output logic [1:0]  s_axi_rresp
);

  localparam int MACROS = 13;

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // resets
  logic rst_clk_n;
  logic rst_axi_n;
  logic rst_tck_n;
  logic core_hold;
  logic core_rst_n;
  logic core_rst_edge_n;

  reset_sync u_rst_clk (.clk(clk),      .arst_n(rst_n),       .test_mode(test_mode), .rst_n_o(rst_clk_n));
  reset_sync u_rst_axi (.clk(axi_aclk), .arst_n(axi_aresetn), .test_mode(test_mode), .rst_n_o(rst_axi_n));
  reset_sync u_rst_tck (.clk(tck),      .arst_n(trst_n),      .test_mode(test_mode), .rst_n_o(rst_tck_n));

  // the bist hold resets the core like rst_n; scan keeps the port's reset alone
  assign core_rst_n = rst_clk_n & (test_mode | ~core_hold);

  // core registers that the axi domain samples take the core reset at an edge
  reset_edge u_core_rst_edge (.clk(clk), .arst_n(core_rst_n), .test_mode(test_mode), .rst_n_o(core_rst_edge_n));

  // frame sequencer
  logic [8:0]  phase;
  logic [15:0] frame;
  logic        run;
  logic        dl_we;
  logic [7:0]  dl_waddr;
  logic [31:0] dl_wdata;

  // coefficient window
  logic        coef_req;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [15:0] coef_wdata;
  logic        coef_ack;
  logic [15:0] coef_rdata;

  // filter to fft
  logic        pfb_valid;
  logic [4:0]  pfb_branch;
  logic [15:0] pfb_re;
  logic [15:0] pfb_im;

  // fft to live output
  logic        fft_valid;
  logic [4:0]  fft_chan;
  logic [15:0] fft_re;
  logic [15:0] fft_im;
  logic [15:0] fft_frame;

  // live samples to the detector
  logic        lv_valid;
  logic [4:0]  lv_chan;
  logic [15:0] lv_re;
  logic [15:0] lv_im;
  logic [15:0] lv_frame;

  // history live writes
  logic        hw_soon;
  logic [2:0]  hw_soon_bank;
  logic        hw_valid;
  logic [2:0]  hw_bank;
  logic [8:0]  hw_addr;
  logic        hw_half;
  logic [31:0] hw_data;
  logic [15:0] hist_frame;

  // detector events
  logic        evt_valid;
  logic [4:0]  evt_chan;
  logic [15:0] evt_start;

  // history reads for acquisition and replay
  logic        ar_req;
  logic [2:0]  ar_bank;
  logic [8:0]  ar_addr;
  logic        ar_gnt;
  logic [7:0]  ar_gnt_bank;
  logic        rp_req;
  logic [2:0]  rp_bank;
  logic [8:0]  rp_addr;
  logic        rp_gnt;
  logic [7:0]  rp_gnt_bank;
  logic [7:0][63:0] rd_data;

  // lanes to banks
  logic [LANES-1:0]        ln_req;
  logic [LANES-1:0]        ln_rmw;
  logic [LANES-1:0][2:0]   ln_bank;
  logic [LANES-1:0][8:0]   ln_addr;
  logic [LANES-1:0][63:0]  ln_corr;
  logic [LANES-1:0][1:0]   ln_mask;
  logic [LANES-1:0]        ln_gnt;
  logic [7:0][LANES-1:0]   ln_gnt_bank;

  // scheduler to lanes
  logic [LANES-1:0]        lj_start;
  logic [LANES-1:0][4:0]   lj_chan;
  logic [LANES-1:0]        lj_nb;
  logic [LANES-1:0]        lj_done;
  logic [15:0]             pass_start;
  logic [5:0]              pass_len;
  logic                    pass_qpsk;
  logic [12:0]             pass_freq;
  logic [111:0]            pass_sym;
  logic                    pass_active;
  logic [4:0]              pass_chan;

  // scheduler to replay
  logic        rs_start;
  logic [4:0]  rs_chan;
  logic [15:0] rs_first;
  logic [5:0]  rs_len;
  logic        rs_qpsk;
  logic [15:0] rs_begin;
  logic [15:0] rs_end;
  logic        rs_done;
  logic        rs_drop;

  // configuration and counters
  logic        det_en;
  logic        canc_en;
  logic [7:0]  thr_on;
  logic [7:0]  thr_off;
  logic [23:0] noise_init;
  logic [15:0] pre_bpsk;
  logic [31:0] pre_qpsk;
  logic [3:0]  pre_len;
  logic        acq_drop_inc;
  logic        dec_late_inc;
  logic        dec_bad_inc;
  logic        rpl_abort_inc;

  // memory bist
  logic        bist_run;
  logic [15:0] bist_status;
  logic        bist_en;
  logic [MACROS-1:0] bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_expect;
  logic [MACROS-1:0] bist_miss;
  logic [MACROS-1:0] fn_men;

  // macro ports
  logic [1:0]  dly_req;
  logic        dly_men;
  logic        dly_wen;
  logic        dly_ren;
  logic [7:0]  dly_addr;
  logic [31:0] dly_din;
  logic [31:0] dly_dout;
  logic [1:0]  cof_req;
  logic        cof_men;
  logic        cof_wen;
  logic        cof_ren;
  logic [7:0]  cof_addr;
  logic [15:0] cof_din;
  logic [15:0] cof_dout;
  logic [2:0]  fbuf_req;
  logic        fbuf_men;
  logic        fbuf_wen;
  logic        fbuf_ren;
  logic [5:0]  fbuf_addr;
  logic [63:0] fbuf_din;
  logic [63:0] fbuf_dout;
  logic [1:0]  dst_req;
  logic        dst_men;
  logic        dst_wen;
  logic        dst_ren;
  logic [5:0]  dst_addr;
  logic [63:0] dst_din;
  logic [63:0] dst_dout;
  logic [1:0]  acc_req;
  logic        acc_men;
  logic        acc_wen;
  logic        acc_ren;
  logic [7:0]  acc_addr;
  logic [47:0] acc_din;
  logic [47:0] acc_dout;
  logic [7:0][3:0]  bank_req;
  logic [7:0]       bank_men;
  logic [7:0]       bank_wen;
  logic [7:0]       bank_ren;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][63:0] bank_din;
  logic [7:0][63:0] bank_bm;
  logic [7:0][63:0] bank_dout;

  // channelizer
  rx_in u_rx_in (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rx_valid (rx_valid),
    .rx_i     (rx_i),
    .rx_q     (rx_q),
    .phase    (phase),
    .frame    (frame),
    .run      (run),
    .dl_we    (dl_we),
    .dl_waddr (dl_waddr),
    .dl_wdata (dl_wdata)
  );

  chan_pfb u_chan_pfb (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_edge_n (core_rst_edge_n),
    .phase      (phase),
    .frame      (frame),
    .run        (run),
    .dl_we      (dl_we),
    .dl_waddr   (dl_waddr),
    .dl_wdata   (dl_wdata),
    .coef_req   (coef_req),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack),
    .coef_rdata (coef_rdata),
    .pfb_valid  (pfb_valid),
    .pfb_branch (pfb_branch),
    .pfb_re     (pfb_re),
    .pfb_im     (pfb_im),
    .dly_req    (dly_req),
    .dly_men    (dly_men),
    .dly_wen    (dly_wen),
    .dly_ren    (dly_ren),
    .dly_addr   (dly_addr),
    .dly_din    (dly_din),
    .dly_dout   (dly_dout),
    .cof_req    (cof_req),
    .cof_men    (cof_men),
    .cof_wen    (cof_wen),
    .cof_ren    (cof_ren),
    .cof_addr   (cof_addr),
    .cof_din    (cof_din),
    .cof_dout   (cof_dout)
  );

  chan_fft u_chan_fft (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .frame      (frame),
    .run        (run),
    .pfb_valid  (pfb_valid),
    .pfb_branch (pfb_branch),
    .pfb_re     (pfb_re),
    .pfb_im     (pfb_im),
    .fft_valid  (fft_valid),
    .fft_chan   (fft_chan),
    .fft_re     (fft_re),
    .fft_im     (fft_im),
    .fft_frame  (fft_frame),
    .fbuf_req   (fbuf_req),
    .fbuf_men   (fbuf_men),
    .fbuf_wen   (fbuf_wen),
    .fbuf_ren   (fbuf_ren),
    .fbuf_addr  (fbuf_addr),
    .fbuf_din   (fbuf_din),
    .fbuf_dout  (fbuf_dout)
  );

  live_out u_live_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_edge_n   (core_rst_edge_n),
    .fft_valid    (fft_valid),
    .fft_chan     (fft_chan),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_frame    (fft_frame),
    .live_valid   (live_valid),
    .live_chan    (live_chan),
    .live_i       (live_i),
    .live_q       (live_q),
    .lv_valid     (lv_valid),
    .lv_chan      (lv_chan),
    .lv_re        (lv_re),
    .lv_im        (lv_im),
    .lv_frame     (lv_frame),
    .hw_soon      (hw_soon),
    .hw_soon_bank (hw_soon_bank),
    .hw_valid     (hw_valid),
    .hw_bank      (hw_bank),
    .hw_addr      (hw_addr),
    .hw_half      (hw_half),
    .hw_data      (hw_data),
    .hist_frame   (hist_frame)
  );

  // detection and acquisition
  det u_det (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .det_en     (det_en),
    .thr_on     (thr_on),
    .thr_off    (thr_off),
    .noise_init (noise_init),
    .lv_valid   (lv_valid),
    .lv_chan    (lv_chan),
    .lv_re      (lv_re),
    .lv_im      (lv_im),
    .lv_frame   (lv_frame),
    .evt_valid  (evt_valid),
    .evt_chan   (evt_chan),
    .evt_start  (evt_start),
    .dst_req    (dst_req),
    .dst_men    (dst_men),
    .dst_wen    (dst_wen),
    .dst_ren    (dst_ren),
    .dst_addr   (dst_addr),
    .dst_din    (dst_din),
    .dst_dout   (dst_dout)
  );

  acq u_acq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pre_bpsk     (pre_bpsk),
    .pre_qpsk     (pre_qpsk),
    .pre_len      (pre_len),
    .hist_frame   (hist_frame),
    .evt_valid    (evt_valid),
    .evt_chan     (evt_chan),
    .evt_start    (evt_start),
    .ar_req       (ar_req),
    .ar_bank      (ar_bank),
    .ar_addr      (ar_addr),
    .ar_gnt       (ar_gnt),
    .rd_data      (rd_data),
    .rp_req       (rp_req),
    .rp_bank      (rp_bank),
    .dsc_valid    (dsc_valid),
    .dsc_ready    (dsc_ready),
    .dsc_data     (dsc_data),
    .acq_drop_inc (acq_drop_inc),
    .acc_req      (acc_req),
    .acc_men      (acc_men),
    .acc_wen      (acc_wen),
    .acc_ren      (acc_ren),
    .acc_addr     (acc_addr),
    .acc_din      (acc_din),
    .acc_dout     (acc_dout)
  );

  // history banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    hist_slice #(
      .BANK  (b),
      .LANES (LANES)
    ) u_hist_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .hw_soon      (hw_soon),
      .hw_soon_bank (hw_soon_bank),
      .hw_valid     (hw_valid),
      .hw_bank      (hw_bank),
      .hw_addr      (hw_addr),
      .hw_half      (hw_half),
      .hw_data      (hw_data),
      .ln_req       (ln_req),
      .ln_rmw       (ln_rmw),
      .ln_bank      (ln_bank),
      .ln_addr      (ln_addr),
      .ln_corr      (ln_corr),
      .ln_mask      (ln_mask),
      .ln_gnt       (ln_gnt_bank[b]),
      .ar_req       (ar_req),
      .ar_bank      (ar_bank),
      .ar_addr      (ar_addr),
      .ar_gnt       (ar_gnt_bank[b]),
      .rp_req       (rp_req),
      .rp_bank      (rp_bank),
      .rp_addr      (rp_addr),
      .rp_gnt       (rp_gnt_bank[b]),
      .rd_data      (rd_data[b]),
      .pass_active  (pass_active),
      .pass_chan    (pass_chan),
      .pass_start   (pass_start),
      .pass_len     (pass_len),
      .mem_req      (bank_req[b]),
      .mem_men      (bank_men[b]),
      .mem_wen      (bank_wen[b]),
      .mem_ren      (bank_ren[b]),
      .mem_addr     (bank_addr[b]),
      .mem_din      (bank_din[b]),
      .mem_bm       (bank_bm[b]),
      .mem_dout     (bank_dout[b])
    );

    sram_sp #(.DEPTH(512), .WIDTH(64), .SOURCES(4)) u_sram (
      .clk         (clk),
      .rst_n       (rst_clk_n),
      .scan_en     (scan_en),
      .req         (bank_req[b]),
      .men         (bank_men[b]),
      .wen         (bank_wen[b]),
      .ren         (bank_ren[b]),
      .addr        (bank_addr[b]),
      .din         (bank_din[b]),
      .bm          (bank_bm[b]),
      .dout        (bank_dout[b]),
      .bist_en     (bist_en),
      .bist_men    (bist_men[5+b]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_miss   (bist_miss[5+b])
    );

    assign fn_men[5+b] = bank_men[b];
  end

  // grants back to the requesters
  always_comb begin
    ar_gnt = |ar_gnt_bank;
    rp_gnt = |rp_gnt_bank;
    ln_gnt = '0;
    for (int b = 0; b < 8; b++) begin
      ln_gnt = ln_gnt | ln_gnt_bank[b];
    end
  end

  // canceller
  canc_sched #(
    .LANES (LANES)
  ) u_canc_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .canc_en      (canc_en),
    .hist_frame   (hist_frame),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_last     (dec_last),
    .dec_data     (dec_data),
    .lj_start     (lj_start),
    .lj_chan      (lj_chan),
    .lj_nb        (lj_nb),
    .lj_done      (lj_done),
    .pass_start   (pass_start),
    .pass_len     (pass_len),
    .pass_qpsk    (pass_qpsk),
    .pass_freq    (pass_freq),
    .pass_sym     (pass_sym),
    .pass_active  (pass_active),
    .pass_chan    (pass_chan),
    .rs_start     (rs_start),
    .rs_chan      (rs_chan),
    .rs_first     (rs_first),
    .rs_len       (rs_len),
    .rs_qpsk      (rs_qpsk),
    .rs_begin     (rs_begin),
    .rs_end       (rs_end),
    .rs_done      (rs_done),
    .rs_drop      (rs_drop),
    .dec_late_inc (dec_late_inc),
    .dec_bad_inc  (dec_bad_inc)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    canc_lane u_canc_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .lj_start   (lj_start[l]),
      .lj_chan    (lj_chan[l]),
      .lj_nb      (lj_nb[l]),
      .lj_done    (lj_done[l]),
      .pass_start (pass_start),
      .pass_len   (pass_len),
      .pass_qpsk  (pass_qpsk),
      .pass_freq  (pass_freq),
      .pass_sym   (pass_sym),
      .ln_req     (ln_req[l]),
      .ln_rmw     (ln_rmw[l]),
      .ln_bank    (ln_bank[l]),
      .ln_addr    (ln_addr[l]),
      .ln_corr    (ln_corr[l]),
      .ln_mask    (ln_mask[l]),
      .ln_gnt     (ln_gnt[l]),
      .rd_data    (rd_data)
    );
  end

  replay u_replay (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hist_frame    (hist_frame),
    .rs_start      (rs_start),
    .rs_chan       (rs_chan),
    .rs_first      (rs_first),
    .rs_len        (rs_len),
    .rs_qpsk       (rs_qpsk),
    .rs_begin      (rs_begin),
    .rs_end        (rs_end),
    .rs_done       (rs_done),
    .rs_drop       (rs_drop),
    .rp_req        (rp_req),
    .rp_bank       (rp_bank),
    .rp_addr       (rp_addr),
    .rp_gnt        (rp_gnt),
    .rd_data       (rd_data),
    .rpl_valid     (rpl_valid),
    .rpl_ready     (rpl_ready),
    .rpl_last      (rpl_last),
    .rpl_data      (rpl_data),
    .rpl_abort_inc (rpl_abort_inc)
  );

  // registers
  axi_regs u_axi_regs (
    .axi_aclk      (axi_aclk),
    .axi_rst_n     (rst_axi_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_rst_edge_n (core_rst_edge_n),
    .test_mode     (test_mode),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .det_en        (det_en),
    .canc_en       (canc_en),
    .thr_on        (thr_on),
    .thr_off       (thr_off),
    .noise_init    (noise_init),
    .pre_bpsk      (pre_bpsk),
    .pre_qpsk      (pre_qpsk),
    .pre_len       (pre_len),
    .coef_req      (coef_req),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .hist_frame    (hist_frame),
    .acq_drop_inc  (acq_drop_inc),
    .dec_late_inc  (dec_late_inc),
    .dec_bad_inc   (dec_bad_inc),
    .rpl_abort_inc (rpl_abort_inc)
  );

  // test access and memory bist
  jtag_tap u_jtag_tap (
    .tck         (tck),
    .rst_n       (rst_tck_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_run    (bist_run),
    .bist_status (bist_status)
  );

  mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .bist_run    (bist_run),
    .bist_status (bist_status),
    .core_hold   (core_hold),
    .fn_men      (fn_men),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_miss   (bist_miss)
  );

  // front-end and detector macros
  sram_sp #(.DEPTH(256), .WIDTH(32), .SOURCES(2)) u_sram_delay (
    .clk(clk), .rst_n(rst_clk_n), .scan_en(scan_en),
    .req(dly_req), .men(dly_men), .wen(dly_wen), .ren(dly_ren), .addr(dly_addr),
    .din(dly_din), .bm({32{1'b1}}), .dout(dly_dout),
    .bist_en(bist_en), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_data(bist_data), .bist_cmp(bist_cmp),
    .bist_expect(bist_expect), .bist_miss(bist_miss[0])
  );

  sram_sp #(.DEPTH(256), .WIDTH(16), .SOURCES(2)) u_sram_coef (
    .clk(clk), .rst_n(rst_clk_n), .scan_en(scan_en),
    .req(cof_req), .men(cof_men), .wen(cof_wen), .ren(cof_ren), .addr(cof_addr),
    .din(cof_din), .bm({16{1'b1}}), .dout(cof_dout),
    .bist_en(bist_en), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_data(bist_data), .bist_cmp(bist_cmp),
    .bist_expect(bist_expect), .bist_miss(bist_miss[1])
  );

  sram_sp #(.DEPTH(64), .WIDTH(64), .SOURCES(3)) u_sram_fft (
    .clk(clk), .rst_n(rst_clk_n), .scan_en(scan_en),
    .req(fbuf_req), .men(fbuf_men), .wen(fbuf_wen), .ren(fbuf_ren), .addr(fbuf_addr),
    .din(fbuf_din), .bm({64{1'b1}}), .dout(fbuf_dout),
    .bist_en(bist_en), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]), .bist_data(bist_data), .bist_cmp(bist_cmp),
    .bist_expect(bist_expect), .bist_miss(bist_miss[2])
  );

  sram_sp #(.DEPTH(64), .WIDTH(64), .SOURCES(2)) u_sram_det (
    .clk(clk), .rst_n(rst_clk_n), .scan_en(scan_en),
    .req(dst_req), .men(dst_men), .wen(dst_wen), .ren(dst_ren), .addr(dst_addr),
    .din(dst_din), .bm({64{1'b1}}), .dout(dst_dout),
    .bist_en(bist_en), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]), .bist_data(bist_data), .bist_cmp(bist_cmp),
    .bist_expect(bist_expect), .bist_miss(bist_miss[3])
  );

  sram_sp #(.DEPTH(256), .WIDTH(48), .SOURCES(2)) u_sram_acq (
    .clk(clk), .rst_n(rst_clk_n), .scan_en(scan_en),
    .req(acc_req), .men(acc_men), .wen(acc_wen), .ren(acc_ren), .addr(acc_addr),
    .din(acc_din), .bm({48{1'b1}}), .dout(acc_dout),
    .bist_en(bist_en), .bist_men(bist_men[4]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]), .bist_data(bist_data), .bist_cmp(bist_cmp),
    .bist_expect(bist_expect), .bist_miss(bist_miss[4])
  );

  assign fn_men[0] = dly_men;
  assign fn_men[1] = cof_men;
  assign fn_men[2] = fbuf_men;
  assign fn_men[3] = dst_men;
  assign fn_men[4] = acc_men;

endmodule
