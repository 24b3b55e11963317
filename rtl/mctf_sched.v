// Tile pipeline control

module mctf_sched (
  input                   clk,
  input                   rst_n,

  // Ingest port
  input                   pix_valid,
  input                   pix_first,
  input                   pix_last,
  input                   pix_fstart,
  input      [325:0]      cfg_w,
  output                  open,

  // Analysis
  input                   analysis_done,
  output reg [1:0]        ingest_slot,

  // Motion
  input                   motion_req_w1,
  input                   motion_req_w0,
  input                   motion_done,
  input      signed [7:0] motion_v0x,
  input      signed [7:0] motion_v0y,
  input      signed [1:0] motion_e0x,
  input      signed [1:0] motion_e0y,
  output reg              motion_start,
  output reg [1:0]        m_slot,
  output reg [6:0]        m_tx,
  output reg [6:0]        m_ty,
  output reg              m_buf,
  output reg              m_parity,
  output reg [15:0]       m_tidx,
  output     [6:0]        m_width,
  output     [6:0]        m_height,

  // Blend
  input                   blend_level1_written,
  input                   blend_done,
  output reg              blend_start,
  output reg [1:0]        b_slot,
  output reg [6:0]        b_tx,
  output reg [6:0]        b_ty,
  output reg              b_buf,
  output reg              b_parity,
  output reg              b_fstart,
  output reg [15:0]       b_tidx,
  output     [6:0]        b_width,
  output     [6:0]        b_height,
  output reg signed [7:0] b_v0x,
  output reg signed [7:0] b_v0y,
  output reg signed [1:0] b_e0x,
  output reg signed [1:0] b_e0y,
  output     [325:0]      cfg_b,

  // History links
  input                   flushed,
  input                   wr_back_done,
  output reg              req_w2,
  output     [6:0]        w2_tx,
  output     [6:0]        w2_ty,
  output                  w2_parity,
  output     [15:0]       w2_tidx,
  output     [6:0]        w2_width,
  output     [6:0]        w2_height,
  output reg              wr_back,
  output reg              wr_back_level0,

  // Unit clock gate enables
  output                  analysis_en,
  output                  motion_en,
  output                  blend_en,
  output                  hist_en
);

  // INGEST stage
  reg         ingest_started;
  reg         ingest_done;
  reg         ingest_w2_sent;
  reg         ingest_fresh;
  reg         ingest_row_ready;
  reg  [13:0] ingest_row_start;
  reg         ingest_buf;
  reg         ingest_parity;
  reg         ingest_fstart;
  reg  [6:0]  ingest_tx;
  reg  [6:0]  ingest_ty;
  reg  [15:0] ingest_tidx;
  reg  [320:0] cfg_i;
  reg         open_held;

  // MOTION stage
  reg         motion_full;
  reg         motion_finished;
  reg         motion_w1_sent;
  reg         motion_w0_sent;
  reg         m_fstart;
  reg  [320:0] cfg_m;

  // BLEND stage
  reg         blend_full;
  reg         blend_finished;
  reg         blend_written;
  reg         blend_upper;
  reg  [320:0] cfg_blend;

  wire        ingest_ready;
  wire        motion_ready;
  wire        blend_ready;
  wire        advance;
  wire        w2_due;
  wire        back_due;
  wire [6:0]  tile_width;
  wire [6:0]  tile_height;
  wire [7:0]  next_column;
  wire [7:0]  next_row;
  wire        row_end;
  wire        frame_end;
  wire        frame_start;

  // Move every tile on when each stage is done or empty
  assign ingest_ready = !ingest_started | ingest_done;
  assign motion_ready = !motion_full | motion_finished;
  assign blend_ready = !blend_full | blend_written;
  assign advance = ingest_ready & motion_ready & blend_ready & (ingest_started | motion_full | blend_full);

  // Hold the input after a tile's last beat until the tile moves on
  always @(posedge clk) begin
    if (!rst_n)
      open_held <= 1'b1;
    else if (advance)
      open_held <= 1'b1;
    else if (pix_last)
      open_held <= 1'b0;
  end

  assign open = open_held & !pix_last;

  // Track the INGEST tile
  always @(posedge clk) begin
    if (!rst_n) begin
      ingest_started <= 1'b0;
      ingest_done <= 1'b0;
      ingest_fresh <= 1'b0;
      ingest_row_ready <= 1'b0;
    end else begin
      ingest_fresh <= pix_first;
      ingest_row_ready <= ingest_fresh;
      if (pix_first) begin
        ingest_started <= 1'b1;
        ingest_done <= 1'b0;
      end else if (advance) begin
        ingest_started <= 1'b0;
        ingest_done <= 1'b0;
      end else if (analysis_done) begin
        ingest_done <= 1'b1;
      end
    end
  end

  // Place a new tile after the last one, or at (0, 0) on a frame start
  assign tile_width = cfg_w[319:313];
  assign tile_height = cfg_w[312:306];
  assign next_column = {1'b0, ingest_tx} + 8'd1;
  assign next_row = {1'b0, ingest_ty} + 8'd1;
  assign row_end = next_column >= {1'b0, tile_width};
  assign frame_end = row_end & (next_row >= {1'b0, tile_height});
  assign frame_start = pix_fstart | frame_end;

  always @(posedge clk) begin
    if (pix_first) begin
      if (frame_start | row_end)
        ingest_tx <= 7'd0;
      else
        ingest_tx <= next_column[6:0];
      if (frame_start)
        ingest_ty <= 7'd0;
      else if (row_end)
        ingest_ty <= next_row[6:0];
      ingest_fstart <= pix_fstart;
      cfg_i <= cfg_w[320:0];
    end
  end

  // Toggle the frame parity at every frame start, so that the first frame is 0
  always @(posedge clk) begin
    if (!rst_n)
      ingest_parity <= 1'b1;
    else if (pix_first & frame_start)
      ingest_parity <= !ingest_parity;
  end

  // Number the tile over two cycles after its position is known
  always @(posedge clk) begin
    if (ingest_fresh)
      ingest_row_start <= ingest_ty * cfg_i[319:313];
  end

  always @(posedge clk) begin
    if (ingest_row_ready)
      ingest_tidx <= {2'd0, ingest_row_start} + {9'd0, ingest_tx};
  end

  assign w2_tx = ingest_tx;
  assign w2_ty = ingest_ty;
  assign w2_parity = ingest_parity;
  assign w2_tidx = ingest_tidx;
  assign w2_width = cfg_i[319:313];
  assign w2_height = cfg_i[312:306];

  // Ask for W2 once the MOTION tile has finished with the window and the tile is numbered
  assign w2_due = ingest_started & !ingest_fresh & !ingest_w2_sent & (!motion_full | motion_w1_sent);

  always @(posedge clk) begin
    if (!rst_n) begin
      req_w2 <= 1'b0;
      ingest_w2_sent <= 1'b0;
    end else begin
      req_w2 <= w2_due;
      if (pix_first | advance)
        ingest_w2_sent <= 1'b0;
      else if (w2_due)
        ingest_w2_sent <= 1'b1;
    end
  end

  // Rotate the data slot and the W0 buffer per tile
  always @(posedge clk) begin
    if (!rst_n) begin
      ingest_slot <= 2'd0;
      ingest_buf <= 1'b0;
    end else if (advance & ingest_started) begin
      if (ingest_slot == 2'd2)
        ingest_slot <= 2'd0;
      else
        ingest_slot <= ingest_slot + 2'd1;
      ingest_buf <= !ingest_buf;
    end
  end

  // Track the MOTION tile
  always @(posedge clk) begin
    if (!rst_n) begin
      motion_full <= 1'b0;
      motion_finished <= 1'b0;
      motion_w1_sent <= 1'b0;
      motion_w0_sent <= 1'b0;
      motion_start <= 1'b0;
    end else begin
      motion_start <= advance & ingest_started;
      if (advance) begin
        motion_full <= ingest_started;
        motion_finished <= 1'b0;
        motion_w1_sent <= 1'b0;
        motion_w0_sent <= 1'b0;
      end else begin
        if (motion_done)
          motion_finished <= 1'b1;
        if (motion_req_w1)
          motion_w1_sent <= 1'b1;
        if (motion_req_w0)
          motion_w0_sent <= 1'b1;
      end
    end
  end

  // Copy the INGEST tile into MOTION
  always @(posedge clk) begin
    if (advance) begin
      m_slot <= ingest_slot;
      m_tx <= ingest_tx;
      m_ty <= ingest_ty;
      m_buf <= ingest_buf;
      m_parity <= ingest_parity;
      m_fstart <= ingest_fstart;
      m_tidx <= ingest_tidx;
      cfg_m <= cfg_i;
    end
  end

  assign m_width = cfg_m[319:313];
  assign m_height = cfg_m[312:306];

  // Start the write-back with the coarse bands once level 1 is blended
  // The packets wait for the MOTION tile's W0 request, because a packet in progress would hold
  // that request back and delay the level-0 refine. The level-0 bands follow when the blend is
  // done.
  assign back_due = blend_upper & (!motion_full | motion_w0_sent);

  // Track the BLEND tile, which is done once its bands are written back
  always @(posedge clk) begin
    if (!rst_n) begin
      blend_full <= 1'b0;
      blend_finished <= 1'b0;
      blend_written <= 1'b0;
      blend_upper <= 1'b0;
      blend_start <= 1'b0;
      wr_back <= 1'b0;
      wr_back_level0 <= 1'b0;
    end else begin
      blend_start <= advance & motion_full;
      wr_back <= back_due;
      wr_back_level0 <= blend_done;
      if (advance) begin
        blend_full <= motion_full;
        blend_finished <= 1'b0;
        blend_written <= 1'b0;
        blend_upper <= 1'b0;
      end else begin
        if (blend_done)
          blend_finished <= 1'b1;
        if (wr_back_done)
          blend_written <= 1'b1;
        if (blend_level1_written)
          blend_upper <= 1'b1;
        else if (back_due)
          blend_upper <= 1'b0;
      end
    end
  end

  // Copy the MOTION tile and its vector into BLEND
  always @(posedge clk) begin
    if (advance) begin
      b_slot <= m_slot;
      b_tx <= m_tx;
      b_ty <= m_ty;
      b_buf <= m_buf;
      b_parity <= m_parity;
      b_fstart <= m_fstart;
      b_tidx <= m_tidx;
      b_v0x <= motion_v0x;
      b_v0y <= motion_v0y;
      b_e0x <= motion_e0x;
      b_e0y <= motion_e0y;
      cfg_blend <= cfg_m;
    end
  end

  assign b_width = cfg_blend[319:313];
  assign b_height = cfg_blend[312:306];
  assign cfg_b = {5'd0, cfg_blend};

  // Clock each unit while its stage has work
  // The top level adds reset to every enable.
  assign analysis_en = pix_valid | (ingest_started & !ingest_done);
  assign motion_en = motion_full & !motion_finished;
  assign blend_en = blend_full & !blend_finished;
  assign hist_en = !flushed | ingest_started | motion_full | blend_full;

endmodule
