// Frame control: starts a frame once its frame start packet is held and the previous frame has drained.
module puffin_frame_control
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start_pending,
  input  logic tile_busy,
  input  logic frame_drained,
  input  logic [7:0] next_width,
  input  logic [7:0] next_height,
  output logic frame_start,            // copy shadow to active, swap slots
  output logic frame_begin,            // first cycle with the new active registers
  output logic [PIXEL_W-1:0] frame_pixels
);

  logic [PIXEL_W-1:0] next_pixels;
  logic running;

  assign next_pixels = next_width * next_height;

  // The last tile word must be in its bank before the slots can swap.
  assign frame_start = start_pending && !running && !tile_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_begin <= 1'b0;
      frame_pixels <= '0;
    end else begin
      if (frame_start) begin
        running <= next_pixels != '0;
        frame_pixels <= next_pixels;
      end else if (frame_drained) begin
        running <= 1'b0;
      end
      frame_begin <= frame_start;
    end
  end

  // CHECKS
  a_drain_while_running: assert property (@(posedge clk) disable iff (!rst_n)
    !frame_drained || running);

endmodule
