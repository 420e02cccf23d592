// Puffin-PTR predicted terrain image renderer, top level.
module puffin_ptr
  import puffin_pkg::*;
(
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_last,
  output logic pix_valid,
  output logic [31:0] pix_data,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_clear_n;
  logic fabric_flush_n;
  logic port_open;
  logic fabric_clear_n;
  logic core_ready_fabric;

  puffin_reset_control u_reset_control (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .fabric_reset_n(fabric_reset_n),
    .core_clear_n(core_clear_n),
    .fabric_flush_n(fabric_flush_n),
    .port_open(port_open),
    .fabric_clear_n(fabric_clear_n),
    .core_ready_fabric(core_ready_fabric)
  );

  // INGRESS
  logic word_valid;
  logic [63:0] word_data;
  logic word_last;
  logic word_ready;

  puffin_ingress_fifo u_ingress_fifo (
    .fabric_clk(fabric_clk),
    .fabric_reset_n(fabric_reset_n),
    .core_clear_n(core_clear_n),
    .fabric_flush_n(fabric_flush_n),
    .port_open(port_open),
    .core_ready_fabric(core_ready_fabric),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fabric_clear_n(fabric_clear_n),
    .out_valid(word_valid),
    .out_data(word_data),
    .out_last(word_last),
    .out_ready(word_ready)
  );

  logic stage_write;
  logic [3:0] stage_index;
  logic [63:0] stage_data;
  logic commit_camera;
  logic commit_sun;
  logic commit_reflect;
  logic commit_limits;
  logic tile_clear;
  logic tile_valid;
  logic [10:0] tile_index;
  logic [63:0] tile_data;
  logic tile_complete;
  logic tile_ready;
  logic tile_busy;
  logic start_pending;
  logic frame_start;

  puffin_packet_parser u_packet_parser (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fabric_clear_n(fabric_clear_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .word_ready(word_ready),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .stage_data(stage_data),
    .commit_camera(commit_camera),
    .commit_sun(commit_sun),
    .commit_reflect(commit_reflect),
    .commit_limits(commit_limits),
    .tile_valid(tile_valid),
    .tile_index(tile_index),
    .tile_data(tile_data),
    .tile_complete(tile_complete),
    .tile_clear(tile_clear),
    .tile_ready(tile_ready),
    .tile_busy(tile_busy),
    .start_pending(start_pending),
    .frame_start(frame_start)
  );

  // CONFIGURATION AND FRAMES
  camera_t camera;
  sun_t sun;
  reflect_t reflect;
  limits_t limits;
  render_t render;
  logic load_slot;
  logic [7:0] next_width;
  logic [7:0] next_height;
  logic tile_done;
  logic [HEIGHT_W-1:0] tile_max_height;
  logic frame_begin;
  logic [PIXEL_W-1:0] frame_pixels;
  logic frame_drained;

  puffin_config u_config (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .stage_data(stage_data),
    .commit_camera(commit_camera),
    .commit_sun(commit_sun),
    .commit_reflect(commit_reflect),
    .commit_limits(commit_limits),
    .frame_start(frame_start),
    .tile_clear(tile_clear),
    .tile_done(tile_done),
    .tile_max_height(tile_max_height),
    .camera(camera),
    .sun(sun),
    .reflect(reflect),
    .limits(limits),
    .render(render),
    .load_slot(load_slot),
    .next_width(next_width),
    .next_height(next_height)
  );

  puffin_frame_control u_frame_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start_pending(start_pending),
    .tile_busy(tile_busy),
    .frame_drained(frame_drained),
    .next_width(next_width),
    .next_height(next_height),
    .frame_start(frame_start),
    .frame_begin(frame_begin),
    .frame_pixels(frame_pixels)
  );

  // TILE WRITES
  logic write_valid;
  tile_write_t write;
  logic write_grant;

  puffin_tile_writer u_tile_writer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .load_slot(load_slot),
    .word_valid(tile_valid),
    .word_index(tile_index),
    .word_data(tile_data),
    .word_complete(tile_complete),
    .word_ready(tile_ready),
    .busy(tile_busy),
    .write_valid(write_valid),
    .write(write),
    .write_grant(write_grant),
    .done(tile_done),
    .max_height(tile_max_height)
  );

  // RAY SETUP
  logic [PIXEL_W-1:0] rob_head;
  logic [MARCH_LANES-1:0] ray_ready;
  logic [MARCH_LANES-1:0] ray_valid;
  ray_t ray;

  puffin_ray_setup u_ray_setup (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .frame_begin(frame_begin),
    .camera(camera),
    .rob_head(rob_head),
    .ray_ready(ray_ready),
    .ray_valid(ray_valid),
    .ray(ray)
  );

  // MARCH LANES
  logic [BANKS-1:0][63:0] elev_rdata;
  logic [BANKS-1:0][31:0] albedo_rdata;
  logic [MARCH_LANES-1:0] read_valid;
  bank_read_t [MARCH_LANES-1:0] read;
  logic [MARCH_LANES-1:0] read_retry;
  logic [MARCH_LANES-1:0] read_grant;
  logic [MARCH_LANES-1:0] hit_valid;
  hit_t [MARCH_LANES-1:0] hit;
  logic [MARCH_LANES-1:0] hit_ready;
  logic [MARCH_LANES-1:0] verdict_valid;
  verdict_t [MARCH_LANES-1:0] verdict;
  logic [MARCH_LANES-1:0] lane_busy;

  for (genvar i = 0; i < MARCH_LANES; i++) begin : lane
    puffin_march_lane #(
      .LANE(i)
    ) u_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .limits(limits),
      .sun(sun),
      .render(render),
      .ray_ready(ray_ready[i]),
      .ray_valid(ray_valid[i]),
      .ray(ray),
      .read_valid(read_valid[i]),
      .read(read[i]),
      .read_retry(read_retry[i]),
      .read_grant(read_grant[i]),
      .bank_data(elev_rdata),
      .hit_valid(hit_valid[i]),
      .hit(hit[i]),
      .hit_ready(hit_ready[i]),
      .verdict_valid(verdict_valid[i]),
      .verdict(verdict[i]),
      .busy(lane_busy[i])
    );
  end

  // BANK ARBITER AND MACROS
  logic albedo_valid;
  bank_read_t albedo_read;
  logic albedo_grant;
  logic [BANKS-1:0] elev_enable;
  logic [BANKS-1:0] elev_write;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] elev_addr;
  logic [BANKS-1:0][63:0] elev_wdata;
  logic [BANKS-1:0] albedo_enable;
  logic [BANKS-1:0] albedo_write;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] albedo_addr;
  logic [BANKS-1:0][31:0] albedo_wdata;

  puffin_bank_arbiter u_bank_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_valid(read_valid),
    .lane_read(read),
    .lane_retry(read_retry),
    .lane_grant(read_grant),
    .albedo_valid(albedo_valid),
    .albedo_read(albedo_read),
    .albedo_grant(albedo_grant),
    .write_valid(write_valid),
    .write(write),
    .write_grant(write_grant),
    .elev_enable(elev_enable),
    .elev_write(elev_write),
    .elev_addr(elev_addr),
    .elev_wdata(elev_wdata),
    .albedo_enable(albedo_enable),
    .albedo_write(albedo_write),
    .albedo_addr(albedo_addr),
    .albedo_wdata(albedo_wdata)
  );

  puffin_elev_bank u_elev_bank0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(elev_enable[0]),
    .write(elev_write[0]),
    .addr(elev_addr[0]),
    .wdata(elev_wdata[0]),
    .rdata(elev_rdata[0])
  );

  puffin_elev_bank u_elev_bank1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(elev_enable[1]),
    .write(elev_write[1]),
    .addr(elev_addr[1]),
    .wdata(elev_wdata[1]),
    .rdata(elev_rdata[1])
  );

  puffin_elev_bank u_elev_bank2 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(elev_enable[2]),
    .write(elev_write[2]),
    .addr(elev_addr[2]),
    .wdata(elev_wdata[2]),
    .rdata(elev_rdata[2])
  );

  puffin_elev_bank u_elev_bank3 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(elev_enable[3]),
    .write(elev_write[3]),
    .addr(elev_addr[3]),
    .wdata(elev_wdata[3]),
    .rdata(elev_rdata[3])
  );

  puffin_albedo_bank u_albedo_bank0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(albedo_enable[0]),
    .write(albedo_write[0]),
    .addr(albedo_addr[0]),
    .wdata(albedo_wdata[0]),
    .rdata(albedo_rdata[0])
  );

  puffin_albedo_bank u_albedo_bank1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(albedo_enable[1]),
    .write(albedo_write[1]),
    .addr(albedo_addr[1]),
    .wdata(albedo_wdata[1]),
    .rdata(albedo_rdata[1])
  );

  puffin_albedo_bank u_albedo_bank2 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(albedo_enable[2]),
    .write(albedo_write[2]),
    .addr(albedo_addr[2]),
    .wdata(albedo_wdata[2]),
    .rdata(albedo_rdata[2])
  );

  puffin_albedo_bank u_albedo_bank3 (
    .clk(core_clk),
    .scan_en(scan_en),
    .enable(albedo_enable[3]),
    .write(albedo_write[3]),
    .addr(albedo_addr[3]),
    .wdata(albedo_wdata[3]),
    .rdata(albedo_rdata[3])
  );

  // SHADING AND PIXEL OUTPUT
  logic shade_valid;
  shade_t shade;
  logic shader_busy;
  logic rob_read;
  logic pixel_valid;
  logic [31:0] pixel_data;

  puffin_shader u_shader (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .reflect(reflect),
    .sun(sun),
    .render(render),
    .hit_valid(hit_valid),
    .hit(hit),
    .hit_ready(hit_ready),
    .albedo_valid(albedo_valid),
    .albedo_read(albedo_read),
    .albedo_grant(albedo_grant),
    .albedo_data(albedo_rdata),
    .shade_valid(shade_valid),
    .shade(shade),
    .busy(shader_busy)
  );

  puffin_reorder_buffer u_reorder_buffer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .frame_begin(frame_begin),
    .frame_pixels(frame_pixels),
    .verdict_valid(verdict_valid),
    .verdict(verdict),
    .shade_valid(shade_valid),
    .shade(shade),
    .head(rob_head),
    .read(rob_read),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .frame_drained(frame_drained)
  );

  puffin_pixel_port u_pixel_port (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pix_valid(pix_valid),
    .pix_data(pix_data)
  );

  // CHECKS
  a_pixel_three_cycles: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    pix_valid == $past(rob_read, 3));
  a_idle_at_frame_start: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !frame_start || (lane_busy == '0 && !shader_busy));

endmodule
