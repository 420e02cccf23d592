// Ray march lane with eight interleaved contexts in an eight-stage loop.
module puffin_march_lane
  import puffin_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  limits_t limits,
  input  sun_t sun,
  input  render_t render,
  output logic ray_ready,
  input  logic ray_valid,
  input  ray_t ray,
  output logic read_valid,
  output bank_read_t read,
  output logic read_retry,
  input  logic read_grant,
  input  logic [BANKS-1:0][63:0] bank_data,
  output logic hit_valid,
  output hit_t hit,
  input  logic hit_ready,
  output logic verdict_valid,
  output verdict_t verdict,
  output logic busy
);

  // TYPES
  typedef enum logic [1:0] {
    PRIMARY = 2'd0,
    BISECT = 2'd1,
    FINAL = 2'd2,
    SHADOW = 2'd3
  } phase_t;

  typedef struct packed {
    logic [PIXEL_W-1:0] pixel;
    phase_t phase;
    logic signed [POS_W-1:0] x;
    logic signed [POS_W-1:0] y;
    logic signed [Z_W-1:0] z;
    logic signed [STEP_XY_W-1:0] dx;
    logic signed [STEP_XY_W-1:0] dy;
    logic signed [STEP_Z_W-1:0] dz;
    logic [7:0] steps;                         // n of the primary ray
    logic [7:0] shadow_steps;                  // k of the shadow ray
    logic [1:0] halving;                       // j of the bisection evaluation
    logic [2:0] halved;                        // bisection moves taken, weights 8, 4, 2
    logic retry;
    logic footprint_valid;
    logic [5:0] footprint_x;
    logic [5:0] footprint_y;
    logic [3:0][HEIGHT_W-1:0] heights;         // h00, h10, h01, h11
  } context_t;

  typedef struct packed {
    logic [5:0] cell_x;                        // clamped to 0..62
    logic [5:0] cell_y;
    logic [7:0] frac_x;
    logic [7:0] frac_y;
    logic in_tile;
    logic gone;                                // outside and can no longer enter
    logic above;
    logic request;
  } probe_t;

  // LOOP REGISTERS
  logic gated_clk;
  logic [7:0] stage_active;

  context_t s0_context;
  context_t s1_context;
  context_t s2_context;
  context_t s3_context;
  context_t s4_context;
  context_t s5_context;
  context_t s6_context;
  context_t s7_context;

  probe_t s1_probe;
  probe_t s2_probe;
  probe_t s3_probe;
  probe_t s4_probe;
  probe_t s5_probe;
  probe_t s6_probe;
  probe_t s7_probe;

  bank_read_t s1_read;
  logic s2_granted;
  logic s2_lost;
  logic s3_granted;
  logic s3_lost;
  logic s4_lost;
  logic s5_lost;
  logic s6_lost;
  logic [23:0] s5_row0;                        // r0, Q16.8
  logic [23:0] s5_row1;
  logic [23:0] s6_height;                      // h, Q16.8

  logic s7_release;
  logic s7_hit;
  logic signed [STEP_XY_W-1:0] s7_delta_x;
  logic signed [STEP_XY_W-1:0] s7_delta_y;
  logic signed [20:0] s7_delta_z;
  verdict_t s7_verdict;
  logic s7_verdict_valid;

  // CLOCK GATE
  // The last context releases in L7 while still counted as active, so the
  // gate stays open for the edge that empties the loop.
  assign busy = |stage_active;

  puffin_clock_gate u_cg (
    .clk(clk),
    .enable(busy | ray_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // FRAME CONSTANTS
  logic [7:0] primary_last;
  logic [7:0] shadow_last;
  logic [7:0] primary_count;
  logic signed [20:0] shadow_start_dz;

  assign primary_count = (limits.primary_limit == 8'd0) ? 8'd1 : limits.primary_limit;
  assign primary_last = primary_count - 8'd1;
  assign shadow_last = (limits.shadow_limit == 8'd0) ? 8'd1 : limits.shadow_limit;
  assign shadow_start_dz = $signed({5'd0, sun.bias}) + 21'(sun.step_z);

  // L0 FOOTPRINT ADDRESS AND REQUEST
  probe_t l0_probe;
  bank_read_t l0_read;
  logic l0_step_x_neg;
  logic l0_step_x_zero;
  logic l0_step_y_neg;
  logic l0_step_y_zero;
  logic l0_low_x;
  logic l0_low_y;
  logic l0_high_x;
  logic l0_high_y;
  logic l0_reuse;
  logic l0_needs_heights;
  logic [5:0] l0_row0;
  logic [5:0] l0_row1;
  logic [3:0] l0_column0;
  logic [3:0] l0_column1;

  always_comb begin
    if (s0_context.phase == SHADOW) begin
      l0_step_x_neg = sun.step_x[STEP_XY_W-1];
      l0_step_x_zero = (sun.step_x == '0);
      l0_step_y_neg = sun.step_y[STEP_XY_W-1];
      l0_step_y_zero = (sun.step_y == '0);
    end else begin
      l0_step_x_neg = s0_context.dx[STEP_XY_W-1];
      l0_step_x_zero = (s0_context.dx == '0);
      l0_step_y_neg = s0_context.dy[STEP_XY_W-1];
      l0_step_y_zero = (s0_context.dy == '0);
    end

    // range and height checks
    l0_low_x = s0_context.x[POS_W-1];
    l0_low_y = s0_context.y[POS_W-1];
    l0_high_x = !l0_low_x && (s0_context.x[POS_W-2:FRAC_SHIFT] > 9'd62);
    l0_high_y = !l0_low_y && (s0_context.y[POS_W-2:FRAC_SHIFT] > 9'd62);
    l0_probe.in_tile = !(l0_low_x || l0_high_x || l0_low_y || l0_high_y);
    l0_probe.gone = (l0_low_x && (l0_step_x_neg || l0_step_x_zero))
                 || (l0_high_x && !l0_step_x_neg)
                 || (l0_low_y && (l0_step_y_neg || l0_step_y_zero))
                 || (l0_high_y && !l0_step_y_neg);
    l0_probe.above = !s0_context.z[Z_W-1] && (s0_context.z[Z_W-2:10] > {1'b0, render.max_height});

    // clamped cell and fractions
    if (l0_low_x) begin
      l0_probe.cell_x = 6'd0;
      l0_probe.frac_x = 8'd0;
    end else if (l0_high_x) begin
      l0_probe.cell_x = 6'd62;
      l0_probe.frac_x = 8'd255;
    end else begin
      l0_probe.cell_x = s0_context.x[FRAC_SHIFT+5:FRAC_SHIFT];
      l0_probe.frac_x = s0_context.x[13:6];
    end
    if (l0_low_y) begin
      l0_probe.cell_y = 6'd0;
      l0_probe.frac_y = 8'd0;
    end else if (l0_high_y) begin
      l0_probe.cell_y = 6'd62;
      l0_probe.frac_y = 8'd255;
    end else begin
      l0_probe.cell_y = s0_context.y[FRAC_SHIFT+5:FRAC_SHIFT];
      l0_probe.frac_y = s0_context.y[13:6];
    end

    // read unless the carried footprint is the one needed
    if (s0_context.phase == FINAL) begin
      l0_needs_heights = render.valid;
    end else begin
      l0_needs_heights = render.valid && l0_probe.in_tile && !l0_probe.above;
    end
    l0_reuse = s0_context.footprint_valid
            && (s0_context.footprint_x == l0_probe.cell_x)
            && (s0_context.footprint_y == l0_probe.cell_y);
    l0_probe.request = l0_needs_heights && !l0_reuse;

    // bank words of the footprint
    l0_row0 = l0_probe.cell_y;
    l0_row1 = l0_probe.cell_y + 6'd1;
    l0_column0 = l0_probe.cell_x[5:2];
    l0_column1 = l0_column0 + 4'd1;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [5:0] row;
      logic [3:0] column;
      row = (bank[1] == l0_row0[0]) ? l0_row0 : l0_row1;
      column = (bank[0] == l0_column0[0]) ? l0_column0 : l0_column1;
      l0_read.addr[bank] = {render.slot, row[5:1], column[3:1]};
      l0_read.banks[bank] = (bank[0] == l0_column0[0]) || (l0_probe.cell_x[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_context <= s0_context;
    s1_probe <= l0_probe;
    s1_read <= l0_read;
  end

  assign read_valid = stage_active[1] && s1_probe.request;
  assign read = s1_read;
  assign read_retry = s1_context.retry;

  // L1 ARBITRATION
  always_ff @(posedge gated_clk) begin
    s2_context <= s1_context;
    s2_probe <= s1_probe;
    s2_granted <= s1_probe.request && read_grant;
    s2_lost <= s1_probe.request && !read_grant;
  end

  // L2 SRAM ACCESS
  always_ff @(posedge gated_clk) begin
    s3_context <= s2_context;
    s3_probe <= s2_probe;
    s3_granted <= s2_granted;
    s3_lost <= s2_lost;
  end

  // L3 RETURN CROSSBAR AND POST SELECT
  context_t l3_context;
  logic [1:0] l3_post;
  logic [1:0] l3_next_post;
  logic [1:0][1:0][63:0] l3_word;              // [row][column]

  always_comb begin
    l3_context = s3_context;
    l3_post = s3_probe.cell_x[1:0];
    l3_next_post = l3_post + 2'd1;
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        l3_word[row][column] = bank_data[{s3_probe.cell_y[0] ^ row[0], s3_probe.cell_x[2] ^ column[0]}];
      end
    end
    if (s3_granted) begin
      for (int row = 0; row < 2; row++) begin
        l3_context.heights[2*row] = l3_word[row][0][16*l3_post +: 16];
        if (l3_post == 2'd3) begin
          l3_context.heights[2*row+1] = l3_word[row][1][15:0];
        end else begin
          l3_context.heights[2*row+1] = l3_word[row][0][16*l3_next_post +: 16];
        end
      end
      l3_context.footprint_valid = 1'b1;
      l3_context.footprint_x = s3_probe.cell_x;
      l3_context.footprint_y = s3_probe.cell_y;
    end
    if (s3_lost) begin
      l3_context.retry = 1'b1;
    end else if (s3_granted) begin
      l3_context.retry = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_context <= l3_context;
    s4_probe <= s3_probe;
    s4_lost <= s3_lost;
  end

  // L4 INTERPOLATION ALONG X
  // r0 = h00*(256 - fx) + h10*fx equals the h00*256 + (h10 - h00)*fx form
  // exactly, and keeps both rows unsigned.
  logic [8:0] l4_weight0;
  logic [8:0] l4_weight1;

  assign l4_weight1 = {1'b0, s4_probe.frac_x};
  assign l4_weight0 = 9'd256 - l4_weight1;

  always_ff @(posedge gated_clk) begin
    s5_context <= s4_context;
    s5_probe <= s4_probe;
    s5_lost <= s4_lost;
    s5_row0 <= 24'(s4_context.heights[0]) * 24'(l4_weight0) + 24'(s4_context.heights[1]) * 24'(l4_weight1);
    s5_row1 <= 24'(s4_context.heights[2]) * 24'(l4_weight0) + 24'(s4_context.heights[3]) * 24'(l4_weight1);
  end

  // L5 INTERPOLATION ALONG Y
  logic [8:0] l5_weight0;
  logic [8:0] l5_weight1;
  logic [32:0] l5_sum;

  assign l5_weight1 = {1'b0, s5_probe.frac_y};
  assign l5_weight0 = 9'd256 - l5_weight1;
  assign l5_sum = 33'(s5_row0) * 33'(l5_weight0) + 33'(s5_row1) * 33'(l5_weight1);

  always_ff @(posedge gated_clk) begin
    s6_context <= s5_context;
    s6_probe <= s5_probe;
    s6_lost <= s5_lost;
    s6_height <= l5_sum[31:8];
  end

  // L6 HIT COMPARE AND CONTEXT STATE
  context_t l6_context;
  logic l6_below;
  logic l6_release;
  logic l6_hit;
  logic l6_verdict_valid;
  verdict_t l6_verdict;
  logic signed [STEP_XY_W-1:0] l6_delta_x;
  logic signed [STEP_XY_W-1:0] l6_delta_y;
  logic signed [20:0] l6_delta_z;
  logic signed [STEP_XY_W-1:0] l6_half_x;
  logic signed [STEP_XY_W-1:0] l6_half_y;
  logic signed [STEP_Z_W-1:0] l6_half_z;
  logic signed [STEP_XY_W-1:0] l6_back_x;
  logic signed [STEP_XY_W-1:0] l6_back_y;
  logic signed [STEP_Z_W-1:0] l6_back_z;
  logic [11:0] l6_hit_range;

  always_comb begin
    l6_below = s6_probe.in_tile && !s6_probe.above
            && ($signed(s6_context.z) <= $signed({2'b00, s6_height, 2'b00}));

    // bisection offsets D >>> (j + 1) and D >>> j
    case (s6_context.halving)
      2'd1: begin
        l6_half_x = s6_context.dx >>> 2;
        l6_half_y = s6_context.dy >>> 2;
        l6_half_z = s6_context.dz >>> 2;
        l6_back_x = s6_context.dx >>> 1;
        l6_back_y = s6_context.dy >>> 1;
        l6_back_z = s6_context.dz >>> 1;
      end
      2'd2: begin
        l6_half_x = s6_context.dx >>> 3;
        l6_half_y = s6_context.dy >>> 3;
        l6_half_z = s6_context.dz >>> 3;
        l6_back_x = s6_context.dx >>> 2;
        l6_back_y = s6_context.dy >>> 2;
        l6_back_z = s6_context.dz >>> 2;
      end
      2'd3: begin
        l6_half_x = s6_context.dx >>> 4;
        l6_half_y = s6_context.dy >>> 4;
        l6_half_z = s6_context.dz >>> 4;
        l6_back_x = s6_context.dx >>> 3;
        l6_back_y = s6_context.dy >>> 3;
        l6_back_z = s6_context.dz >>> 3;
      end
      default: begin
        l6_half_x = s6_context.dx >>> 1;
        l6_half_y = s6_context.dy >>> 1;
        l6_half_z = s6_context.dz >>> 1;
        l6_back_x = '0;
        l6_back_y = '0;
        l6_back_z = '0;
      end
    endcase

    if (s6_context.steps == 8'd0) begin
      l6_hit_range = 12'd0;
    end else begin
      l6_hit_range = {s6_context.steps - 8'd1, ~s6_context.halved, 1'b1};
    end

    l6_context = s6_context;
    l6_release = 1'b0;
    l6_hit = 1'b0;
    l6_verdict_valid = 1'b0;
    l6_verdict = '0;
    l6_verdict.pixel = s6_context.pixel;
    l6_delta_x = '0;
    l6_delta_y = '0;
    l6_delta_z = '0;

    case (s6_context.phase)
      PRIMARY: begin
        if (!render.valid) begin
          l6_release = 1'b1;
          l6_verdict_valid = 1'b1;
          l6_verdict.miss = 1'b1;
          l6_verdict.notile = 1'b1;
        end else if (s6_lost) begin
          l6_release = 1'b0;
        end else if (s6_probe.gone) begin
          l6_release = 1'b1;
          l6_verdict_valid = 1'b1;
          l6_verdict.miss = 1'b1;
          l6_verdict.left = 1'b1;
          l6_verdict.range = {4'd0, s6_context.steps, 4'd0};
        end else if (l6_below && s6_context.steps == 8'd0) begin
          l6_hit = 1'b1;
          l6_delta_x = sun.step_x;
          l6_delta_y = sun.step_y;
          l6_delta_z = shadow_start_dz;
        end else if (l6_below) begin
          l6_context.phase = BISECT;
          l6_context.halving = 2'd1;
          l6_context.halved = 3'd0;
          l6_delta_x = -l6_half_x;
          l6_delta_y = -l6_half_y;
          l6_delta_z = -21'(l6_half_z);
        end else if (s6_context.steps == primary_last) begin
          l6_release = 1'b1;
          l6_verdict_valid = 1'b1;
          l6_verdict.miss = 1'b1;
          l6_verdict.limit = 1'b1;
          l6_verdict.range = {4'd0, primary_count, 4'd0};
        end else begin
          l6_context.steps = s6_context.steps + 8'd1;
          l6_delta_x = s6_context.dx;
          l6_delta_y = s6_context.dy;
          l6_delta_z = 21'(s6_context.dz);
        end
      end

      BISECT: begin
        if (!s6_lost) begin
          l6_context.halved[2'd3 - s6_context.halving] = l6_below;
          if (s6_context.halving == 2'd3) begin
            l6_context.phase = FINAL;
          end
          l6_context.halving = s6_context.halving + 2'd1;
          if (l6_below) begin
            l6_delta_x = -l6_half_x;
            l6_delta_y = -l6_half_y;
            l6_delta_z = -21'(l6_half_z);
          end else begin
            l6_delta_x = l6_back_x - l6_half_x;
            l6_delta_y = l6_back_y - l6_half_y;
            l6_delta_z = 21'(l6_back_z) - 21'(l6_half_z);
          end
        end
      end

      FINAL: begin
        if (!s6_lost) begin
          l6_hit = 1'b1;
          l6_delta_x = sun.step_x;
          l6_delta_y = sun.step_y;
          l6_delta_z = shadow_start_dz;
        end
      end

      default: begin
        l6_verdict.range = {4'd0, l6_hit_range};
        if (s6_lost) begin
          l6_release = 1'b0;
        end else if (s6_probe.gone || s6_probe.above) begin
          l6_release = 1'b1;
          l6_verdict_valid = 1'b1;
        end else if (l6_below) begin
          l6_release = 1'b1;
          l6_verdict_valid = 1'b1;
          l6_verdict.shadow = 1'b1;
        end else if (s6_context.shadow_steps == shadow_last) begin
          l6_release = 1'b1;
          l6_verdict_valid = 1'b1;
        end else begin
          l6_context.shadow_steps = s6_context.shadow_steps + 8'd1;
          l6_delta_x = sun.step_x;
          l6_delta_y = sun.step_y;
          l6_delta_z = 21'(sun.step_z);
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    s7_context <= l6_context;
    s7_probe <= s6_probe;
    s7_release <= l6_release;
    s7_hit <= l6_hit;
    s7_verdict_valid <= l6_verdict_valid;
    s7_verdict <= l6_verdict;
    s7_delta_x <= l6_delta_x;
    s7_delta_y <= l6_delta_y;
    s7_delta_z <= l6_delta_z;
  end

  // L7 OUTPUTS
  assign verdict_valid = stage_active[7] && s7_verdict_valid;
  assign verdict = s7_verdict;

  assign hit_valid = stage_active[7] && s7_hit;
  assign hit.pixel = s7_context.pixel;
  assign hit.h00 = s7_context.heights[0];
  assign hit.h10 = s7_context.heights[1];
  assign hit.h01 = s7_context.heights[2];
  assign hit.h11 = s7_context.heights[3];
  assign hit.fx = s7_probe.frac_x;
  assign hit.fy = s7_probe.frac_y;
  assign hit.cx = s7_probe.cell_x;
  assign hit.cy = s7_probe.cell_y;

  always_comb begin
    if (s7_context.steps == 8'd0) begin
      hit.range = '0;
    end else begin
      hit.range = {4'd0, s7_context.steps - 8'd1, ~s7_context.halved, 1'b1};
    end
  end

  // L7 NEXT POSITION OR NEW RAY
  context_t l7_context;
  logic l7_free;
  logic l7_load;
  logic l7_move;

  assign l7_free = !stage_active[7] || s7_release;
  assign ray_ready = l7_free;
  assign l7_load = l7_free && ray_valid;

  // A hit that the shader cannot take is evaluated again on the next turn.
  assign l7_move = !s7_hit || hit_ready;

  always_comb begin
    l7_context = s7_context;
    if (l7_move) begin
      l7_context.x = s7_context.x + POS_W'(s7_delta_x);
      l7_context.y = s7_context.y + POS_W'(s7_delta_y);
      l7_context.z = s7_context.z + Z_W'(s7_delta_z);
    end
    if (s7_hit && hit_ready) begin
      l7_context.phase = SHADOW;
      l7_context.shadow_steps = 8'd1;
    end

    if (l7_load) begin
      l7_context = '0;
      l7_context.pixel = ray.pixel;
      l7_context.phase = PRIMARY;
      l7_context.x = ray.x;
      l7_context.y = ray.y;
      l7_context.z = ray.z;
      l7_context.dx = ray.dx;
      l7_context.dy = ray.dy;
      l7_context.dz = ray.dz;
    end
  end

  always_ff @(posedge gated_clk) begin
    s0_context <= l7_context;
  end

  // CONTEXT OCCUPANCY
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
    end else begin
      stage_active[0] <= l7_load || (stage_active[7] && !s7_release);
      stage_active[7:1] <= stage_active[6:0];
    end
  end

  // ASSERTIONS
  // A context reaches L7 seven cycles after L0, and L0 again one cycle later,
  // so its footprint addresses are exactly eight cycles apart.
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(stage_active[0], 7) || (stage_active[7] && s7_context.pixel == $past(s0_context.pixel, 7)))
    else $error("lane %0d: context took other than seven cycles from L0 to L7", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(stage_active[7] && !s7_release) || (stage_active[0] && s0_context.pixel == $past(s7_context.pixel)))
    else $error("lane %0d: context did not return from L7 to L0", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    !read_valid || ($countones(read.banks) == 2 || $countones(read.banks) == 4))
    else $error("lane %0d: footprint request for other than two or four banks", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    !read_grant || read_valid)
    else $error("lane %0d: grant without request", LANE);

endmodule
