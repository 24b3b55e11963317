// Blend tile proofs

module blend_tile (
  input          clk,
  input          rst_n,
  input          start,
  input  [1:0]   slot,
  input  [6:0]   tx,
  input  [6:0]   ty,
  input          w0_buf,
  input          fstart,
  input  [7:0]   v0x,
  input  [7:0]   v0y,
  input  [1:0]   e0x,
  input  [1:0]   e0y,
  input  [325:0] cfg,
  input  [4:0]   wb_rects,
  input          m_pix_tready,
  input  [6:0]   gnt,
  input  [6:0]   rvalid,
  input  [127:0] c0y_rdata,
  input  [127:0] c0c_rdata,
  input  [63:0]  c1_rdata,
  input  [63:0]  l2_rdata,
  input  [63:0]  h1_rdata,
  input  [127:0] h0y_rdata,
  input  [127:0] h0c_rdata
);

  // Register the reset as the top level does
  // The units take rst_q, and the port registers take rst_n one edge earlier.
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  wire [6:0] req;
  wire [6:0] we;
  wire       done;

  mctf_blend u_blend (
    .clk(clk),
    .rst_n(rst_q),
    .start(start),
    .slot(slot),
    .tx(tx),
    .ty(ty),
    .w0_buf(w0_buf),
    .fstart(fstart),
    .v0x(v0x),
    .v0y(v0y),
    .e0x(e0x),
    .e0y(e0y),
    .cfg(cfg),
    .wb_rects(wb_rects),
    .m_pix_tdata(),
    .m_pix_tuser(),
    .m_pix_tlast(),
    .m_pix_tvalid(),
    .m_pix_tready(m_pix_tready),
    .done(done),
    .c0y_req(req[0]),
    .c0y_we(we[0]),
    .c0y_addr(),
    .c0y_wdata(),
    .c0y_gnt(gnt[0]),
    .c0y_rvalid(rvalid[0]),
    .c0y_rdata(c0y_rdata),
    .c0c_req(req[1]),
    .c0c_we(we[1]),
    .c0c_addr(),
    .c0c_wdata(),
    .c0c_gnt(gnt[1]),
    .c0c_rvalid(rvalid[1]),
    .c0c_rdata(c0c_rdata),
    .c1_req(req[2]),
    .c1_we(we[2]),
    .c1_addr(),
    .c1_wdata(),
    .c1_gnt(gnt[2]),
    .c1_rvalid(rvalid[2]),
    .c1_rdata(c1_rdata),
    .l2_req(req[3]),
    .l2_we(we[3]),
    .l2_addr(),
    .l2_wdata(),
    .l2_gnt(gnt[3]),
    .l2_rvalid(rvalid[3]),
    .l2_rdata(l2_rdata),
    .h1_req(req[4]),
    .h1_we(we[4]),
    .h1_addr(),
    .h1_wdata(),
    .h1_gnt(gnt[4]),
    .h1_rvalid(rvalid[4]),
    .h1_rdata(h1_rdata),
    .h0y_req(req[5]),
    .h0y_we(we[5]),
    .h0y_addr(),
    .h0y_wdata(),
    .h0y_gnt(gnt[5]),
    .h0y_rvalid(rvalid[5]),
    .h0y_rdata(h0y_rdata),
    .h0c_req(req[6]),
    .h0c_we(we[6]),
    .h0c_addr(),
    .h0c_wdata(),
    .h0c_gnt(gnt[6]),
    .h0c_rvalid(rvalid[6]),
    .h0c_rdata(h0c_rdata),
    .level1_written(),
    .port_clk(clk),
    .port_clk_en(1'b1),
    .port_rst_n(rst_n)
  );

  // Start from reset, or with FROM_STATE from any six cycles that meet the invariants
  // The FROM_STATE tasks run the induction step as a plain search, so that a bad input
  // gives a trace. Grants and read returns are left free, which also covers every stop of
  // the blend clock.
  reg initial_cycle = 1'b1;
  reg reset_done;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_q)
      reset_done <= 1'b1;
  end

