// Configuration staging, shadow and active registers, and the state of the two tile slots.
module puffin_config
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stage_write,
  input  logic [3:0] stage_index,
  input  logic [63:0] stage_data,
  input  logic commit_camera,
  input  logic commit_sun,
  input  logic commit_reflect,
  input  logic commit_limits,
  input  logic frame_start,
  input  logic tile_clear,             // first data word of a tile
  input  logic tile_done,
  input  logic [HEIGHT_W-1:0] tile_max_height,
  output camera_t camera,
  output sun_t sun,
  output reflect_t reflect,
  output limits_t limits,
  output render_t render,
  output logic load_slot,
  output logic [7:0] next_width,       // shadow size, for the pixel count at frame start
  output logic [7:0] next_height
);

  // STAGING BUFFER
  // Only the bits that some group names are read, so synthesis keeps no others.
  logic [63:0] staging [CAMERA_WORDS];

  always_ff @(posedge clk) begin
    if (stage_write) begin
      staging[stage_index] <= stage_data;
    end
  end

  // FIELDS OF A COMPLETE PACKET
  camera_t camera_staged;
  sun_t sun_staged;
  reflect_t reflect_staged;
  limits_t limits_staged;

  always_comb begin
    camera_staged.width = staging[0][7:0];
    camera_staged.height = staging[0][15:8];
    camera_staged.start_x = staging[1][31:0];
    camera_staged.start_y = staging[1][63:32];
    camera_staged.start_z = staging[2][31:0];
    camera_staged.dir_x = staging[2][55:32];
    camera_staged.dir_y = staging[3][23:0];
    camera_staged.dir_z = staging[3][55:32];
    camera_staged.start_u_x = staging[4][31:0];
    camera_staged.start_u_y = staging[4][63:32];
    camera_staged.start_u_z = staging[5][31:0];
    camera_staged.dir_u_x = staging[5][55:32];
    camera_staged.dir_u_y = staging[6][23:0];
    camera_staged.dir_u_z = staging[6][55:32];
    camera_staged.start_v_x = staging[7][31:0];
    camera_staged.start_v_y = staging[7][63:32];
    camera_staged.start_v_z = staging[8][31:0];
    camera_staged.dir_v_x = staging[8][55:32];
    camera_staged.dir_v_y = staging[9][23:0];
    camera_staged.dir_v_z = staging[9][55:32];

    sun_staged.step_x = staging[0][15:0];
    sun_staged.step_y = staging[0][31:16];
    sun_staged.step_z = staging[0][51:32];
    sun_staged.unit_x = staging[1][15:0];
    sun_staged.unit_y = staging[1][31:16];
    sun_staged.unit_z = staging[1][47:32];
    sun_staged.bias = staging[2][15:0];

    reflect_staged.lunar = staging[0][0];
    reflect_staged.weight = staging[0][15:8];
    reflect_staged.gain = staging[0][31:16];
    reflect_staged.kz = staging[0][47:32];
    reflect_staged.view_x = staging[1][15:0];
    reflect_staged.view_y = staging[1][31:16];
    reflect_staged.view_z = staging[1][47:32];

    limits_staged.primary_limit = staging[0][7:0];
    limits_staged.shadow_limit = staging[0][15:8];
  end

  // SHADOW AND ACTIVE REGISTERS
  camera_t camera_shadow;
  sun_t sun_shadow;
  reflect_t reflect_shadow;
  limits_t limits_shadow;
  limits_t limits_reset;

  assign limits_reset.primary_limit = PRIMARY_LIMIT_RESET;
  assign limits_reset.shadow_limit = SHADOW_LIMIT_RESET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      camera_shadow <= '0;
      sun_shadow <= '0;
      reflect_shadow <= '0;
      limits_shadow <= limits_reset;
    end else begin
      if (commit_camera) begin
        camera_shadow <= camera_staged;
      end
      if (commit_sun) begin
        sun_shadow <= sun_staged;
      end
      if (commit_reflect) begin
        reflect_shadow <= reflect_staged;
      end
      if (commit_limits) begin
        limits_shadow <= limits_staged;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      camera <= '0;
      sun <= '0;
      reflect <= '0;
      limits <= limits_reset;
    end else if (frame_start) begin
      camera <= camera_shadow;
      sun <= sun_shadow;
      reflect <= reflect_shadow;
      limits <= limits_shadow;
    end
  end

  assign next_width = camera_shadow.width;
  assign next_height = camera_shadow.height;

  // TILE SLOTS
  logic load_valid;
  logic [HEIGHT_W-1:0] load_max_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      render <= '0;
      load_valid <= 1'b0;
      load_max_height <= '0;
    end else if (frame_start) begin
      if (load_valid) begin
        render.slot <= !render.slot;
        render.valid <= 1'b1;
        render.max_height <= load_max_height;
        load_valid <= 1'b0;
      end
    end else if (tile_clear) begin
      load_valid <= 1'b0;
    end else if (tile_done) begin
      load_valid <= 1'b1;
      load_max_height <= tile_max_height;
    end
  end

  assign load_slot = !render.slot;

endmodule
