// Band blend stage
module mctf_blend (
  input                clk,
  input                rst_n,
  input                start,
  input        [1:0]   slot,
  input        [6:0]   tx,
  input        [6:0]   ty,
  input                w0_buf,
  input                fstart,
  input  signed [7:0]  v0x,
  input  signed [7:0]  v0y,
  input  signed [1:0]  e0x,
  input  signed [1:0]  e0y,
  input        [325:0] cfg,
  input        [4:0]   wb_rects,
  output       [31:0]  m_pix_tdata,
  output       [1:0]   m_pix_tuser,
  output               m_pix_tlast,
  output               m_pix_tvalid,
  input                m_pix_tready,
  output reg           done,
  output               c0y_req,
  output               c0y_we,
  output       [7:0]   c0y_addr,
  output       [127:0] c0y_wdata,
  input                c0y_gnt,
  input                c0y_rvalid,
  input        [127:0] c0y_rdata,
  output               c0c_req,
  output               c0c_we,
  output       [7:0]   c0c_addr,
  output       [127:0] c0c_wdata,
  input                c0c_gnt,
  input                c0c_rvalid,
  input        [127:0] c0c_rdata,
  output               c1_req,
  output               c1_we,
  output       [7:0]   c1_addr,
  output       [63:0]  c1_wdata,
  input                c1_gnt,
  input                c1_rvalid,
  input        [63:0]  c1_rdata,
  output               l2_req,
  output               l2_we,
  output       [7:0]   l2_addr,
  output       [63:0]  l2_wdata,
  input                l2_gnt,
  input                l2_rvalid,
  input        [63:0]  l2_rdata,
  output               h1_req,
  output               h1_we,
  output       [7:0]   h1_addr,
  output       [63:0]  h1_wdata,
  input                h1_gnt,
  input                h1_rvalid,
  input        [63:0]  h1_rdata,
  output               h0y_req,
  output               h0y_we,
  output       [7:0]   h0y_addr,
  output       [127:0] h0y_wdata,
  input                h0y_gnt,
  input                h0y_rvalid,
  input        [127:0] h0y_rdata,
  output               h0c_req,
  output               h0c_we,
  output       [7:0]   h0c_addr,
  output       [127:0] h0c_wdata,
  input                h0c_gnt,
  input                h0c_rvalid,
  input        [127:0] h0c_rdata,
  output reg           level1_written,
  input                port_clk,
  input                port_clk_en,
  input                port_rst_n
);

  localparam RESULT_DEPTH = 10;
  localparam TOTAL = 11'd1344;

  // Predict every band from history
  wire [1:0]   luma_interp_level;
  wire         luma_interp_req;
  wire [7:0]   luma_interp_addr;
  wire         luma_interp_gnt;
  wire         luma_interp_rvalid;
  wire [127:0] luma_interp_rdata;
  wire         luma_prediction_valid;
  wire [11:0]  luma_prediction;
  wire [1:0]   chroma_interp_level;
  wire         chroma_interp_req;
  wire [7:0]   chroma_interp_addr;
  wire         chroma_interp_gnt;
  wire         chroma_interp_rvalid;
  wire [127:0] chroma_interp_rdata;
  wire         chroma_prediction_valid;
  wire [11:0]  chroma_prediction;
  wire         issue;

  mctf_interp #(.CHROMA(0)) u_interp_luma (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .ready({wb_rects[0], wb_rects[2], 1'b1}),
    .buffer(w0_buf),
    .v0x(v0x),
    .v0y(v0y),
    .e0x(e0x),
    .e0y(e0y),
    .level(luma_interp_level),
    .mem_req(luma_interp_req),
    .mem_addr(luma_interp_addr),
    .mem_gnt(luma_interp_gnt),
    .mem_rvalid(luma_interp_rvalid),
    .mem_rdata(luma_interp_rdata),
    .prediction_valid(luma_prediction_valid),
    .prediction(luma_prediction),
    .prediction_take(issue)
  );

  mctf_interp #(.CHROMA(1)) u_interp_chroma (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .ready({wb_rects[1], wb_rects[3], wb_rects[4]}),
    .buffer(w0_buf),
    .v0x(v0x),
    .v0y(v0y),
    .e0x(e0x),
    .e0y(e0y),
    .level(chroma_interp_level),
    .mem_req(chroma_interp_req),
    .mem_addr(chroma_interp_addr),
    .mem_gnt(chroma_interp_gnt),
    .mem_rvalid(chroma_interp_rvalid),
    .mem_rdata(chroma_interp_rdata),
    .prediction_valid(chroma_prediction_valid),
    .prediction(chroma_prediction),
    .prediction_take(issue)
  );

  // Count issued samples through the three levels
  reg  [10:0] issued;
  wire        level2 = (issued < 11'd64);
  wire        level1 = !level2 && (issued < 11'd320);
  wire [1:0]  issue_level = level2 ? 2'd2 : (level1 ? 2'd1 : 2'd0);

  // Generate the current bands
  wire [1:0]   luma_stream_level;
  wire         luma_stream_req;
  wire [7:0]   luma_stream_addr;
  wire         luma_stream_gnt;
  wire         luma_stream_rvalid;
  wire [127:0] luma_stream_rdata;
  wire [1:0]   luma_rows_level;
  wire         luma_rows_req;
  wire [7:0]   luma_rows_addr;
  wire         luma_rows_gnt;
  wire         luma_rows_rvalid;
  wire [63:0]  luma_rows_rdata;
  wire         luma_current_valid;
  wire [11:0]  luma_current;
  wire [1:0]   chroma_stream_level;
  wire         chroma_stream_req;
  wire [7:0]   chroma_stream_addr;
  wire         chroma_stream_gnt;
  wire         chroma_stream_rvalid;
  wire [127:0] chroma_stream_rdata;
  wire [1:0]   chroma_rows_level;
  wire         chroma_rows_req;
  wire [7:0]   chroma_rows_addr;
  wire         chroma_rows_gnt;
  wire         chroma_rows_rvalid;
  wire [63:0]  chroma_rows_rdata;
  wire         chroma_current_valid;
  wire [11:0]  chroma_current;

  mctf_blend_lap #(.CHROMA(0)) u_lap_luma (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .slot(slot),
    .stream_level(luma_stream_level),
    .stream_req(luma_stream_req),
    .stream_addr(luma_stream_addr),
    .stream_gnt(luma_stream_gnt),
    .stream_rvalid(luma_stream_rvalid),
    .stream_rdata(luma_stream_rdata),
    .rows_level(luma_rows_level),
    .rows_req(luma_rows_req),
    .rows_addr(luma_rows_addr),
    .rows_gnt(luma_rows_gnt),
    .rows_rvalid(luma_rows_rvalid),
    .rows_rdata(luma_rows_rdata),
    .current_valid(luma_current_valid),
    .current(luma_current),
    .current_take(issue)
  );

  mctf_blend_lap #(.CHROMA(1)) u_lap_chroma (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .slot(slot),
    .stream_level(chroma_stream_level),
    .stream_req(chroma_stream_req),
    .stream_addr(chroma_stream_addr),
    .stream_gnt(chroma_stream_gnt),
    .stream_rvalid(chroma_stream_rvalid),
    .stream_rdata(chroma_stream_rdata),
    .rows_level(chroma_rows_level),
    .rows_req(chroma_rows_req),
    .rows_addr(chroma_rows_addr),
    .rows_gnt(chroma_rows_gnt),
    .rows_rvalid(chroma_rows_rvalid),
    .rows_rdata(chroma_rows_rdata),
    .current_valid(chroma_current_valid),
    .current(chroma_current),
    .current_take(issue)
  );

  // Read the finest current level
  assign c0y_req = luma_stream_req && (luma_stream_level == 2'd0);
  assign c0y_we = 1'b0;
  assign c0y_addr = luma_stream_addr;
  assign c0y_wdata = 128'd0;
  assign c0c_req = chroma_stream_req && (chroma_stream_level == 2'd0);
  assign c0c_we = 1'b0;
  assign c0c_addr = chroma_stream_addr;
  assign c0c_wdata = 128'd0;

  // Issue one sample pair a cycle while the result queue has room
  // The reservation counts the samples in the lanes as well as the queued ones, so a stalled
  // writer or output never overflows the queue.
  reg  [3:0] reserved;
  wire       queue_pop;

  assign issue = (issued != TOTAL) && luma_current_valid && chroma_current_valid && luma_prediction_valid && chroma_prediction_valid && (reserved < RESULT_DEPTH);

  always @(posedge clk) begin
    if (!rst_n) begin
      issued <= TOTAL;
      reserved <= 4'd0;
    end else begin
      if (start) begin
        issued <= 11'd0;
      end else if (issue) begin
        issued <= issued + 1'b1;
      end
      reserved <= reserved + issue - queue_pop;
    end
  end

  // Blend both lanes (inverse noise index 2 * level + chroma)
  wire [7:0]   luma_noise = cfg[256 + 16 * issue_level +: 8];
  wire [7:0]   chroma_noise = cfg[264 + 16 * issue_level +: 8];
  wire         passthrough = cfg[305] || !cfg[304];
  wire         chroma_passthrough = passthrough | cfg[320];
  wire         luma_new_valid;
  wire [11:0]  luma_new;
  wire [11:0]  chroma_new;

  mctf_blend_lane u_lane_luma (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .current(luma_current),
    .predicted(luma_prediction),
    .noise(luma_noise),
    .passthrough(passthrough),
    .gate(cfg[255:0]),
    .out_valid(luma_new_valid),
    .out_data(luma_new)
  );

  mctf_blend_lane u_lane_chroma (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .current(chroma_current),
    .predicted(chroma_prediction),
    .noise(chroma_noise),
    .passthrough(chroma_passthrough),
    .gate(cfg[255:0]),
    .out_valid(),
    .out_data(chroma_new)
  );

  // Queue the new samples for the writers and the synthesis
  wire [23:0] queue_head;
  wire [4:0]  queue_count;

  mctf_blend_fifo #(.WIDTH(24), .DEPTH(RESULT_DEPTH), .INDEX_BITS(4)) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .push(luma_new_valid),
    .push_data({chroma_new, luma_new}),
    .pop(queue_pop),
    .head(queue_head),
    .count(queue_count)
  );

  // Write the new bands
  wire         luma_accept;
  wire [1:0]   luma_band;
  wire [1:0]   luma_target;
  wire         luma_write_req;
  wire [7:0]   luma_write_addr;
  wire [127:0] luma_write_data;
  wire         luma_write_gnt;
  wire [1:0]   luma_written_band;
  wire [7:0]   luma_written;
  wire         luma_finished;
  wire         chroma_accept;
  wire [1:0]   chroma_band;
  wire [1:0]   chroma_target;
  wire         chroma_write_req;
  wire [7:0]   chroma_write_addr;
  wire [127:0] chroma_write_data;
  wire         chroma_write_gnt;
  wire [1:0]   chroma_written_band;
  wire [7:0]   chroma_written;
  wire         chroma_finished;
  wire         synthesis_accept;
  wire         level0_head = (luma_band == 2'd0);

  assign queue_pop = (queue_count != 5'd0) && luma_accept && chroma_accept && (!level0_head || synthesis_accept);

  mctf_blend_writer #(.CHROMA(0)) u_writer_luma (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .w0_buf(w0_buf),
    .sample_valid(queue_pop),
    .sample(queue_head[11:0]),
    .accept(luma_accept),
    .band(luma_band),
    .target(luma_target),
    .mem_req(luma_write_req),
    .mem_addr(luma_write_addr),
    .mem_wdata(luma_write_data),
    .mem_gnt(luma_write_gnt),
    .written_band(luma_written_band),
    .written(luma_written),
    .finished(luma_finished)
  );

  mctf_blend_writer #(.CHROMA(1)) u_writer_chroma (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .w0_buf(w0_buf),
    .sample_valid(queue_pop),
    .sample(queue_head[23:12]),
    .accept(chroma_accept),
    .band(chroma_band),
    .target(chroma_target),
    .mem_req(chroma_write_req),
    .mem_addr(chroma_write_addr),
    .mem_wdata(chroma_write_data),
    .mem_gnt(chroma_write_gnt),
    .written_band(chroma_written_band),
    .written(chroma_written),
    .finished(chroma_finished)
  );

  // Let the synthesis read back only words already written
  function [7:0] limit;
    input [1:0] band;
    input [1:0] written_band;
    input [7:0] written;
    begin
      if (written_band > band) begin
        limit = 8'd0;
      end else if (written_band == band) begin
        limit = written;
      end else begin
        limit = 8'hFF;
      end
    end
  endfunction

  wire [7:0] n2y_limit = limit(2'd2, luma_written_band, luma_written);
  wire [7:0] n2c_limit = limit(2'd2, chroma_written_band, chroma_written);
  wire [7:0] n1y_limit = limit(2'd1, luma_written_band, luma_written);
  wire [7:0] n1c_limit = limit(2'd1, chroma_written_band, chroma_written);

  // Rebuild the tile and send it
  wire        synthesis_l2_req;
  wire [7:0]  synthesis_l2_addr;
  wire        synthesis_l2_gnt;
  wire        synthesis_l2_rvalid;
  wire        synthesis_h1_req;
  wire [7:0]  synthesis_h1_addr;
  wire        synthesis_h1_gnt;
  wire        synthesis_h1_rvalid;
  wire        synthesis_finished;

  mctf_synthesis u_synthesis (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .fstart(fstart),
    .accept(synthesis_accept),
    .push(queue_pop && level0_head),
    .new_luma(queue_head[11:0]),
    .new_chroma(queue_head[23:12]),
    .n2y_limit(n2y_limit),
    .n2c_limit(n2c_limit),
    .n1y_limit(n1y_limit),
    .n1c_limit(n1c_limit),
    .l2_req(synthesis_l2_req),
    .l2_addr(synthesis_l2_addr),
    .l2_gnt(synthesis_l2_gnt),
    .l2_rvalid(synthesis_l2_rvalid),
    .l2_rdata(l2_rdata),
    .h1_req(synthesis_h1_req),
    .h1_addr(synthesis_h1_addr),
    .h1_gnt(synthesis_h1_gnt),
    .h1_rvalid(synthesis_h1_rvalid),
    .h1_rdata(h1_rdata),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready),
    .finished(synthesis_finished),
    .port_clk(port_clk),
    .port_clk_en(port_clk_en),
    .port_rst_n(port_rst_n)
  );

  // Share u_cur1
  wire [3:0] c1_gnts;
  wire [3:0] c1_rvalids;

  mctf_blend_mux #(.N(4), .W(64)) u_c1_mux (
    .clk(clk),
    .rst_n(rst_n),
    .client_req({chroma_rows_req && (chroma_rows_level == 2'd0),
                 luma_rows_req && (luma_rows_level == 2'd0),
                 chroma_stream_req && (chroma_stream_level == 2'd1),
                 luma_stream_req && (luma_stream_level == 2'd1)}),
    .client_we(4'b0000),
    .client_addr({chroma_rows_addr, luma_rows_addr, chroma_stream_addr, luma_stream_addr}),
    .client_wdata(256'd0),
    .client_gnt(c1_gnts),
    .client_rvalid(c1_rvalids),
    .mem_req(c1_req),
    .mem_we(c1_we),
    .mem_addr(c1_addr),
    .mem_wdata(c1_wdata),
    .mem_gnt(c1_gnt),
    .mem_rvalid(c1_rvalid)
  );

  // Share u_lvl2
  wire       luma_interp_l2 = (luma_interp_level == 2'd2);
  wire       chroma_interp_l2 = (chroma_interp_level == 2'd2);
  wire       luma_write_l2 = (luma_target == 2'd2);
  wire       chroma_write_l2 = (chroma_target == 2'd2);
  wire [8:0] l2_gnts;
  wire [8:0] l2_rvalids;

  mctf_blend_mux #(.N(9), .W(64)) u_l2_mux (
    .clk(clk),
    .rst_n(rst_n),
    .client_req({synthesis_l2_req,
                 chroma_rows_req && (chroma_rows_level == 2'd1),
                 luma_rows_req && (luma_rows_level == 2'd1),
                 chroma_write_req && chroma_write_l2,
                 luma_write_req && luma_write_l2,
                 chroma_stream_req && (chroma_stream_level == 2'd2),
                 luma_stream_req && (luma_stream_level == 2'd2),
                 chroma_interp_req && chroma_interp_l2,
                 luma_interp_req && luma_interp_l2}),
    .client_we(9'b000110000),
    .client_addr({synthesis_l2_addr,
                  chroma_rows_addr,
                  luma_rows_addr,
                  chroma_write_addr,
                  luma_write_addr,
                  chroma_stream_addr,
                  luma_stream_addr,
                  chroma_interp_addr,
                  luma_interp_addr}),
    .client_wdata({192'd0, chroma_write_data[63:0], luma_write_data[63:0], 256'd0}),
    .client_gnt(l2_gnts),
    .client_rvalid(l2_rvalids),
    .mem_req(l2_req),
    .mem_we(l2_we),
    .mem_addr(l2_addr),
    .mem_wdata(l2_wdata),
    .mem_gnt(l2_gnt),
    .mem_rvalid(l2_rvalid)
  );

  assign synthesis_l2_gnt = l2_gnts[8];
  assign synthesis_l2_rvalid = l2_rvalids[8];

  // Share u_hist1
  wire       luma_interp_h1 = (luma_interp_level == 2'd1);
  wire       chroma_interp_h1 = (chroma_interp_level == 2'd1);
  wire       luma_write_h1 = (luma_target == 2'd1);
  wire       chroma_write_h1 = (chroma_target == 2'd1);
  wire [4:0] h1_gnts;
  wire [4:0] h1_rvalids;

  mctf_blend_mux #(.N(5), .W(64)) u_h1_mux (
    .clk(clk),
    .rst_n(rst_n),
    .client_req({synthesis_h1_req,
                 chroma_write_req && chroma_write_h1,
                 luma_write_req && luma_write_h1,
                 chroma_interp_req && chroma_interp_h1,
                 luma_interp_req && luma_interp_h1}),
    .client_we(5'b01100),
    .client_addr({synthesis_h1_addr,
                  chroma_write_addr,
                  luma_write_addr,
                  chroma_interp_addr,
                  luma_interp_addr}),
    .client_wdata({64'd0, chroma_write_data[63:0], luma_write_data[63:0], 128'd0}),
    .client_gnt(h1_gnts),
    .client_rvalid(h1_rvalids),
    .mem_req(h1_req),
    .mem_we(h1_we),
    .mem_addr(h1_addr),
    .mem_wdata(h1_wdata),
    .mem_gnt(h1_gnt),
    .mem_rvalid(h1_rvalid)
  );

  assign synthesis_h1_gnt = h1_gnts[4];
  assign synthesis_h1_rvalid = h1_rvalids[4];

  // Share u_hist0_y and u_hist0_c
  wire [1:0] h0y_gnts;
  wire [1:0] h0y_rvalids;
  wire [1:0] h0c_gnts;
  wire [1:0] h0c_rvalids;

  mctf_blend_mux #(.N(2), .W(128)) u_h0y_mux (
    .clk(clk),
    .rst_n(rst_n),
    .client_req({luma_write_req && (luma_target == 2'd0), luma_interp_req && (luma_interp_level == 2'd0)}),
    .client_we(2'b10),
    .client_addr({luma_write_addr, luma_interp_addr}),
    .client_wdata({luma_write_data, 128'd0}),
    .client_gnt(h0y_gnts),
    .client_rvalid(h0y_rvalids),
    .mem_req(h0y_req),
    .mem_we(h0y_we),
    .mem_addr(h0y_addr),
    .mem_wdata(h0y_wdata),
    .mem_gnt(h0y_gnt),
    .mem_rvalid(h0y_rvalid)
  );

  mctf_blend_mux #(.N(2), .W(128)) u_h0c_mux (
    .clk(clk),
    .rst_n(rst_n),
    .client_req({chroma_write_req && (chroma_target == 2'd0), chroma_interp_req && (chroma_interp_level == 2'd0)}),
    .client_we(2'b10),
    .client_addr({chroma_write_addr, chroma_interp_addr}),
    .client_wdata({chroma_write_data, 128'd0}),
    .client_gnt(h0c_gnts),
    .client_rvalid(h0c_rvalids),
    .mem_req(h0c_req),
    .mem_we(h0c_we),
    .mem_addr(h0c_addr),
    .mem_wdata(h0c_wdata),
    .mem_gnt(h0c_gnt),
    .mem_rvalid(h0c_rvalid)
  );

  // Route grants and read data to the current band readers
  assign luma_stream_gnt = l2_gnts[2] || c1_gnts[0] || c0y_gnt;
  assign luma_stream_rvalid = l2_rvalids[2] || c1_rvalids[0] || c0y_rvalid;
  assign luma_stream_rdata = (luma_stream_level == 2'd2) ? {64'd0, l2_rdata} : ((luma_stream_level == 2'd1) ? {64'd0, c1_rdata} : c0y_rdata);
  assign chroma_stream_gnt = l2_gnts[3] || c1_gnts[1] || c0c_gnt;
  assign chroma_stream_rvalid = l2_rvalids[3] || c1_rvalids[1] || c0c_rvalid;
  assign chroma_stream_rdata = (chroma_stream_level == 2'd2) ? {64'd0, l2_rdata} : ((chroma_stream_level == 2'd1) ? {64'd0, c1_rdata} : c0c_rdata);
  assign luma_rows_gnt = l2_gnts[6] || c1_gnts[2];
  assign luma_rows_rvalid = l2_rvalids[6] || c1_rvalids[2];
  assign luma_rows_rdata = (luma_rows_level == 2'd1) ? l2_rdata : c1_rdata;
  assign chroma_rows_gnt = l2_gnts[7] || c1_gnts[3];
  assign chroma_rows_rvalid = l2_rvalids[7] || c1_rvalids[3];
  assign chroma_rows_rdata = (chroma_rows_level == 2'd1) ? l2_rdata : c1_rdata;

  // Route grants and read data to the interpolators and writers
  assign luma_interp_gnt = l2_gnts[0] || h1_gnts[0] || h0y_gnts[0];
  assign luma_interp_rvalid = l2_rvalids[0] || h1_rvalids[0] || h0y_rvalids[0];
  assign chroma_interp_gnt = l2_gnts[1] || h1_gnts[1] || h0c_gnts[0];
  assign chroma_interp_rvalid = l2_rvalids[1] || h1_rvalids[1] || h0c_rvalids[0];
  assign luma_interp_rdata = (luma_interp_level == 2'd2) ? {64'd0, l2_rdata} : ((luma_interp_level == 2'd1) ? {64'd0, h1_rdata} : h0y_rdata);
  assign chroma_interp_rdata = (chroma_interp_level == 2'd2) ? {64'd0, l2_rdata} : ((chroma_interp_level == 2'd1) ? {64'd0, h1_rdata} : h0c_rdata);
  assign luma_write_gnt = l2_gnts[4] || h1_gnts[2] || h0y_gnts[1];
  assign chroma_write_gnt = l2_gnts[5] || h1_gnts[3] || h0c_gnts[1];

  // Report the coarse bands once every level-2 and level-1 word is written
  // Writes go out in band order, so a writer on level 0 has finished level 1.
  wire luma_upper_written = (luma_written_band == 2'd0) || (luma_written_band == 2'd1 && luma_written == 8'd52);
  wire chroma_upper_written = (chroma_written_band == 2'd0) || (chroma_written_band == 2'd1 && chroma_written == 8'd52);
  reg  upper_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
      level1_written <= 1'b0;
    end else begin
      level1_written <= 1'b0;
      if (start) begin
        upper_pending <= 1'b1;
      end else if (upper_pending && luma_upper_written && chroma_upper_written) begin
        upper_pending <= 1'b0;
        level1_written <= 1'b1;
      end
    end
  end

  // Finish once the tile is sent and every new word is written
  reg active;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
      end else if (active && synthesis_finished && luma_finished && chroma_finished) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