`ifdef FROM_STATE
  reg [2:0] window_cycles = 3'd0;

  always @(posedge clk) begin
    if (window_cycles != 3'd6)
      window_cycles <= window_cycles + 3'd1;
  end

  wire window = (window_cycles != 3'd6);
  wire checked = 1'b1;
  `define HOLD(name, expr) begin if (window) begin name: assume (expr); end end
  `define CLAIM(name, expr) begin if (window) assume (expr); else begin name: assert (expr); end end
`else
  wire checked = !initial_cycle;
  `define HOLD(name, expr) begin name: assert (expr); end
  `define CLAIM(name, expr) begin name: assert (expr); end
`endif

  wire settled = checked && reset_done && rst_q;

  // Start only while idle, as sched_blend_gate proves for the scheduler
  always @(*) begin
`ifndef FROM_STATE
    if (initial_cycle)
      assume (!rst_n);
`endif
    assume (!start || !u_blend.active);
  end

  // Count the cycles since the last sample left the result queue
  reg [2:0] age;

  always @(posedge clk) begin
    if (!rst_q)
      age <= 3'd7;
    else if (u_blend.queue_pop)
      age <= 3'd1;
    else if (age != 3'd7)
      age <= age + 3'd1;
  end

  // Place the bands of a tile in sample order
  function [10:0] band_offset;
    input [1:0] which;
    begin
      case (which)
        2'd2: band_offset = 11'd0;
        2'd1: band_offset = 11'd64;
        2'd0: band_offset = 11'd320;
        default: band_offset = 11'd1344;
      endcase
    end
  endfunction

  function [10:0] band_samples;
    input [1:0] which;
    begin
      case (which)
        2'd2: band_samples = 11'd64;
        2'd1: band_samples = 11'd256;
        2'd0: band_samples = 11'd1024;
        default: band_samples = 11'd0;
      endcase
    end
  endfunction

  function [7:0] chroma_base;
    input [1:0] which;
    begin
      case (which)
        2'd2: chroma_base = 8'd195;
        2'd1: chroma_base = 8'd123;
        default: chroma_base = 8'd113;
      endcase
    end
  endfunction

  // Count the predictions that an interpolator has emitted
  function [10:0] interp_emitted;
    input [1:0] state;
    input [1:0] which;
    input [5:0] row;
    input [4:0] column;
    input       two_rows;
    reg   [10:0] rows_done;
    reg   [10:0] in_band;
    begin
      rows_done = {5'd0, row} - {10'd0, two_rows};
      if (two_rows && row == 6'd0)
        in_band = 11'd0;
      else
        in_band = (rows_done << (3'd5 - {1'b0, which})) + {6'd0, column};
      if (state == 2'd0)
        interp_emitted = 11'd1344;
      else if (state == 2'd3)
        interp_emitted = band_offset(which) + in_band;
      else
        interp_emitted = band_offset(which);
    end
  endfunction

  // Name the state of the writers and the synthesis
  wire [1:0]  band = u_blend.u_writer_luma.sample_band;
  wire [9:0]  index = u_blend.u_writer_luma.sample_index;
  wire        tail = (band == 2'd3);
  wire [10:0] written_position = band_offset(band) + {1'b0, index};

  wire [7:0]  lane_count = u_blend.u_lane_luma.valid[0] + u_blend.u_lane_luma.valid[1] +
                           u_blend.u_lane_luma.valid[2] + u_blend.u_lane_luma.valid[3] +
                           u_blend.u_lane_luma.valid[4] + u_blend.u_lane_luma.valid[5] +
                           u_blend.u_lane_luma.valid[6] + u_blend.u_lane_luma.valid[7];

  wire [10:0] synthesis_position = (band == 2'd0) ? {1'b0, index} : (tail ? 11'd1024 : 11'd0);
  wire [10:0] synthesis_flight = u_blend.u_synthesis.sent + u_blend.u_synthesis.taken +
                                 u_blend.u_synthesis.m_pix_tvalid +
                                 u_blend.u_synthesis.u_queue.held - u_blend.u_synthesis.loaded +
                                 u_blend.u_synthesis.pair_valid1 + u_blend.u_synthesis.pair_valid2;
  wire [7:0]  synthesis_reserved = u_blend.u_synthesis.pair_valid1 + u_blend.u_synthesis.pair_valid2 +
                                   u_blend.u_synthesis.u_queue.held;

  wire        chroma_full = u_blend.u_writer_chroma.full;
  wire        chroma_pending = u_blend.u_writer_chroma.pending_valid;
  wire [1:0]  chroma_sample_band = u_blend.u_writer_chroma.sample_band;
  wire [1:0]  chroma_packing_band = u_blend.u_writer_chroma.packing_band;
  wire [1:0]  chroma_pending_band = u_blend.u_writer_chroma.pending_band;
  wire [7:0]  chroma_packing_addr = u_blend.u_writer_chroma.packing_addr;
  wire [7:0]  chroma_pending_addr = u_blend.u_writer_chroma.pending_addr;
  wire [3:0]  chroma_fill = u_blend.u_writer_chroma.fill;
  wire [3:0]  chroma_per_word = (chroma_sample_band == 2'd0) ? 4'd10 : 4'd5;
  wire        chroma_last = u_blend.u_writer_chroma.packing_last;
  wire [10:0] chroma_words = {3'd0, chroma_packing_addr - chroma_base(chroma_packing_band)};
  wire [10:0] chroma_packed = ((chroma_packing_band == 2'd0) ? chroma_words * 11'd10 : chroma_words * 11'd5) +
                              {7'd0, chroma_fill};
  wire [10:0] chroma_last_word = (chroma_packing_band == 2'd0) ? 11'd102 : ((chroma_packing_band == 2'd1) ? 11'd51 : 11'd12);

  // Relate an interpolator's position to the issued samples
  `define INTERP_HOLD(tag, p) \
    `HOLD(tag``_held, {4'd0, p.reserved} == p.corner_valid + p.sum_valid + p.u_queue.held + 8'd0) \
    `HOLD(tag``_position, interp_emitted(p.state, p.band, p.row, p.column, p.two_rows) == u_blend.issued + p.reserved) \
    `HOLD(tag``_band, p.state == 2'd0 || p.band != 2'd3) \
    `HOLD(tag``_idle, p.state != 2'd0 || p.band == 2'd3 || (p.band == 2'd0 && p.u_reader.issued >= p.u_reader.total)) \
    if (p.state == 2'd3) begin \
      `HOLD(tag``_last_column, p.last_column == (5'd31 >> p.band)) \
      `HOLD(tag``_last_row, p.last_row == (p.two_rows ? (6'd32 >> p.band) : (6'd31 >> p.band))) \
      `HOLD(tag``_step, p.row <= p.last_row && p.column <= p.last_column) \
    end

  // Relate an expansion's loaded rows, vertical pass and output
  // The queue holds one step more than the vertical pass has produced beyond the output, and
  // is empty only in the reset state.
  `define EXPAND_HOLD(tag, e, S) \
    if (e.queued == 0) begin \
      `HOLD(tag``_reset_out, e.out_row == 6'd32 && e.out_column == 5'd0 && e.vertical_row == 6'd32 && \
            e.vertical_step == 4'd0 && !e.vertical_component && !e.vertical_valid) \
      `HOLD(tag``_reset_load, e.loaded == 5'd0 && e.load_step == 4'd0 && !e.pair_wait && !e.load_ahead && \
            !e.half_mode && !e.load_half_mode) \
    end else begin \
      `HOLD(tag``_queue, e.queued >= S && e.queued + e.vertical_valid <= 4 * S) \
      `HOLD(tag``_rows, e.out_row <= e.out_rows && e.vertical_row <= e.out_rows) \
      `HOLD(tag``_vertical_step, e.vertical_step <= e.last_step && (S == 2 || !e.vertical_component)) \
      `HOLD(tag``_out_column, e.out_row == e.out_rows ? e.out_column == 5'd0 : e.out_column < {e.width, 1'b0}) \
      `HOLD(tag``_columns, 16'd0 + e.vertical_row * e.width + e.vertical_step * S + e.vertical_component - e.vertical_valid + S == \
            16'd0 + e.out_row * e.width + ((S == 2) ? e.out_column[4:2] : e.out_column[4:1]) * S + e.queued) \
      `HOLD(tag``_loaded, e.vertical_row != e.out_rows || e.load_ahead || e.loaded >= e.width) \
      `HOLD(tag``_finished, e.out_row != e.out_rows || e.vertical_row == e.out_rows) \
      `HOLD(tag``_load_step, e.loaded <= e.load_width && e.load_step <= e.load_last_step && (S == 2 || !e.pair_wait)) \
    end

  // Relate a synthesis plane's output to its reads of the new level-two band
  `define PLANE_HOLD(tag, p, S, k) \
    `EXPAND_HOLD(tag``_coarse, p.u_coarse_expand, S) \
    `EXPAND_HOLD(tag``_fine, p.u_fine_expand, S) \
    `HOLD(tag``_pending, p.u_coarse_reader.pending >= u_blend.u_synthesis.u_l2_mux.read_delay0[k] + \
          u_blend.u_synthesis.u_l2_mux.read_delay1[k] + u_blend.u_synthesis.u_l2_mux.read_delay2[k] + 2'd0) \
    `HOLD(tag``_output, 16'd0 + p.u_fine_expand.out_row * 32 + p.u_fine_expand.out_column == u_blend.u_synthesis.accepted) \
    `HOLD(tag``_started, (p.u_coarse_expand.queued == 0) == (p.u_fine_expand.queued == 0)) \
    `HOLD(tag``_reader, p.u_coarse_reader.held + p.u_coarse_reader.pending <= 3'd2 && p.u_coarse_reader.slot < 4'd5 && \
          !p.u_coarse_reader.ten_mode && (p.u_coarse_reader.slot == 4'd0 || p.u_coarse_reader.held != 2'd0)) \
    `HOLD(tag``_words, p.u_coarse_reader.issued <= p.u_coarse_reader.total && \
          (p.u_coarse_reader.total == 8'd13 || p.u_coarse_reader.total == 8'd0)) \
    `HOLD(tag``_reader_started, (p.u_coarse_reader.total == 8'd0) == (p.u_coarse_expand.queued == 0)) \
    `HOLD(tag``_coarse_loads, 16'd0 + p.u_coarse_expand.loaded * 8 + p.u_coarse_expand.load_step * S + p.u_coarse_expand.pair_wait == \
          16'd0 + (p.u_coarse_reader.issued - p.u_coarse_reader.pending - p.u_coarse_reader.held) * 5 + p.u_coarse_reader.slot) \
    if (p.u_coarse_expand.queued != 0) begin \
      `HOLD(tag``_modes, !p.u_coarse_expand.half_mode && !p.u_fine_expand.half_mode && \
            !p.u_fine_expand.load_ahead && !p.u_coarse_expand.load_ahead) \
      `HOLD(tag``_fine_loads, 16'd0 + p.u_fine_expand.loaded * 16 + p.u_fine_expand.load_step * S + p.u_fine_expand.pair_wait == \
            16'd0 + p.u_coarse_expand.out_row * 16 + p.u_coarse_expand.out_column - p.u_coarse_expand.stage_valid - p.u_coarse_expand.out_valid) \
    end

  // Relate a current band generator's stream, rows and expansion to the issued samples
  `define LAP_HOLD(tag, l, S) \
    `EXPAND_HOLD(tag``_expand, l.u_expand, S) \
    `HOLD(tag``_held, {4'd0, l.reserved} == l.taken1 + l.taken2 + l.u_queue.held + 8'd0) \
    `HOLD(tag``_position, band_offset(l.stream_band) + l.stream_count == u_blend.issued + l.reserved) \
    `HOLD(tag``_count, l.stream_band == 2'd3 ? l.stream_count == 11'd0 : l.stream_count < band_samples(l.stream_band)) \
    `HOLD(tag``_reset, l.engine_band != 2'd3 || (l.rows_band == 2'd3 && l.stream_band == 2'd3 && \
          l.u_expand.queued == 0 && !l.engine_start && !l.rows_load)) \
    `HOLD(tag``_rows_reset, l.rows_band != 2'd3 || l.engine_band == 2'd3) \
    `HOLD(tag``_started, l.engine_band == 2'd3 || l.engine_start || l.u_expand.queued != 0) \
    `HOLD(tag``_engine_band, !((l.stream_band == 2'd3 || (l.stream_band == 2'd0 && l.stream_count != 11'd0)) && \
          l.engine_band == 2'd1)) \
    `HOLD(tag``_rows_band, l.engine_band != 2'd0 || l.rows_band == 2'd0) \
    `HOLD(tag``_bands, l.engine_band != 2'd2 && l.rows_band != 2'd2) \
    if (l.engine_band == 2'd1 && !l.engine_start) begin \
      `HOLD(tag``_half, l.u_expand.half_mode) \
      `HOLD(tag``_half_output, 16'd0 + l.u_expand.out_row * 16 + l.u_expand.out_column == \
            ((l.stream_band == 2'd1) ? 16'd0 + l.stream_count : ((l.stream_band == 2'd2) ? 16'd0 : 16'd256))) \
    end \
    if (l.engine_band == 2'd0 && !l.engine_start) begin \
      `HOLD(tag``_full, !l.u_expand.half_mode && !l.u_expand.load_ahead) \
      `HOLD(tag``_full_output, 16'd0 + l.u_expand.out_row * 32 + l.u_expand.out_column == \
            ((l.stream_band == 2'd0) ? 16'd0 + l.stream_count : ((l.stream_band == 2'd3) ? 16'd1024 : 16'd0))) \
    end \
    if (l.rows_band == 2'd1 && !l.rows_load) begin \
      `HOLD(tag``_rows_mode, !l.u_expand.load_ahead && l.u_expand.load_half_mode && l.u_expand.loaded <= 5'd7) \
      `HOLD(tag``_rows_count, 16'd0 + l.rows_count == 16'd0 + l.u_expand.loaded * 8 + l.u_expand.load_step * S + l.u_expand.pair_wait) \
    end

  // Hold the invariants that make the induction close
  always @(*) begin
    if (settled) begin
      `HOLD(age_set, age != 3'd0)

      // Writers in step
      `HOLD(writers_band, u_blend.u_writer_chroma.sample_band == band)
      `HOLD(writers_index, u_blend.u_writer_chroma.sample_index == index)
      `HOLD(writers_count, tail ? index == 10'd0 : {1'b0, index} < band_samples(band))

      // Samples issued, in the lanes, queued and written
      `HOLD(issued_total, u_blend.issued <= 11'd1344)
      `HOLD(issued_written, written_position + u_blend.reserved == u_blend.issued)
      `HOLD(issued_held, {4'd0, u_blend.reserved} == lane_count + u_blend.u_result.held)
      `HOLD(issued_room, u_blend.u_result.held <= 5'd10 && u_blend.reserved <= 4'd10)

      // Interpolators, current band generators and synthesis planes
      `INTERP_HOLD(interp_luma, u_blend.u_interp_luma)
      `INTERP_HOLD(interp_chroma, u_blend.u_interp_chroma)
      `LAP_HOLD(lap_luma, u_blend.u_lap_luma, 1)
      `LAP_HOLD(lap_chroma, u_blend.u_lap_chroma, 2)
      `PLANE_HOLD(plane_luma, u_blend.u_synthesis.u_luma, 1, 0)
      `PLANE_HOLD(plane_chroma, u_blend.u_synthesis.u_chroma, 2, 1)

      // Synthesis position and the beats in flight
      `HOLD(synthesis_accepted, u_blend.u_synthesis.accepted == synthesis_position)
      `HOLD(synthesis_beats, synthesis_flight == u_blend.u_synthesis.accepted)
      `HOLD(synthesis_reserved_beats, {5'd0, u_blend.u_synthesis.reserved} == synthesis_reserved)

      // Chroma words packed and pending
      `HOLD(chroma_band, chroma_packing_band == chroma_sample_band + {1'b0, chroma_last})
      `HOLD(chroma_band_end, !chroma_last || (chroma_full && index == 10'd0))
      `HOLD(chroma_word, (tail && !chroma_last) || chroma_words <= chroma_last_word)
      if (chroma_last)
        `HOLD(chroma_packed_band, chroma_packed == band_samples(chroma_packing_band))
      else if (!tail)
        `HOLD(chroma_packed_index, chroma_packed == {1'b0, index})
      `HOLD(chroma_fill_count, chroma_full ? (chroma_last || chroma_fill == chroma_per_word) : chroma_fill < chroma_per_word)
      if (chroma_pending)
        `HOLD(chroma_pending_word, (chroma_pending_band == chroma_packing_band && chroma_pending_addr + 8'd1 == chroma_packing_addr) ||
              (chroma_pending_band == chroma_packing_band + 2'd1 && chroma_packing_addr == chroma_base(chroma_packing_band)))

      // Idle unless a tile is in progress
      if (!u_blend.active) begin
        `HOLD(idle_writers, tail && !chroma_full && !chroma_pending && !u_blend.u_writer_luma.full &&
              !u_blend.u_writer_luma.pending_valid)
        `HOLD(idle_synthesis, u_blend.synthesis_finished)
      end

      // Last beats of the tile
      if (tail && age == 3'd1)
        `HOLD(tail_first, u_blend.u_synthesis.pair_valid1)
      if (tail && age == 3'd2)
        `HOLD(tail_second, u_blend.u_synthesis.pair_valid2)
    end
  end

`ifdef CHROMA_FINISH
  // Refuse a u_hist0_c request of a running blend in no two cycles in a row
  // h0c_grant proves this for hist_rx and the arbiter. The blend clock runs while the blend
  // is active (sched_blend_gate), so two active cycles are two cycles of the free clock.
  reg refused_before;

  always @(posedge clk) begin
    refused_before <= rst_q && u_blend.active && req[6] && !gnt[6];
  end

`ifndef FREE_GRANT
  always @(*) begin
    assume (!(refused_before && rst_q && u_blend.active && req[6] && !gnt[6]));
  end
`endif

  // Move the last chroma word within two cycles of the last sample
  always @(*) begin
    if (settled) begin
      if (tail && chroma_full)
        `HOLD(chroma_last_move, age <= 3'd2)
      if (tail && chroma_full && chroma_pending)
        `HOLD(chroma_last_grant, age == 3'd1 && refused_before)
    end
  end

  // Check that the original and the mutated chroma finish agree wherever done uses them
  // The mutant of survivor 110 reduces the chroma finish to !pending_valid, so the two designs
  // stay equal in every reachable state.
  always @(*) begin
    if (settled && u_blend.active && u_blend.synthesis_finished && u_blend.luma_finished)
      `CLAIM(chroma_finish, u_blend.chroma_finished == !chroma_pending)
  end
`endif

`ifdef L2_QUIET
  // Check that no u_lvl2 read is in flight in the cycle after done
  reg done_before;

  always @(posedge clk) begin
    done_before <= settled && done;
  end

  always @(*) begin
    if (settled && done_before)
      `CLAIM(l2_quiet, u_blend.u_l2_mux.read_delay0 == 9'd0 && u_blend.u_l2_mux.read_delay1 == 9'd0 &&
             u_blend.u_l2_mux.read_delay2 == 9'd0)
  end
`endif

`ifdef COVER
  // Reach the first samples of a tile from reset
  always @(*) begin
    if (settled) begin
      cover (u_blend.issue);
      cover (u_blend.queue_pop);
      cover (u_blend.u_writer_chroma.pending_valid && u_blend.u_writer_chroma.mem_gnt);
      cover (u_blend.u_l2_mux.read_delay2 != 9'd0);
    end
  end
`endif

endmodule
