module llucmajor_fec
  import fec_pkg::*;
#(
  parameter int LANES = 60
) (
  input  logic        ingress_clk,
  input  logic        ingress_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [3:0]  s_axis_tdest,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [7:0]  s_axis_space,
  output logic [31:0] m_axis_reply_tdata,
  output logic        m_axis_reply_tlast,
  output logic        m_axis_reply_tvalid,
  input  logic        m_axis_reply_tready,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [11:0] shaper_i,
  output logic [11:0] shaper_q,
  output logic        shaper_sof,
  output logic        shaper_sosf,
  output logic        shaper_valid,
  input  logic        shaper_ready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic ingress_rst;
  logic ingress_quiesce;
  logic core_rst;
  logic ingress_rst_in_core;
  logic crossing_hold;
  logic crossing_clear;
  logic crossing_drop;

  reset_control u_reset_control (
    .ingress_clk         (ingress_clk),
    .ingress_rst_n       (ingress_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ingress_rst         (ingress_rst),
    .ingress_quiesce     (ingress_quiesce),
    .core_rst            (core_rst),
    .ingress_rst_in_core (ingress_rst_in_core),
    .crossing_hold       (crossing_hold),
    .crossing_clear      (crossing_clear),
    .crossing_drop       (crossing_drop)
  );

  // ingress crossing
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;
  logic [3:0]  word_dest;
  logic        ingress_abort;
  logic        crossing_open;

  ingress_cdc u_ingress_cdc (
    .ingress_clk         (ingress_clk),
    .ingress_rst         (ingress_rst),
    .ingress_quiesce     (ingress_quiesce),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .crossing_open       (crossing_open),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .ingress_rst_in_core (ingress_rst_in_core),
    .crossing_hold       (crossing_hold),
    .crossing_drop       (crossing_drop),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_data           (word_data),
    .word_keep           (word_keep),
    .word_last           (word_last),
    .word_dest           (word_dest),
    .ingress_abort       (ingress_abort)
  );

  // reply crossing
  logic        reply_valid;
  logic        reply_ready;
  logic [31:0] reply_data;
  logic        reply_last;

  reply_cdc u_reply_cdc (
    .core_clk            (core_clk),
    .crossing_hold       (crossing_hold),
    .crossing_clear      (crossing_clear),
    .reply_valid         (reply_valid),
    .reply_ready         (reply_ready),
    .reply_data          (reply_data),
    .reply_last          (reply_last),
    .ingress_clk         (ingress_clk),
    .ingress_rst         (ingress_rst),
    .ingress_quiesce     (ingress_quiesce),
    .m_axis_reply_tdata  (m_axis_reply_tdata),
    .m_axis_reply_tlast  (m_axis_reply_tlast),
    .m_axis_reply_tvalid (m_axis_reply_tvalid),
    .m_axis_reply_tready (m_axis_reply_tready)
  );

  // dispatch, registers and tables
  stream_cfg_t [STREAMS-1:0]        stream_cfg;
  modcod_cfg_t [MODCODS-1:0]        modcod_cfg;
  logic [RATE_SLOTS-1:0][10:0]      rate_base;
  logic [RATE_SLOTS-1:0][11:0]      rate_words;
  table_range_t [GUARD_RANGES-1:0]  table_guard;
  pl_cfg_t                          pl_cfg;

  logic [STREAMS-1:0] queue_wr_valid;
  logic [STREAMS-1:0] queue_wr_ready;
  logic [STREAMS-1:0] queue_full;
  logic [STREAMS-1:0] queue_wr_abort;
  logic [63:0]        queue_wr_data;
  logic [7:0]         queue_wr_keep;
  logic               queue_wr_last;

  logic        tbl_cfg_req;
  logic        tbl_cfg_we;
  logic [10:0] tbl_cfg_addr;
  logic [38:0] tbl_cfg_wdata;
  logic        tbl_cfg_gnt;
  logic        tbl_cfg_rvalid;
  logic [38:0] tbl_cfg_rdata;

  logic [STREAMS-1:0] crc_error;
  logic               frame_sent;
  logic               dummy_sent;
  logic               encode_done;
  logic [15:0]        encode_cycles;
  logic               frame_timeout;

  config_unit #(
    .LANES (LANES)
  ) u_config_unit (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .word_dest      (word_dest),
    .ingress_abort  (ingress_abort),
    .reply_valid    (reply_valid),
    .reply_ready    (reply_ready),
    .reply_data     (reply_data),
    .reply_last     (reply_last),
    .queue_wr_valid (queue_wr_valid),
    .queue_wr_ready (queue_wr_ready),
    .queue_full     (queue_full),
    .queue_wr_abort (queue_wr_abort),
    .queue_wr_data  (queue_wr_data),
    .queue_wr_keep  (queue_wr_keep),
    .queue_wr_last  (queue_wr_last),
    .tbl_req        (tbl_cfg_req),
    .tbl_we         (tbl_cfg_we),
    .tbl_addr       (tbl_cfg_addr),
    .tbl_wdata      (tbl_cfg_wdata),
    .tbl_gnt        (tbl_cfg_gnt),
    .tbl_rvalid     (tbl_cfg_rvalid),
    .tbl_rdata      (tbl_cfg_rdata),
    .table_guard    (table_guard),
    .stream_cfg     (stream_cfg),
    .modcod_cfg     (modcod_cfg),
    .rate_base      (rate_base),
    .rate_words     (rate_words),
    .pl_cfg         (pl_cfg),
    .crc_error      (crc_error),
    .frame_sent     (frame_sent),
    .dummy_sent     (dummy_sent),
    .encode_done    (encode_done),
    .encode_cycles  (encode_cycles),
    .frame_timeout  (frame_timeout)
  );

  // stream queues
  logic [STREAMS-1:0]       queue_head_valid;
  logic [STREAMS-1:0][63:0] queue_head_data;
  logic [STREAMS-1:0]       queue_pop;
  logic [STREAMS-1:0]       queue_flush;
  logic [2:0]               queue_flush_room;
  logic [STREAMS-1:0][2:0]  queue_flush_count;
  logic [STREAMS-1:0][55:0] queue_flush_data;
  logic [STREAMS-1:0]       queue_space;
  logic [STREAMS-1:0]       queue_residue_ready;

  for (genvar k = 0; k < STREAMS; k++) begin : g_queue
    stream_queue u_stream_queue (
      .clk         (core_clk),
      .rst         (core_rst),
      .test_en     (scan_en),
      .wr_valid    (queue_wr_valid[k]),
      .wr_ready    (queue_wr_ready[k]),
      .full        (queue_full[k]),
      .wr_abort    (queue_wr_abort[k]),
      .wr_data     (queue_wr_data),
      .wr_keep     (queue_wr_keep),
      .wr_last     (queue_wr_last),
      .head_valid  (queue_head_valid[k]),
      .head_data   (queue_head_data[k]),
      .pop         (queue_pop[k]),
      .flush       (queue_flush[k]),
      .flush_room  (queue_flush_room),
      .flush_count (queue_flush_count[k]),
      .flush_data  (queue_flush_data[k]),
      .residue_ready (queue_residue_ready[k]),
      .space       (queue_space[k])
    );
  end

  stream_space_sync u_stream_space_sync (
    .ingress_clk   (ingress_clk),
    .crossing_open (crossing_open),
    .space         (queue_space),
    .s_axis_space  (s_axis_space)
  );

  // frame scheduling
  logic        stream_waiting;
  logic        build_start;
  logic        build_half;
  frame_desc_t build_desc;
  stream_cfg_t build_stream;
  logic        adapter_done;
  logic        encode_start;
  logic        ready_valid;
  logic        ready_half;
  frame_desc_t ready_desc;
  logic        frame_start;
  logic        frame_take;
  logic        frame_release;
  logic        points_ready;

  frame_scheduler u_frame_scheduler (
    .clk            (core_clk),
    .rst            (core_rst),
    .stream_cfg     (stream_cfg),
    .modcod_cfg     (modcod_cfg),
    .rate_base      (rate_base),
    .rate_words     (rate_words),
    .queue_ready    (queue_head_valid | queue_residue_ready),
    .stream_waiting (stream_waiting),
    .build_start    (build_start),
    .build_half     (build_half),
    .build_desc     (build_desc),
    .build_stream   (build_stream),
    .adapter_done   (adapter_done),
    .encode_start   (encode_start),
    .encode_done    (encode_done),
    .ready_valid    (ready_valid),
    .ready_half     (ready_half),
    .ready_desc     (ready_desc),
    .frame_take     (frame_take),
    .frame_release  (frame_release),
    .points_ready   (points_ready),
    .table_guard    (table_guard)
  );

  // frame buffer build port users
  logic        fb_adapter_req;
  logic [9:0]  fb_adapter_addr;
  logic [63:0] fb_adapter_wdata;
  logic        fb_bch_req;
  logic        fb_bch_we;
  logic [9:0]  fb_bch_addr;
  logic [63:0] fb_bch_wdata;
  logic        fb_ldpc_req;
  logic [9:0]  fb_ldpc_addr;
  logic [63:0] fb_ldpc_wdata;
  logic [63:0] fb_build_rdata;
  logic        fb_out_req;
  logic        fb_out_half;
  logic [9:0]  fb_out_addr;
  logic [63:0] fb_out_rdata;

  mode_adapter u_mode_adapter (
    .clk               (core_clk),
    .rst               (core_rst),
    .start             (build_start),
    .desc              (build_desc),
    .stream            (build_stream),
    .done              (adapter_done),
    .queue_valid       (queue_head_valid),
    .queue_data        (queue_head_data),
    .stream_waiting    (stream_waiting),
    .queue_pop         (queue_pop),
    .queue_flush       (queue_flush),
    .queue_flush_room  (queue_flush_room),
    .queue_flush_count (queue_flush_count),
    .queue_flush_data  (queue_flush_data),
    .frame_timeout     (frame_timeout),
    .crc_error         (crc_error),
    .fb_req            (fb_adapter_req),
    .fb_addr           (fb_adapter_addr),
    .fb_wdata          (fb_adapter_wdata)
  );

  // encoders
  logic        info_valid;
  logic        info_ready;
  logic [15:0] info_data;

  bch_encoder u_bch_encoder (
    .clk        (core_clk),
    .rst        (core_rst),
    .start      (encode_start),
    .desc       (build_desc),
    .fb_req     (fb_bch_req),
    .fb_we      (fb_bch_we),
    .fb_addr    (fb_bch_addr),
    .fb_wdata   (fb_bch_wdata),
    .fb_rdata   (fb_build_rdata),
    .info_valid (info_valid),
    .info_ready (info_ready),
    .info_data  (info_data)
  );

  logic        tbl_map_req;
  logic [10:0] tbl_map_addr;
  logic        tbl_map_gnt;
  logic        tbl_map_rvalid;
  logic [38:0] tbl_map_rdata;

  ldpc_encoder #(
    .LANES (LANES)
  ) u_ldpc_encoder (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .start          (encode_start),
    .desc           (build_desc),
    .info_valid     (info_valid),
    .info_ready     (info_ready),
    .info_data      (info_data),
    .fb_req         (fb_ldpc_req),
    .fb_addr        (fb_ldpc_addr),
    .fb_wdata       (fb_ldpc_wdata),
    .done           (encode_done),
    .encode_cycles  (encode_cycles),
    .tbl_cfg_req    (tbl_cfg_req),
    .tbl_cfg_we     (tbl_cfg_we),
    .tbl_cfg_addr   (tbl_cfg_addr),
    .tbl_cfg_wdata  (tbl_cfg_wdata),
    .tbl_cfg_gnt    (tbl_cfg_gnt),
    .tbl_cfg_rvalid (tbl_cfg_rvalid),
    .tbl_cfg_rdata  (tbl_cfg_rdata),
    .tbl_map_req    (tbl_map_req),
    .tbl_map_addr   (tbl_map_addr),
    .tbl_map_gnt    (tbl_map_gnt),
    .tbl_map_rvalid (tbl_map_rvalid),
    .tbl_map_rdata  (tbl_map_rdata)
  );

  frame_buffer u_frame_buffer (
    .clk            (core_clk),
    .rst            (core_rst),
    .build_half     (build_half),
    .adapter_req    (fb_adapter_req),
    .adapter_addr   (fb_adapter_addr),
    .adapter_wdata  (fb_adapter_wdata),
    .bch_req        (fb_bch_req),
    .bch_we         (fb_bch_we),
    .bch_addr       (fb_bch_addr),
    .bch_wdata      (fb_bch_wdata),
    .ldpc_req       (fb_ldpc_req),
    .ldpc_addr      (fb_ldpc_addr),
    .ldpc_wdata     (fb_ldpc_wdata),
    .build_rdata    (fb_build_rdata),
    .out_req        (fb_out_req),
    .out_half       (fb_out_half),
    .out_addr       (fb_out_addr),
    .out_rdata      (fb_out_rdata)
  );

  // mapping and framing
  logic        sym_valid;
  logic        sym_ready;
  logic [11:0] sym_i;
  logic [11:0] sym_q;

  symbol_mapper u_symbol_mapper (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .ready_valid   (ready_valid),
    .ready_half    (ready_half),
    .ready_desc    (ready_desc),
    .points_ready  (points_ready),
    .frame_start   (frame_start),
    .frame_take    (frame_take),
    .frame_release (frame_release),
    .tbl_req       (tbl_map_req),
    .tbl_addr      (tbl_map_addr),
    .tbl_gnt       (tbl_map_gnt),
    .tbl_rvalid    (tbl_map_rvalid),
    .tbl_rdata     (tbl_map_rdata),
    .fb_req        (fb_out_req),
    .fb_half       (fb_out_half),
    .fb_addr       (fb_out_addr),
    .fb_rdata      (fb_out_rdata),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_i         (sym_i),
    .sym_q         (sym_q)
  );

  pl_framer u_pl_framer (
    .clk          (core_clk),
    .rst          (core_rst),
    .pl_cfg       (pl_cfg),
    .ready_valid  (ready_valid),
    .ready_desc   (ready_desc),
    .frame_start  (frame_start),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .frame_sent   (frame_sent),
    .dummy_sent   (dummy_sent),
    .shaper_i     (shaper_i),
    .shaper_q     (shaper_q),
    .shaper_sof   (shaper_sof),
    .shaper_sosf  (shaper_sosf),
    .shaper_valid (shaper_valid),
    .shaper_ready (shaper_ready)
  );

endmodule
