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

  // ARITHMETIC HELPERS
  localparam int WIDE_W = 36;
  localparam int ROWS = 9;
  localparam int PREFIX_LEVELS = 6;

  typedef logic [WIDE_W-1:0] row_t;
  typedef logic [ROWS-1:0][WIDE_W-1:0] rows_t;
  typedef logic [1:0][WIDE_W-1:0] span_t;      // generate, propagate
  typedef span_t [PREFIX_LEVELS:0] prefix_t;

  // Each full group of three rows becomes a sum row and a carry row.
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    int groups;
    next = '0;
    groups = count / 3;
    for (int group = 0; group < groups; group++) begin
      next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      next[2*group+1] = ((rows[3*group] & rows[3*group+1])
                       | (rows[3*group] & rows[3*group+2])
                       | (rows[3*group+1] & rows[3*group+2])) << 1;
    end
    for (int rest = 0; rest < count - 3 * groups; rest++) begin
      next[2*groups+rest] = rows[3*groups+rest];
    end
    return next;
  endfunction

  // Signed multiplicand times unsigned 8-bit multiplier, with an addend in the ninth row
  function automatic rows_t product_rows(input row_t multiplicand, input logic [7:0] multiplier, input row_t addend);
    rows_t rows;
    for (int index = 0; index < 8; index++) begin
      rows[index] = multiplier[index] ? (multiplicand << index) : '0;
    end
    rows[8] = addend;
    return rows;
  endfunction

  function automatic span_t prefix_level(input span_t span, input int distance);
    span_t next;
    next = span;
    for (int index = distance; index < WIDE_W; index++) begin
      next[0][index] = span[0][index] | (span[1][index] & span[0][index-distance]);
      next[1][index] = span[1][index] & span[1][index-distance];
    end
    return next;
  endfunction

  function automatic prefix_t prefix_tree(input row_t left, input row_t right, input logic carry_in);
    prefix_t prefix;
    prefix[0][0] = left & right;
    prefix[0][1] = left ^ right;
    prefix[0][0][0] = prefix[0][0][0] | (prefix[0][1][0] & carry_in);
    for (int level = 1; level <= PREFIX_LEVELS; level++) begin
      prefix[level] = prefix_level(prefix[level-1], 1 << (level - 1));
    end
    return prefix;
  endfunction

  function automatic row_t prefix_sum(input prefix_t prefix, input logic carry_in);
    return prefix[0][1] ^ {prefix[PREFIX_LEVELS][0][WIDE_W-2:0], carry_in};
  endfunction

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
  logic signed [HEIGHT_W:0] s4_difference_x;  // h10 - h00
  logic signed [HEIGHT_W:0] s4_difference_y;  // h01 - h00
  logic signed [HEIGHT_W+1:0] s4_difference_xy; // h11 - h01 - h10 + h00
  logic [23:0] s5_row0;                        // r0, Q16.8
  logic signed [24:0] s5_row_difference;       // r1 - r0, Q16.8
  logic signed [26:0] s5_z_ceiling;            // ceil(z/4)
  row_t s6_product_sum;                        // (r1 - r0)*fy, carry-save
  row_t s6_product_carry;
  logic signed [27:0] s6_bound;                // ceil(z/4) - r0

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

  // L3 ROW DIFFERENCES
  // The adders below and in L4 and L6 are Kogge-Stone trees. Their levels are kept as nets
  // because logic mapping otherwise folds them back into ripple chains that miss the cycle.
  row_t l3_h00;
  row_t l3_h10;
  row_t l3_h01;
  row_t l3_h11;
  rows_t l3_cross_rows;
  row_t [2:0] l3_left;                         // h10 - h00, h01 - h00, cross term
  row_t [2:0] l3_right;
  (* keep *) prefix_t [2:0] l3_prefix;
  row_t [2:0] l3_difference;

  always_comb begin
    l3_h00 = WIDE_W'(l3_context.heights[0]);
    l3_h10 = WIDE_W'(l3_context.heights[1]);
    l3_h01 = WIDE_W'(l3_context.heights[2]);
    l3_h11 = WIDE_W'(l3_context.heights[3]);
    l3_cross_rows = '0;
    l3_cross_rows[0] = l3_h11;
    l3_cross_rows[1] = l3_h00;
    l3_cross_rows[2] = ~l3_h01;
    l3_cross_rows = compress(l3_cross_rows, 3);
    l3_cross_rows[1][0] = 1'b1;                // first +1 of the two negations
    l3_cross_rows[2] = ~l3_h10;
    l3_cross_rows = compress(l3_cross_rows, 3);

    l3_left[0] = l3_h10;
    l3_right[0] = ~l3_h00;
    l3_left[1] = l3_h01;
    l3_right[1] = ~l3_h00;
    l3_left[2] = l3_cross_rows[0];
    l3_right[2] = l3_cross_rows[1];
    for (int adder = 0; adder < 3; adder++) begin
      l3_prefix[adder] = prefix_tree(WIDE_W'(l3_left[adder][HEIGHT_W+1:0]), WIDE_W'(l3_right[adder][HEIGHT_W+1:0]), 1'b1);
      l3_difference[adder] = prefix_sum(l3_prefix[adder], 1'b1);
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_context <= l3_context;
    s4_probe <= s3_probe;
    s4_lost <= s3_lost;
    s4_difference_x <= l3_difference[0][HEIGHT_W:0];
    s4_difference_y <= l3_difference[1][HEIGHT_W:0];
    s4_difference_xy <= l3_difference[2][HEIGHT_W+1:0];
  end

  // L4 INTERPOLATION ALONG X
  // r0 = h00*256 + (h10 - h00)*fx and r1 - r0 = (h01 - h00)*256 + (h11 - h01 - h10 + h00)*fx
  rows_t [1:0] l4_rows;
  (* keep *) prefix_t [1:0] l4_prefix;
  row_t [1:0] l4_sum;

  always_comb begin
    l4_rows[0] = product_rows(WIDE_W'(s4_difference_x), s4_probe.frac_x, WIDE_W'({s4_context.heights[0], 8'd0}));
    l4_rows[1] = product_rows(WIDE_W'(s4_difference_xy), s4_probe.frac_x, WIDE_W'(s4_difference_y) << 8);
    for (int adder = 0; adder < 2; adder++) begin
      l4_rows[adder] = compress(compress(compress(compress(l4_rows[adder], 9), 6), 4), 3);
      l4_prefix[adder] = prefix_tree(WIDE_W'(l4_rows[adder][0][24:0]), WIDE_W'(l4_rows[adder][1][24:0]), 1'b0);
      l4_sum[adder] = prefix_sum(l4_prefix[adder], 1'b0);
    end
  end

  always_ff @(posedge gated_clk) begin
    s5_context <= s4_context;
    s5_probe <= s4_probe;
    s5_lost <= s4_lost;
    s5_row0 <= l4_sum[0][23:0];
    s5_row_difference <= l4_sum[1][24:0];
    s5_z_ceiling <= 27'((30'(s4_context.z) + 30'sd3) >>> 2);
  end

  // L5 INTERPOLATION ALONG Y
  // The product (r1 - r0)*fy stays in carry-save form. The position is below when
  // 256*ceil((z - 4*r0)/4) <= (r1 - r0)*fy, which equals z <= 4*h exactly.
  rows_t l5_rows;

  always_comb begin
    l5_rows = product_rows(WIDE_W'(s5_row_difference), s5_probe.frac_y, '0);
    l5_rows = compress(compress(compress(compress(l5_rows, 8), 6), 4), 3);
  end

  always_ff @(posedge gated_clk) begin
    s6_context <= s5_context;
    s6_probe <= s5_probe;
    s6_lost <= s5_lost;
    s6_product_sum <= l5_rows[0];
    s6_product_carry <= l5_rows[1];
    s6_bound <= 28'(s5_z_ceiling) - $signed({4'd0, s5_row0});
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

  rows_t l6_rows;
  (* keep *) prefix_t l6_prefix;
  row_t l6_margin;                             // product - 256*bound, sign only

  always_comb begin
    l6_rows = '0;
    l6_rows[0] = s6_product_sum;
    l6_rows[1] = s6_product_carry;
    l6_rows[2] = ~WIDE_W'({s6_bound, 8'd0});
    l6_rows = compress(l6_rows, 3);
    l6_prefix = prefix_tree(l6_rows[0], l6_rows[1], 1'b1);
    l6_margin = prefix_sum(l6_prefix, 1'b1);
  end

  always_comb begin
    l6_below = s6_probe.in_tile && !s6_probe.above && !l6_margin[WIDE_W-1];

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
  // so its footprint addresses are exactly eight cycles apart. The history must
  // lie after the last reset: in test mode a minimum reset spans only six edges.
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
      && $past(rst_n, 6) && $past(rst_n, 7) && $past(stage_active[0], 7))
    || (stage_active[7] && s7_context.pixel == $past(s0_context.pixel, 7)))
    else $error("lane %0d: context took other than seven cycles from L0 to L7", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(rst_n) && $past(stage_active[7] && !s7_release)) || (stage_active[0] && s0_context.pixel == $past(s7_context.pixel)))
    else $error("lane %0d: context did not return from L7 to L0", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    !read_valid || ($countones(read.banks) == 2 || $countones(read.banks) == 4))
    else $error("lane %0d: footprint request for other than two or four banks", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    !read_grant || read_valid)
    else $error("lane %0d: grant without request", LANE);

endmodule
