// Reorder buffer: joins shade and verdict of each pixel and sends pixel words in raster order.
module puffin_reorder_buffer
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_begin,
  input  logic [PIXEL_W-1:0] frame_pixels,
  input  logic [MARCH_LANES-1:0] verdict_valid,
  input  verdict_t [MARCH_LANES-1:0] verdict,
  input  logic shade_valid,
  input  shade_t shade,
  output logic [PIXEL_W-1:0] head,     // oldest pixel not yet read
  output logic read,
  output logic pixel_valid,
  output logic [31:0] pixel_data,
  output logic frame_drained           // last pixel of the frame goes to the port register
);

  localparam int INDEX_W = ROB_INDEX_W;

  // ENTRY WRITES
  logic [ROB_DEPTH-1:0] verdict_write [MARCH_LANES];
  logic [ROB_DEPTH-1:0] shade_write;
  logic [ROB_DEPTH-1:0] read_clear;
  logic [ROB_DEPTH-1:0] head_select;   // one-hot copy of the head's entry index

  always_comb begin
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      verdict_write[lane] = '0;
      verdict_write[lane][verdict[lane].pixel[INDEX_W-1:0]] = verdict_valid[lane];
    end
    shade_write = '0;
    shade_write[shade.pixel[INDEX_W-1:0]] = shade_valid;
  end

  assign read_clear = read ? head_select : '0;

  // GATED ENTRIES
  logic gate_enable;
  logic gated_clk;
  logic [ROB_DEPTH-1:0] has_verdict;
  logic [ROB_DEPTH-1:0] has_shade;
  logic [ROB_DEPTH-1:0] miss;
  logic [ROB_DEPTH-1:0] shadow;
  logic [ROB_DEPTH-1:0] left;
  logic [ROB_DEPTH-1:0] limit;
  logic [ROB_DEPTH-1:0] notile;
  logic [ROB_DEPTH-1:0][INTENSITY_W-1:0] intensity;   // packed, so no tool reads it as a memory
  logic [ROB_DEPTH-1:0][RANGE_W-1:0] range;

  assign gate_enable = (|verdict_valid) || shade_valid || read;

  puffin_clock_gate u_cg (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      has_verdict <= '0;
      has_shade <= '0;
    end else begin
      for (int entry = 0; entry < ROB_DEPTH; entry++) begin
        if (read_clear[entry]) begin
          has_verdict[entry] <= 1'b0;
          has_shade[entry] <= 1'b0;
        end
        for (int lane = 0; lane < MARCH_LANES; lane++) begin
          if (verdict_write[lane][entry]) begin
            has_verdict[entry] <= 1'b1;
          end
        end
        if (shade_write[entry]) begin
          has_shade[entry] <= 1'b1;
        end
      end
    end
  end

  // A miss verdict carries the range. A hit takes its range from the shade.
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < ROB_DEPTH; entry++) begin
      for (int lane = 0; lane < MARCH_LANES; lane++) begin
        if (verdict_write[lane][entry]) begin
          miss[entry] <= verdict[lane].miss;
          shadow[entry] <= verdict[lane].shadow;
          left[entry] <= verdict[lane].left;
          limit[entry] <= verdict[lane].limit;
          notile[entry] <= verdict[lane].notile;
          if (verdict[lane].miss) begin
            range[entry] <= verdict[lane].range;
          end
        end
      end
      if (shade_write[entry]) begin
        intensity[entry] <= shade.intensity;
        range[entry] <= shade.range;
      end
    end
  end

  // READ REGISTER
  // The head entry is selected by a one-hot register, which keeps the index decoder and its
  // fan-out off the read path.
  logic [ROB_DEPTH-1:0] complete;
  logic head_miss;
  logic head_shadow;
  logic head_left;
  logic head_limit;
  logic head_notile;
  logic [INTENSITY_W-1:0] head_intensity;
  logic [RANGE_W-1:0] head_range;
  logic [31:0] word;
  logic read_valid;
  logic [31:0] read_word;
  logic read_last;

  assign complete = has_verdict & (miss | has_shade);
  assign read = |(complete & head_select);

  always_comb begin
    head_miss = 1'b0;
    head_shadow = 1'b0;
    head_left = 1'b0;
    head_limit = 1'b0;
    head_notile = 1'b0;
    head_intensity = '0;
    head_range = '0;
    for (int entry = 0; entry < ROB_DEPTH; entry++) begin
      if (head_select[entry]) begin
        head_miss |= miss[entry];
        head_shadow |= shadow[entry];
        head_left |= left[entry];
        head_limit |= limit[entry];
        head_notile |= notile[entry];
        head_intensity |= intensity[entry];
        head_range |= range[entry];
      end
    end
  end

  always_comb begin
    word = '0;
    word[PIX_SOF] = head == '0;
    word[PIX_HIT] = !head_miss;
    word[PIX_SHADOW] = head_shadow;
    word[PIX_LEFT] = head_left;
    word[PIX_LIMIT] = head_limit;
    word[PIX_NOTILE] = head_notile;
    word[16 +: INTENSITY_W] = (head_miss || head_shadow) ? '0 : head_intensity;
    word[RANGE_W-1:0] = head_range;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_select <= ROB_DEPTH'(1);
      read_valid <= 1'b0;
    end else begin
      if (frame_begin) begin
        head <= '0;
        head_select <= ROB_DEPTH'(1);
      end else if (read) begin
        head <= head + 1'b1;
        head_select <= {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};
      end
      read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_word <= word;
      read_last <= head == frame_pixels - 1'b1;
    end
  end

  // TRANSPORT REGISTER
  logic transport_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pixel_data <= read_word;
      transport_last <= read_last;
    end
  end

  assign frame_drained = pixel_valid && transport_last;

  // CHECKS
  logic [PIXEL_W-1:0] verdict_offset [MARCH_LANES];
  logic [PIXEL_W-1:0] shade_offset;

  always_comb begin
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      verdict_offset[lane] = verdict[lane].pixel - head;
    end
  end

  assign shade_offset = shade.pixel - head;

  for (genvar lane = 0; lane < MARCH_LANES; lane++) begin : check_lane
    a_verdict_in_window: assert property (@(posedge clk) disable iff (!rst_n)
      !verdict_valid[lane] || verdict_offset[lane] < PIXEL_W'(ROB_DEPTH));
    a_verdict_once: assert property (@(posedge clk) disable iff (!rst_n)
      !verdict_valid[lane] || !has_verdict[verdict[lane].pixel[INDEX_W-1:0]]);
  end

  a_shade_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    !shade_valid || shade_offset < PIXEL_W'(ROB_DEPTH));
  a_shade_once: assert property (@(posedge clk) disable iff (!rst_n)
    !shade_valid || !has_shade[shade.pixel[INDEX_W-1:0]]);
  logic [3:0] outcome;

  assign outcome = {word[PIX_HIT], word[PIX_LEFT], word[PIX_LIMIT], word[PIX_NOTILE]};

  a_one_outcome: assert property (@(posedge clk) disable iff (!rst_n)
    !read || (outcome != '0 && (outcome & (outcome - 1'b1)) == '0));
  a_head_select: assert property (@(posedge clk) disable iff (!rst_n)
    head_select == ROB_DEPTH'(1) << head[INDEX_W-1:0]);
  a_empty_at_frame_begin: assert property (@(posedge clk) disable iff (!rst_n)
    !frame_begin || (has_verdict == '0 && has_shade == '0 && !read_valid && !pixel_valid));

endmodule
