// Blend clock gate against the scheduler and write-back

module sched_blend_gate #(
  parameter SAD_ELEMS = 8
) (
  input           rst_n_in,
  input           blend_finish_in,
  input           pix_valid_in,
  input           pix_first_in,
  input           pix_last_in,
  input           pix_fstart_in,
  input           analysis_done_in,
  input           motion_req_w1_in,
  input           motion_req_w0_in,
  input           motion_done_in,
  input           blend_upper_in,
  input           flushed_in,
  input           m_hist_tready_in,
  input           hist_tx_l2_gnt_in,
  input           hist_tx_l2_rvalid_in,
  input           hist_tx_h1_gnt_in,
  input           hist_tx_h1_rvalid_in,
  input           hist_tx_h0y_gnt_in,
  input           hist_tx_h0y_rvalid_in,
  input           hist_tx_h0c_gnt_in,
  input           hist_tx_h0c_rvalid_in,
  input [325:0]   cfg_w,
  input [7:0]     v0x,
  input [7:0]     v0y,
  input [1:0]     e0x,
  input [1:0]     e0y,
  input [7:0]     c1x,
  input [7:0]     c1y,
  input [7:0]     c0x,
  input [7:0]     c0y,
  input [63:0]    lvl2_rdata,
  input [63:0]    hist1_rdata,
  input [127:0]   hist0_y_rdata,
  input [127:0]   hist0_c_rdata
);

  // Drive the clock from the formal time step
  wire clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Change the control inputs only at falling edges
  reg rst_n;
  reg blend_finish;
  reg pix_valid_held;
  reg pix_first_held;
  reg pix_last_held;
  reg pix_fstart_held;
  reg analysis_done_held;
  reg motion_req_w1_held;
  reg motion_req_w0_held;
  reg motion_done_held;
  reg blend_upper;
  reg flushed_held;
  reg m_hist_tready_held;
  reg hist_tx_l2_gnt_held;
  reg hist_tx_l2_rvalid_held;
  reg hist_tx_h1_gnt_held;
  reg hist_tx_h1_rvalid_held;
  reg hist_tx_h0y_gnt_held;
  reg hist_tx_h0y_rvalid_held;
  reg hist_tx_h0c_gnt_held;
  reg hist_tx_h0c_rvalid_held;

  always @(negedge clk) begin
    rst_n <= rst_n_in;
    blend_finish <= blend_finish_in;
    pix_valid_held <= pix_valid_in;
    pix_first_held <= pix_first_in;
    pix_last_held <= pix_last_in;
    pix_fstart_held <= pix_fstart_in;
    analysis_done_held <= analysis_done_in;
    motion_req_w1_held <= motion_req_w1_in;
    motion_req_w0_held <= motion_req_w0_in;
    motion_done_held <= motion_done_in;
    blend_upper <= blend_upper_in;
    flushed_held <= flushed_in;
    m_hist_tready_held <= m_hist_tready_in;
    hist_tx_l2_gnt_held <= hist_tx_l2_gnt_in;
    hist_tx_l2_rvalid_held <= hist_tx_l2_rvalid_in;
    hist_tx_h1_gnt_held <= hist_tx_h1_gnt_in;
    hist_tx_h1_rvalid_held <= hist_tx_h1_rvalid_in;
    hist_tx_h0y_gnt_held <= hist_tx_h0y_gnt_in;
    hist_tx_h0y_rvalid_held <= hist_tx_h0y_rvalid_in;
    hist_tx_h0c_gnt_held <= hist_tx_h0c_gnt_in;
    hist_tx_h0c_rvalid_held <= hist_tx_h0c_rvalid_in;
  end

  wire pix_valid = pix_valid_held;
  wire pix_first = pix_first_held;
  wire pix_last = pix_last_held;
  wire pix_fstart = pix_fstart_held;
  wire analysis_done = analysis_done_held;
  wire motion_req_w1 = motion_req_w1_held;
  wire motion_req_w0 = motion_req_w0_held;
  wire motion_done = motion_done_held;
  wire blend_level1_written;
  wire flushed = flushed_held;
  wire m_hist_tready = m_hist_tready_held;
  wire hist_tx_l2_rvalid = hist_tx_l2_rvalid_held;
  wire hist_tx_h1_rvalid = hist_tx_h1_rvalid_held;
  wire hist_tx_h0y_rvalid = hist_tx_h0y_rvalid_held;
  wire hist_tx_h0c_rvalid = hist_tx_h0c_rvalid_held;

  // Connect the scheduler and the request unit as the top level does
  wire ingest_open;
  wire [1:0] ingest_slot;
  wire motion_start;
  wire [1:0] m_slot;
  wire [6:0] m_tx;
  wire [6:0] m_ty;
  wire m_buf;
  wire m_parity;
  wire [15:0] m_tidx;
  wire [6:0] m_width;
  wire [6:0] m_height;
  wire blend_start;
  wire [1:0] b_slot;
  wire [6:0] b_tx;
  wire [6:0] b_ty;
  wire b_buf;
  wire b_parity;
  wire b_fstart;
  wire [15:0] b_tidx;
  wire [6:0] b_width;
  wire [6:0] b_height;
  wire [7:0] b_v0x;
  wire [7:0] b_v0y;
  wire [1:0] b_e0x;
  wire [1:0] b_e0y;
  wire [325:0] cfg_b;
  wire req_w2;
  wire [6:0] w2_tx;
  wire [6:0] w2_ty;
  wire w2_parity;
  wire [15:0] w2_tidx;
  wire [6:0] w2_width;
  wire [6:0] w2_height;
  wire wr_back;
  wire wr_back_level0;
  wire analysis_en;
  wire motion_en;
  wire blend_en;
  wire hist_en;
  wire [255:0] m_hist_tdata;
  wire [3:0] m_hist_tuser;
  wire m_hist_tlast;
  wire m_hist_tvalid;
  wire wr_back_done;
  wire sent_valid;
  wire [2:0] sent_kind;
  wire sent_buf;
  wire hist_tx_l2_req;
  wire hist_tx_l2_we;
  wire [7:0] hist_tx_l2_addr;
  wire [63:0] hist_tx_l2_wdata;
  wire hist_tx_h1_req;
  wire hist_tx_h1_we;
  wire [7:0] hist_tx_h1_addr;
  wire [63:0] hist_tx_h1_wdata;
  wire hist_tx_h0y_req;
  wire hist_tx_h0y_we;
  wire [7:0] hist_tx_h0y_addr;
  wire [127:0] hist_tx_h0y_wdata;
  wire hist_tx_h0c_req;
  wire hist_tx_h0c_we;
  wire [7:0] hist_tx_h0c_addr;
  wire [127:0] hist_tx_h0c_wdata;

  // Grant only a request
  wire hist_tx_l2_gnt = hist_tx_l2_gnt_held && hist_tx_l2_req;
  wire hist_tx_h1_gnt = hist_tx_h1_gnt_held && hist_tx_h1_req;
  wire hist_tx_h0y_gnt = hist_tx_h0y_gnt_held && hist_tx_h0y_req;
  wire hist_tx_h0c_gnt = hist_tx_h0c_gnt_held && hist_tx_h0c_req;

  wire blend_done;
  wire blend_clk;
  wire hist_tx_clk;
  reg  rst_q = 1'b0;
  reg  gate_reset = 1'b0;

  always @(posedge clk) begin
    rst_q <= rst_n;
    gate_reset <= !rst_n;
  end

  wire blend_gate_en = blend_en | gate_reset;
  wire hist_gate_en = hist_en | gate_reset;

  mctf_clkgate u_gate_blend (
    .clk     (clk),
    .en      (blend_gate_en),
    .test_en (1'b0),
    .gclk    (blend_clk)
  );

  mctf_clkgate u_gate_hist_tx (
    .clk     (clk),
    .en      (hist_gate_en),
    .test_en (1'b0),
    .gclk    (hist_tx_clk)
  );

  mctf_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_q),
    .pix_valid     (pix_valid),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_fstart    (pix_fstart),
    .cfg_w         (cfg_w),
    .open          (ingest_open),
    .analysis_done (analysis_done),
    .ingest_slot   (ingest_slot),
    .motion_req_w1 (motion_req_w1),
    .motion_req_w0 (motion_req_w0),
    .motion_done   (motion_done),
    .motion_v0x    (v0x),
    .motion_v0y    (v0y),
    .motion_e0x    (e0x),
    .motion_e0y    (e0y),
    .motion_start  (motion_start),
    .m_slot        (m_slot),
    .m_tx          (m_tx),
    .m_ty          (m_ty),
    .m_buf         (m_buf),
    .m_parity      (m_parity),
    .m_tidx        (m_tidx),
    .m_width       (m_width),
    .m_height      (m_height),
    .blend_level1_written (blend_level1_written),
    .blend_done    (blend_done),
    .blend_start   (blend_start),
    .b_slot        (b_slot),
    .b_tx          (b_tx),
    .b_ty          (b_ty),
    .b_buf         (b_buf),
    .b_parity      (b_parity),
    .b_fstart      (b_fstart),
    .b_tidx        (b_tidx),
    .b_width       (b_width),
    .b_height      (b_height),
    .b_v0x         (b_v0x),
    .b_v0y         (b_v0y),
    .b_e0x         (b_e0x),
    .b_e0y         (b_e0y),
    .cfg_b         (cfg_b),
    .flushed       (flushed),
    .wr_back_done  (wr_back_done),
    .req_w2        (req_w2),
    .w2_tx         (w2_tx),
    .w2_ty         (w2_ty),
    .w2_parity     (w2_parity),
    .w2_tidx       (w2_tidx),
    .w2_width      (w2_width),
    .w2_height     (w2_height),
    .wr_back       (wr_back),
    .wr_back_level0 (wr_back_level0),
    .analysis_en   (analysis_en),
    .motion_en     (motion_en),
    .blend_en      (blend_en),
    .hist_en       (hist_en)
  );

  mctf_hist_tx #(
    .SAD_ELEMS (SAD_ELEMS)
  ) u_hist_tx (
    .clk            (hist_tx_clk),
    .rst_n          (rst_q),
    .m_hist_tdata   (m_hist_tdata),
    .m_hist_tuser   (m_hist_tuser),
    .m_hist_tlast   (m_hist_tlast),
    .m_hist_tvalid  (m_hist_tvalid),
    .m_hist_tready  (m_hist_tready),
    .flushed        (flushed),
    .req_w2         (req_w2),
    .w2_tx          (w2_tx),
    .w2_ty          (w2_ty),
    .w2_parity      (w2_parity),
    .w2_tidx        (w2_tidx),
    .w2_width       (w2_width),
    .w2_height      (w2_height),
    .req_w1         (motion_req_w1),
    .c1x            (c1x),
    .c1y            (c1y),
    .req_w0         (motion_req_w0),
    .c0x            (c0x),
    .c0y            (c0y),
    .m_tx           (m_tx),
    .m_ty           (m_ty),
    .m_parity       (m_parity),
    .m_tidx         (m_tidx),
    .m_width        (m_width),
    .m_height       (m_height),
    .m_buf          (m_buf),
    .req_wb         (blend_start),
    .v0x            (b_v0x),
    .v0y            (b_v0y),
    .wr_back        (wr_back),
    .b_tx           (b_tx),
    .b_ty           (b_ty),
    .b_parity       (b_parity),
    .b_tidx         (b_tidx),
    .b_width        (b_width),
    .b_height       (b_height),
    .b_buf          (b_buf),
    .wr_back_done   (wr_back_done),
    .sent_valid     (sent_valid),
    .sent_kind      (sent_kind),
    .sent_buf       (sent_buf),
    .l2_req     (hist_tx_l2_req),
    .l2_we      (hist_tx_l2_we),
    .l2_addr    (hist_tx_l2_addr),
    .l2_wdata   (hist_tx_l2_wdata),
    .l2_gnt     (hist_tx_l2_gnt),
    .l2_rvalid  (hist_tx_l2_rvalid),
    .l2_rdata   (lvl2_rdata),
    .h1_req     (hist_tx_h1_req),
    .h1_we      (hist_tx_h1_we),
    .h1_addr    (hist_tx_h1_addr),
    .h1_wdata   (hist_tx_h1_wdata),
    .h1_gnt     (hist_tx_h1_gnt),
    .h1_rvalid  (hist_tx_h1_rvalid),
    .h1_rdata   (hist1_rdata),
    .h0y_req    (hist_tx_h0y_req),
    .h0y_we     (hist_tx_h0y_we),
    .h0y_addr   (hist_tx_h0y_addr),
    .h0y_wdata  (hist_tx_h0y_wdata),
    .h0y_gnt    (hist_tx_h0y_gnt),
    .h0y_rvalid (hist_tx_h0y_rvalid),
    .h0y_rdata  (hist0_y_rdata),
    .h0c_req    (hist_tx_h0c_req),
    .h0c_we     (hist_tx_h0c_we),
    .h0c_addr   (hist_tx_h0c_addr),
    .h0c_wdata  (hist_tx_h0c_wdata),
    .h0c_gnt    (hist_tx_h0c_gnt),
    .h0c_rvalid (hist_tx_h0c_rvalid),
    .h0c_rdata  (hist0_c_rdata),
    .wr_back_level0 (wr_back_level0),
    .port_clk       (clk),
    .port_clk_en    (hist_gate_en),
    .port_rst_n     (rst_n)
  );

  // Finish the blend and its coarse bands at any time after the start
  // These registers follow mctf_blend's done and level1_written, with free conditions.
  reg active;
  reg done;
  reg upper_pending;
  reg level1_written;

  always @(posedge blend_clk) begin
    if (!rst_q) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (blend_start) begin
        active <= 1'b1;
      end else if (active && blend_finish) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always @(posedge blend_clk) begin
    if (!rst_q) begin
      upper_pending <= 1'b0;
      level1_written <= 1'b0;
    end else begin
      level1_written <= 1'b0;
      if (blend_start) begin
        upper_pending <= 1'b1;
      end else if (upper_pending && blend_upper) begin
        upper_pending <= 1'b0;
        level1_written <= 1'b1;
      end
    end
  end

  assign blend_done = done;
  assign blend_level1_written = level1_written;

  // Start with four cycles of reset
  reg [2:0] cycles = 3'd0;

  always @(posedge clk) begin
    if (cycles != 3'd7)
      cycles <= cycles + 3'd1;
  end

  always @(*) begin
    if (cycles < 3'd4)
      assume (!rst_n);
  end

  // Note a cycle of reset with every gate open
  reg reset_done = 1'b0;

  always @(posedge clk) begin
    if (gate_reset && !rst_q)
      reset_done <= 1'b1;
  end

  wire settled = reset_done && rst_q;

  // Note the gate enable, done and reset of the last cycle
  reg gate_before;
  reg done_before;
  reg reset_before;

  always @(posedge clk) begin
    gate_before <= blend_gate_en;
    done_before <= blend_done;
    reset_before <= gate_reset;
  end

  // Check that the blend gate closes only after done or reset
  always @(*) begin
    if (settled && gate_before && !blend_gate_en)
      assert (done_before || reset_before);
  end

  // Hold the write-back of level 0 until the BLEND tile is done
  // These invariants make the induction close.
  wire blend_running = u_sched.blend_full && !u_sched.blend_finished;
  wire blend_waiting = u_sched.blend_full && u_sched.blend_finished && !u_sched.blend_written;
  wire level0_busy = (u_hist_tx.send_band == 3'd4 || u_hist_tx.send_band == 3'd5) && (u_hist_tx.back_data || u_hist_tx.loaded_header || u_hist_tx.loaded_data || u_hist_tx.loaded_end);

  always @(*) begin
    if (settled) begin
      assert (!blend_running || !u_sched.blend_written);
      assert (!u_sched.blend_written || (u_sched.blend_full && u_sched.blend_finished && !u_hist_tx.level0_open));
      assert (!u_hist_tx.level0_open || blend_waiting);
      assert (!wr_back_level0 || blend_waiting);
      assert (!wr_back_done || blend_waiting);
      assert (!u_hist_tx.out_back_end || blend_waiting);
      assert (!level0_busy || blend_waiting);
      assert (!level0_busy || u_hist_tx.level0_open);
      assert (u_hist_tx.send_band <= 3'd6);
      assert (u_hist_tx.send_band != 3'd6 || !(u_hist_tx.back_active || u_hist_tx.back_data || u_hist_tx.loaded_header || u_hist_tx.loaded_data || u_hist_tx.loaded_end));
      assert (!u_hist_tx.loaded_end || u_hist_tx.loaded_data);
      assert (!u_hist_tx.out_back_end || (u_hist_tx.loaded_end && u_hist_tx.send_band == 3'd5) || !u_hist_tx.level0_open);
      assert (!wr_back_done || !u_hist_tx.level0_open);
      assert (!(u_hist_tx.loaded_header && u_hist_tx.loaded_data));
      assert (!(u_hist_tx.back_data || u_hist_tx.loaded_header || u_hist_tx.loaded_data) || u_hist_tx.back_active);
      assert (u_hist_tx.back_active ? u_hist_tx.send_band <= 3'd5 : (u_hist_tx.send_band == 3'd0 || u_hist_tx.send_band == 3'd6));
      assert (!blend_done || (blend_running && !u_sched.blend_written));
      assert (!active || blend_running);
      assert (!blend_running || active || blend_start || blend_done);
      assert (!blend_start || blend_running);
    end
  end

  // Check that the blend starts only while idle, and that its clock runs only with hist_rx's
  // The blend proofs in blend_tile.sv assume the first, and blend_chroma_finish also the second.
  always @(*) begin
    if (settled) begin
      assert (!blend_start || !active);
      assert (!blend_gate_en || hist_gate_en);
    end
  end

endmodule
