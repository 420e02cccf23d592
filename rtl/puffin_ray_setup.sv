// Ray setup: pixel scheduler and pinhole camera by fixed-point increments, one ray per cycle.
module puffin_ray_setup
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_begin,            // active configuration loaded last cycle
  input  camera_t camera,
  input  logic [PIXEL_W-1:0] rob_head, // oldest pixel not yet read from the reorder buffer
  input  logic [MARCH_LANES-1:0] ray_ready,
  output logic [MARCH_LANES-1:0] ray_valid,
  output ray_t ray
);

  // ACCUMULATORS
  logic [31:0] row_sx;
  logic [31:0] row_sy;
  logic [31:0] row_sz;
  logic [23:0] row_dx;
  logic [23:0] row_dy;
  logic [23:0] row_dz;
  logic [31:0] sx;
  logic [31:0] sy;
  logic [31:0] sz;
  logic [23:0] dx;
  logic [23:0] dy;
  logic [23:0] dz;
  logic [7:0] column;
  logic [7:0] row;
  logic [PIXEL_W-1:0] pixel;
  logic issue;
  logic row_end;

  assign row_end = column == camera.width - 8'd1;

  // One adder per component serves the step along a row and the step from a row start to the next.
  logic [31:0] next_sx;
  logic [31:0] next_sy;
  logic [31:0] next_sz;
  logic [23:0] next_dx;
  logic [23:0] next_dy;
  logic [23:0] next_dz;

  always_comb begin
    if (row_end) begin
      next_sx = row_sx + camera.start_v_x;
      next_sy = row_sy + camera.start_v_y;
      next_sz = row_sz + camera.start_v_z;
      next_dx = row_dx + camera.dir_v_x;
      next_dy = row_dy + camera.dir_v_y;
      next_dz = row_dz + camera.dir_v_z;
    end else begin
      next_sx = sx + camera.start_u_x;
      next_sy = sy + camera.start_u_y;
      next_sz = sz + camera.start_u_z;
      next_dx = dx + camera.dir_u_x;
      next_dy = dy + camera.dir_u_y;
      next_dz = dz + camera.dir_u_z;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sx <= '0;
      row_sy <= '0;
      row_sz <= '0;
      row_dx <= '0;
      row_dy <= '0;
      row_dz <= '0;
      sx <= '0;
      sy <= '0;
      sz <= '0;
      dx <= '0;
      dy <= '0;
      dz <= '0;
      column <= '0;
      row <= '0;
      pixel <= '0;
    end else if (frame_begin) begin
      row_sx <= camera.start_x;
      row_sy <= camera.start_y;
      row_sz <= camera.start_z;
      row_dx <= camera.dir_x;
      row_dy <= camera.dir_y;
      row_dz <= camera.dir_z;
      sx <= camera.start_x;
      sy <= camera.start_y;
      sz <= camera.start_z;
      dx <= camera.dir_x;
      dy <= camera.dir_y;
      dz <= camera.dir_z;
      column <= '0;
      row <= '0;
      pixel <= '0;
    end else if (issue) begin
      sx <= next_sx;
      sy <= next_sy;
      sz <= next_sz;
      dx <= next_dx;
      dy <= next_dy;
      dz <= next_dz;
      pixel <= pixel + 1'b1;
      if (row_end) begin
        row_sx <= next_sx;
        row_sy <= next_sy;
        row_sz <= next_sz;
        row_dx <= next_dx;
        row_dy <= next_dy;
        row_dz <= next_dz;
        column <= '0;
        row <= row + 1'b1;
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // LANE VALUES
  assign ray.pixel = pixel;
  assign ray.x = sx[31:8];
  assign ray.y = sy[31:8];
  assign ray.z = sz[31:4];
  assign ray.dx = dx[23:8];
  assign ray.dy = dy[23:8];
  assign ray.dz = dz[23:4];

  // ISSUE
  logic pending;
  logic [PIXEL_W-1:0] window_offset;
  logic in_window;
  logic [MARCH_LANES-1:0] chosen;
  logic found;
  logic [$clog2(MARCH_LANES+1)-1:0] next_lane;
  logic [$clog2(MARCH_LANES+1)-1:0] chosen_index;

  assign pending = camera.width != 8'd0 && row != camera.height;
  assign window_offset = pixel - rob_head;

  // The window is checked a cycle early, with one entry of margin, to keep the subtraction off
  // the issue path. The pixel number grows by one at most per cycle and the head never falls back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b1;
    end else begin
      in_window <= window_offset < PIXEL_W'(ROB_DEPTH - 1);
    end
  end

  // Lanes are offered in turn from next_lane, skipping those that cannot take a ray.
  always_comb begin
    chosen = '0;
    chosen_index = '0;
    found = 1'b0;
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      if (!found && ray_ready[lane] && lane >= int'(next_lane)) begin
        chosen[lane] = 1'b1;
        chosen_index = $bits(chosen_index)'(lane);
        found = 1'b1;
      end
    end
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      if (!found && ray_ready[lane]) begin
        chosen[lane] = 1'b1;
        chosen_index = $bits(chosen_index)'(lane);
        found = 1'b1;
      end
    end
  end

  assign ray_valid = (pending && in_window && !frame_begin) ? chosen : '0;
  assign issue = |ray_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (issue) begin
      next_lane <= (chosen_index == $bits(chosen_index)'(MARCH_LANES - 1)) ? '0 : chosen_index + 1'b1;
    end
  end

  // CHECKS
  a_one_ray_per_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    (ray_valid & (ray_valid - 1'b1)) == '0);
  a_ray_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    !issue || window_offset < PIXEL_W'(ROB_DEPTH));
  a_ray_to_ready_lane: assert property (@(posedge clk) disable iff (!rst_n)
    (ray_valid & ~ray_ready) == '0);

endmodule
