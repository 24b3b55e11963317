// Pixel input port

module mctf_ingest (
  input clk,
  input rst_n,
  input [31:0] s_pix_tdata,
  input [1:0] s_pix_tuser,
  input s_pix_tlast,
  input s_pix_tvalid,
  output s_pix_tready,
  input open,
  output pix_valid,
  output [9:0] pix_y,
  output [9:0] pix_c,
  output pix_first,
  output pix_last,
  output pix_fstart,
  output [325:0] cfg_w,
  output in_active,
  input port_rst_n
);

  reg ready;
  reg discard;
  reg full;
  reg [9:0] count;
  reg active;
  reg beat_valid;
  reg beat_first;
  reg beat_last;
  reg beat_fstart;
  reg [9:0] beat_low;
  reg [15:0] beat_high;
  reg write_pending;
  reg [6:0] width;
  reg [6:0] height;
  reg bypass;
  reg history_valid;
  reg chroma_bypass;
  reg [47:0] inverse_noise;
  reg [255:0] gate_table;

  // Classify the beat taken this cycle
  // Tiles are framed by count, so tlast is not used. A configuration beat inside a tile
  // is written and is not counted.
  wire take = s_pix_tvalid & ready;
  wire take_config = take & s_pix_tuser[0];
  wire take_pixel = take & ~s_pix_tuser[0];
  wire pass = take_pixel & (~discard | s_pix_tuser[1]);

  // Place the beat in its tile
  // The count runs one cycle behind the port, so the beat in the beat register is added
  // wherever the count is read.
  wire at_first = beat_valid ? (count == 10'd1023) : (count == 10'd0);
  wire at_last = beat_valid ? (count == 10'd1022) : (count == 10'd1023);
  wire tile_start = pass & at_first;
  wire tile_end = pass & at_last;

  // Allow pixel beats while the stage is open
  // The full flag covers the cycle after a tile's last beat, before open falls. After
  // reset no tile is held, so open is not needed while beats are discarded.
  wire discard_next = discard & ~pass;
  wire full_next = tile_end | (full & open);

  // Work out the room with and without a pixel beat, then choose by the port
  // The port inputs arrive late, so they only pick between two results here. A tile in
  // progress never discards, so its last beat is known from the count alone.
  wire full_held = full & open;
  wire room_without = ~full_held & (open | discard);
  wire room_with = ~(full_held | at_last) & (open | (discard & ~s_pix_tuser[1]));
  wire pixel_room = take_pixel ? room_with : room_without;

  // Take a waiting configuration beat at any time
  // A beat that was not taken stays on the bus, so it is known in the next cycle.
  wire config_waiting = s_pix_tvalid & ~ready & s_pix_tuser[0];

  // Drive tready from the port reset
  // The other registers leave reset one edge later, so at that edge tready follows their
  // reset values.
  always @(posedge clk) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !rst_n | pixel_room | config_waiting;
    end
  end

  // Update the port state
  always @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      full <= 1'b0;
      count <= 10'd0;
    end else begin
      discard <= discard_next;
      full <= full_next;
      if (beat_valid) begin
        count <= count + 10'd1;
      end
    end
  end

  // Flag input activity for the analysis clock gate
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= pass | !at_first;
    end
  end

  // Register the beat for analysis
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_fstart <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      beat_valid <= pass;
      beat_first <= tile_start;
      beat_last <= tile_end;
      if (tile_start) begin
        beat_fstart <= s_pix_tuser[1];
      end
      write_pending <= take_config;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      beat_low <= s_pix_tdata[9:0];
      beat_high <= s_pix_tdata[31:16];
    end
  end

  // Write the configuration register named by the beat
  // The write lands by the cycle in which pix_first of the next tile shows, so that tile
  // takes it. Reset sits inside each register's write enable, so that synthesis can gate
  // these clocks and the gate still opens for reset.
  wire [7:0] address = beat_high[15:8];
  wire [7:0] data = beat_low[7:0];

  always @(posedge clk) begin
    if (!rst_n | (write_pending & (address == 8'h00))) begin
      if (!rst_n) begin
        width <= 7'd8;
      end else begin
        width <= data[6:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n | (write_pending & (address == 8'h01))) begin
      if (!rst_n) begin
        height <= 7'd2;
      end else begin
        height <= data[6:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n | (write_pending & (address == 8'h02))) begin
      if (!rst_n) begin
        bypass <= 1'b1;
        history_valid <= 1'b0;
        chroma_bypass <= 1'b0;
      end else begin
        bypass <= data[0];
        history_valid <= data[1];
        chroma_bypass <= data[2];
      end
    end
  end

  genvar entry;

  generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : noise_register
      always @(posedge clk) begin
        if (!rst_n | (write_pending & (address == 8'h08 + entry))) begin
          if (!rst_n) begin
            inverse_noise[8*entry +: 8] <= 8'd0;
          end else begin
            inverse_noise[8*entry +: 8] <= data;
          end
        end
      end
    end

    for (entry = 0; entry < 32; entry = entry + 1) begin : gate_register
      always @(posedge clk) begin
        if (!rst_n | (write_pending & (address == 8'h20 + entry))) begin
          if (!rst_n) begin
            gate_table[8*entry +: 8] <= 8'd0;
          end else begin
            gate_table[8*entry +: 8] <= data;
          end
        end
      end
    end
  endgenerate

  assign s_pix_tready = ready;
  assign pix_valid = beat_valid;
  assign pix_y = beat_low;
  assign pix_c = beat_high[9:0];
  assign pix_first = beat_first;
  assign pix_last = beat_last;
  assign pix_fstart = beat_fstart;
  assign cfg_w = {5'd0, chroma_bypass, width, height, bypass, history_valid, inverse_noise, gate_table};
  assign in_active = active;

endmodule
