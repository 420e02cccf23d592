// Shared sizes, types and tables of the Puffin-PTR renderer.
package puffin_pkg;

  // SIZING
  localparam int MARCH_LANES = 1;
  localparam int CONTEXTS = 8;                 // ray contexts per lane, one per loop stage
  localparam int ROB_DEPTH = 16;               // power of two, at least 16 x MARCH_LANES
  localparam int ROB_INDEX_W = $clog2(ROB_DEPTH);
  localparam int BANKS = 4;
  localparam int BISECTION_STEPS = 4;

  // WIDTHS
  localparam int PIXEL_W = 16;
  localparam int POS_W = 24;                   // x, y: Q10.14
  localparam int Z_W = 28;                     // z: Q18.10
  localparam int STEP_XY_W = 16;               // dx, dy: Q2.14
  localparam int STEP_Z_W = 20;                // dz: Q10.10
  localparam int FRAC_SHIFT = 14;
  localparam int HEIGHT_W = 16;
  localparam int ALBEDO_W = 8;
  localparam int RANGE_W = 16;                 // Q12.4 steps
  localparam int INTENSITY_W = 10;
  localparam int BANK_ADDR_W = 9;              // {slot, y[5:1], wc[3:1]}

  // PACKET TYPES
  localparam logic [7:0] PKT_CAMERA = 8'h01;
  localparam logic [7:0] PKT_SUN = 8'h02;
  localparam logic [7:0] PKT_REFLECT = 8'h03;
  localparam logic [7:0] PKT_LIMITS = 8'h04;
  localparam logic [7:0] PKT_TILE = 8'h10;
  localparam logic [7:0] PKT_START = 8'h20;

  localparam int CAMERA_WORDS = 10;
  localparam int SUN_WORDS = 3;
  localparam int REFLECT_WORDS = 2;
  localparam int LIMITS_WORDS = 1;
  localparam int TILE_WORDS = 1536;
  localparam int TILE_ELEV_WORDS = 1024;

  localparam logic [7:0] PRIMARY_LIMIT_RESET = 8'd48;
  localparam logic [7:0] SHADOW_LIMIT_RESET = 8'd32;

  // PIXEL WORD
  localparam int PIX_SOF = 31;
  localparam int PIX_HIT = 30;
  localparam int PIX_SHADOW = 29;
  localparam int PIX_LEFT = 28;
  localparam int PIX_LIMIT = 27;
  localparam int PIX_NOTILE = 26;

  // ACTIVE CONFIGURATION
  typedef struct packed {
    logic [7:0] width;
    logic [7:0] height;
    logic [31:0] start_x;                      // S0, Q10.22
    logic [31:0] start_y;
    logic [31:0] start_z;                      // Q18.14
    logic [23:0] dir_x;                        // D0, Q2.22
    logic [23:0] dir_y;
    logic [23:0] dir_z;                        // Q10.14
    logic [31:0] start_u_x;                    // SU
    logic [31:0] start_u_y;
    logic [31:0] start_u_z;
    logic [23:0] dir_u_x;                      // DU
    logic [23:0] dir_u_y;
    logic [23:0] dir_u_z;
    logic [31:0] start_v_x;                    // SV
    logic [31:0] start_v_y;
    logic [31:0] start_v_z;
    logic [23:0] dir_v_x;                      // DV
    logic [23:0] dir_v_y;
    logic [23:0] dir_v_z;
  } camera_t;

  typedef struct packed {
    logic signed [STEP_XY_W-1:0] step_x;       // SS
    logic signed [STEP_XY_W-1:0] step_y;
    logic signed [STEP_Z_W-1:0] step_z;
    logic signed [15:0] unit_x;                // U, Q1.14
    logic signed [15:0] unit_y;
    logic signed [15:0] unit_z;
    logic [15:0] bias;                         // Q6.10
  } sun_t;

  typedef struct packed {
    logic lunar;
    logic [7:0] weight;                        // L, Q0.8
    logic [15:0] gain;                         // Q4.12
    logic [15:0] kz;                           // Q0.16
    logic signed [15:0] view_x;                // E, Q1.14
    logic signed [15:0] view_y;
    logic signed [15:0] view_z;
  } reflect_t;

  typedef struct packed {
    logic [7:0] primary_limit;
    logic [7:0] shadow_limit;
  } limits_t;

  // Render slot state seen by lanes and shader during a frame
  typedef struct packed {
    logic slot;                                // render slot number
    logic valid;
    logic [HEIGHT_W-1:0] max_height;
  } render_t;

  // RAY SETUP TO LANES
  typedef struct packed {
    logic [PIXEL_W-1:0] pixel;
    logic signed [POS_W-1:0] x;
    logic signed [POS_W-1:0] y;
    logic signed [Z_W-1:0] z;
    logic signed [STEP_XY_W-1:0] dx;
    logic signed [STEP_XY_W-1:0] dy;
    logic signed [STEP_Z_W-1:0] dz;
  } ray_t;

  // LANE TO SHADER
  typedef struct packed {
    logic [PIXEL_W-1:0] pixel;
    logic [HEIGHT_W-1:0] h00;
    logic [HEIGHT_W-1:0] h10;
    logic [HEIGHT_W-1:0] h01;
    logic [HEIGHT_W-1:0] h11;
    logic [7:0] fx;
    logic [7:0] fy;
    logic [5:0] cx;
    logic [5:0] cy;
    logic [RANGE_W-1:0] range;
  } hit_t;

  // LANE TO REORDER BUFFER
  // A miss (left, limit, notile) completes its entry alone; a shadow verdict joins the shade.
  typedef struct packed {
    logic [PIXEL_W-1:0] pixel;
    logic miss;
    logic shadow;
    logic left;
    logic limit;
    logic notile;
    logic [RANGE_W-1:0] range;
  } verdict_t;

  // SHADER TO REORDER BUFFER
  typedef struct packed {
    logic [PIXEL_W-1:0] pixel;
    logic [INTENSITY_W-1:0] intensity;
    logic [RANGE_W-1:0] range;
  } shade_t;

  // BANK REQUESTS
  typedef struct packed {
    logic [BANKS-1:0] banks;
    logic [BANKS-1:0][BANK_ADDR_W-1:0] addr;
  } bank_read_t;

  // Elevation words go to one bank. Albedo words go to banks {row, 0} (bits 31:0) and {row, 1}
  // (bits 63:32) at one address.
  typedef struct packed {
    logic albedo;
    logic [BANKS-1:0] banks;
    logic [BANK_ADDR_W-1:0] addr;
    logic [63:0] data;
  } tile_write_t;

  // RECIPROCAL SQUARE ROOT TABLE
  // round(65536 / sqrt((index + 0.5) / 16)) for index 16..63; the model recomputes it
  function automatic logic [15:0] rsqrt_table(input logic [5:0] index);
    case (index)
      6'd16: rsqrt_table = 16'd64535;
      6'd17: rsqrt_table = 16'd62664;
      6'd18: rsqrt_table = 16'd60947;
      6'd19: rsqrt_table = 16'd59364;
      6'd20: rsqrt_table = 16'd57898;
      6'd21: rsqrt_table = 16'd56535;
      6'd22: rsqrt_table = 16'd55265;
      6'd23: rsqrt_table = 16'd54076;
      6'd24: rsqrt_table = 16'd52961;
      6'd25: rsqrt_table = 16'd51912;
      6'd26: rsqrt_table = 16'd50923;
      6'd27: rsqrt_table = 16'd49989;
      6'd28: rsqrt_table = 16'd49104;
      6'd29: rsqrt_table = 16'd48265;
      6'd30: rsqrt_table = 16'd47467;
      6'd31: rsqrt_table = 16'd46707;
      6'd32: rsqrt_table = 16'd45983;
      6'd33: rsqrt_table = 16'd45292;
      6'd34: rsqrt_table = 16'd44630;
      6'd35: rsqrt_table = 16'd43997;
      6'd36: rsqrt_table = 16'd43390;
      6'd37: rsqrt_table = 16'd42808;
      6'd38: rsqrt_table = 16'd42248;
      6'd39: rsqrt_table = 16'd41710;
      6'd40: rsqrt_table = 16'd41192;
      6'd41: rsqrt_table = 16'd40693;
      6'd42: rsqrt_table = 16'd40211;
      6'd43: rsqrt_table = 16'd39746;
      6'd44: rsqrt_table = 16'd39297;
      6'd45: rsqrt_table = 16'd38863;
      6'd46: rsqrt_table = 16'd38443;
      6'd47: rsqrt_table = 16'd38036;
      6'd48: rsqrt_table = 16'd37642;
      6'd49: rsqrt_table = 16'd37260;
      6'd50: rsqrt_table = 16'd36889;
      6'd51: rsqrt_table = 16'd36529;
      6'd52: rsqrt_table = 16'd36179;
      6'd53: rsqrt_table = 16'd35840;
      6'd54: rsqrt_table = 16'd35509;
      6'd55: rsqrt_table = 16'd35188;
      6'd56: rsqrt_table = 16'd34875;
      6'd57: rsqrt_table = 16'd34571;
      6'd58: rsqrt_table = 16'd34274;
      6'd59: rsqrt_table = 16'd33985;
      6'd60: rsqrt_table = 16'd33703;
      6'd61: rsqrt_table = 16'd33427;
      6'd62: rsqrt_table = 16'd33159;
      6'd63: rsqrt_table = 16'd32897;
      default: rsqrt_table = 16'd65535;
    endcase
  endfunction

endpackage
