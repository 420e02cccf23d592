// Hit shader: albedo read, surface normal and Lambert or lunar-Lambert reflectance.
module puffin_shader
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  reflect_t reflect,
  input  sun_t sun,
  input  render_t render,
  input  logic [MARCH_LANES-1:0] hit_valid,
  input  hit_t [MARCH_LANES-1:0] hit,
  output logic [MARCH_LANES-1:0] hit_ready,
  output logic albedo_valid,
  output bank_read_t albedo_read,
  input  logic albedo_grant,
  input  logic [BANKS-1:0][31:0] albedo_data,
  output logic shade_valid,
  output shade_t shade,
  output logic busy
);

  localparam int LANE_W = (MARCH_LANES > 1) ? $clog2(MARCH_LANES) : 1;

  // ARITHMETIC HELPERS
  localparam int WIDE_W = 38;
  localparam int ROWS = 17;
  localparam int PREFIX_LEVELS = 6;

  typedef logic [WIDE_W-1:0] row_t;
  typedef logic [ROWS-1:0][WIDE_W-1:0] rows_t;
  typedef logic [1:0][WIDE_W-1:0] pair_t;      // sum and carry rows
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

  // The sign row is negated as its complement plus the carry into the final adder.
  function automatic pair_t signed_rows(input logic signed [20:0] multiplicand, input logic signed [16:0] multiplier);
    rows_t rows;
    for (int index = 0; index < 16; index++) begin
      rows[index] = multiplier[index] ? (WIDE_W'(multiplicand) << index) : '0;
    end
    rows[16] = multiplier[16] ? ~(WIDE_W'(multiplicand) << 16) : '0;
    rows = compress(compress(compress(compress(compress(compress(rows, 17), 12), 8), 6), 4), 3);
    return rows[1:0];
  endfunction

  function automatic pair_t unsigned_rows(input logic [17:0] multiplicand, input logic [15:0] multiplier);
    rows_t rows;
    rows = '0;
    for (int index = 0; index < 16; index++) begin
      rows[index] = multiplier[index] ? (WIDE_W'(multiplicand) << index) : '0;
    end
    rows = compress(compress(compress(compress(compress(compress(rows, 16), 11), 8), 6), 4), 3);
    return rows[1:0];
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

  // Front steps: slope, dot products, norm, albedo and cosines.
  localparam logic [3:0] F_IDLE = 4'd0;
  localparam logic [3:0] F_GRADIENT = 4'd1;
  localparam logic [3:0] F_SLOPE_MUL = 4'd2;
  localparam logic [3:0] F_SLOPE_WAIT = 4'd3;
  localparam logic [3:0] F_SLOPE = 4'd4;
  localparam logic [3:0] F_SUN_MUL = 4'd5;
  localparam logic [3:0] F_VIEW_MUL = 4'd6;
  localparam logic [3:0] F_SUN_DOT = 4'd7;
  localparam logic [3:0] F_VIEW_DOT = 4'd8;
  localparam logic [3:0] F_NORM = 4'd9;
  localparam logic [3:0] F_RSQRT = 4'd10;
  localparam logic [3:0] F_COS_MUL = 4'd11;
  localparam logic [3:0] F_ALBEDO_Y = 4'd12;
  localparam logic [3:0] F_COS = 4'd13;
  localparam logic [3:0] F_ALBEDO = 4'd14;
  localparam logic [3:0] F_DONE = 4'd15;

  // Back states: reflectance and intensity.
  typedef enum logic [2:0] {
    B_IDLE,
    B_DIVIDE,
    B_WEIGHT_WAIT,
    B_REFLECT,
    B_ALBEDO_WAIT,
    B_GAIN,
    B_GAIN_WAIT,
    B_OUTPUT
  } back_state_t;

  logic gated_clk;

  // HIT QUEUES
  logic [MARCH_LANES-1:0][1:0][$bits(hit_t)-1:0] queue_entry;
  logic [MARCH_LANES-1:0][1:0] queue_count;
  logic [MARCH_LANES-1:0] queue_write_slot;
  logic [MARCH_LANES-1:0] queue_read_slot;
  logic [MARCH_LANES-1:0] queue_pop;
  logic [LANE_W-1:0] next_lane;                // first lane looked at for the next pop
  logic [3:0] front_step;
  logic front_take;
  logic [LANE_W-1:0] take_lane;
  logic stage_load;
  logic staged_valid;
  hit_t taken;
  hit_t staged;

  always_comb begin
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      hit_ready[lane] = (queue_count[lane] != 2'd2);
    end
  end

  // Pop in round-robin order from the first lane at or after next_lane.
  always_comb begin
    logic found;
    int lane;
    found = 1'b0;
    take_lane = '0;
    for (int offset = 0; offset < MARCH_LANES; offset++) begin
      lane = (int'(next_lane) + offset) % MARCH_LANES;
      if (!found && queue_count[lane] != 2'd0) begin
        found = 1'b1;
        take_lane = LANE_W'(lane);
      end
    end
    stage_load = found && (!staged_valid || front_take);
    queue_pop = '0;
    queue_pop[take_lane] = stage_load;
    taken = hit_t'(queue_entry[take_lane][queue_read_slot[take_lane]]);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write_slot <= '0;
      queue_read_slot <= '0;
      next_lane <= '0;
    end else begin
      for (int lane = 0; lane < MARCH_LANES; lane++) begin
        logic push;
        push = hit_valid[lane] && hit_ready[lane];
        if (push) begin
          queue_write_slot[lane] <= !queue_write_slot[lane];
        end
        if (queue_pop[lane]) begin
          queue_read_slot[lane] <= !queue_read_slot[lane];
        end
        if (push && !queue_pop[lane]) begin
          queue_count[lane] <= queue_count[lane] + 2'd1;
        end else if (!push && queue_pop[lane]) begin
          queue_count[lane] <= queue_count[lane] - 2'd1;
        end
      end
      if (stage_load) begin
        if (take_lane == LANE_W'(MARCH_LANES - 1)) begin
          next_lane <= '0;
        end else begin
          next_lane <= take_lane + LANE_W'(1);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      if (hit_valid[lane] && hit_ready[lane]) begin
        queue_entry[lane][queue_write_slot[lane]] <= hit[lane];
      end
    end
  end

  // HIT STAGE
  // The popped hit waits in its own register, so the queue select drives only this stage
  // and not the front registers and the albedo address behind them.
  assign front_take = staged_valid && (front_step == F_IDLE);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (stage_load) begin
      staged_valid <= 1'b1;
    end else if (front_take) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_load) begin
      staged <= taken;
    end
  end

  // FRONT REGISTERS
  logic front_advance;
  logic back_idle;
  logic [PIXEL_W-1:0] front_pixel;
  logic [RANGE_W-1:0] front_range;
  logic [HEIGHT_W-1:0] h00;
  logic [HEIGHT_W-1:0] h10;
  logic [HEIGHT_W-1:0] h01;
  logic [HEIGHT_W-1:0] h11;
  logic [7:0] frac_x;
  logic [7:0] frac_y;
  logic signed [17:0] grad_x;
  logic signed [17:0] grad_y;
  logic signed [15:0] slope_x;                 // Q4.12
  logic signed [15:0] slope_y;
  logic signed [16:0] negated_slope_x;
  logic signed [16:0] negated_slope_y;
  logic signed [20:0] dot_sun;                 // Q.14
  logic signed [20:0] dot_view;
  logic signed [20:0] sum_base;                // base row bits 32:12
  logic [5:0] rsqrt_index;
  logic [1:0] rsqrt_shift;
  logic [15:0] rsqrt;                          // Q0.16
  logic [15:0] albedo_row0;                    // Q8.8
  logic [15:0] albedo_row1;
  logic [15:0] front_albedo;
  logic [14:0] front_cos_sun;                  // Q1.14
  logic [14:0] front_cos_view;

  // Shared multipliers with registered operands and product, two cycles a product
  logic signed [20:0] mul0_a;
  logic signed [16:0] mul0_b;
  logic signed [20:0] mul1_a;
  logic signed [16:0] mul1_b;
  logic signed [37:0] product0;
  logic signed [37:0] product1;

  // The final adders are Kogge-Stone trees whose levels are kept as nets, because logic
  // mapping otherwise folds them back into ripple chains that miss the cycle.
  pair_t product0_rows;
  pair_t product1_rows;
  (* keep *) prefix_t product0_prefix;
  (* keep *) prefix_t product1_prefix;
  row_t product0_next;
  row_t product1_next;

  always_comb begin
    product0_rows = signed_rows(mul0_a, mul0_b);
    product1_rows = signed_rows(mul1_a, mul1_b);
    product0_prefix = prefix_tree(product0_rows[0], product0_rows[1], mul0_b[16]);
    product1_prefix = prefix_tree(product1_rows[0], product1_rows[1], mul1_b[16]);
    product0_next = prefix_sum(product0_prefix, mul0_b[16]);
    product1_next = prefix_sum(product1_prefix, mul1_b[16]);
  end

  // ALBEDO READ
  logic albedo_request;
  logic [1:0] albedo_wait;                     // grant seen one and two cycles ago
  logic albedo_present;
  logic [7:0] a00;
  logic [7:0] a10;
  logic [7:0] a01;
  logic [7:0] a11;
  bank_read_t front_read;

  always_comb begin
    logic [5:0] row0;
    logic [5:0] row1;
    logic [3:0] column0;
    logic [3:0] column1;
    row0 = staged.cy;
    row1 = staged.cy + 6'd1;
    column0 = staged.cx[5:2];
    column1 = column0 + 4'd1;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [5:0] row;
      logic [3:0] column;
      row = (bank[1] == row0[0]) ? row0 : row1;
      column = (bank[0] == column0[0]) ? column0 : column1;
      front_read.addr[bank] = {render.slot, row[5:1], column[3:1]};
      front_read.banks[bank] = (bank[0] == column0[0]) || (staged.cx[1:0] == 2'd3);
    end
  end

  assign albedo_valid = albedo_request;

  always_ff @(posedge gated_clk) begin
    if (front_take) begin
      albedo_read <= front_read;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      albedo_request <= 1'b0;
      albedo_wait <= '0;
      albedo_present <= 1'b0;
    end else begin
      if (front_take) begin
        albedo_request <= 1'b1;
      end else if (albedo_grant) begin
        albedo_request <= 1'b0;
      end
      albedo_wait <= {albedo_wait[0], albedo_request && albedo_grant};
      if (front_take) begin
        albedo_present <= 1'b0;
      end else if (albedo_wait[1]) begin
        albedo_present <= 1'b1;
      end
    end
  end

  // Posts are taken from the bank output registers two cycles after the grant.
  logic [1:0][1:0][31:0] albedo_word;          // [row][column]
  logic [5:0] albedo_cell_x;
  logic [5:0] albedo_cell_y;
  logic [1:0] albedo_post;
  logic [1:0] albedo_next_post;

  always_comb begin
    albedo_post = albedo_cell_x[1:0];
    albedo_next_post = albedo_post + 2'd1;
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        albedo_word[row][column] = albedo_data[{albedo_cell_y[0] ^ row[0], albedo_cell_x[2] ^ column[0]}];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (albedo_wait[1]) begin
      a00 <= albedo_word[0][0][8*albedo_post +: 8];
      a01 <= albedo_word[1][0][8*albedo_post +: 8];
      if (albedo_post == 2'd3) begin
        a10 <= albedo_word[0][1][7:0];
        a11 <= albedo_word[1][1][7:0];
      end else begin
        a10 <= albedo_word[0][0][8*albedo_next_post +: 8];
        a11 <= albedo_word[1][0][8*albedo_next_post +: 8];
      end
    end
  end

  // FRONT SEQUENCE
  logic albedo_missing;

  assign albedo_missing = (front_step == F_VIEW_DOT) && !albedo_present;
  assign front_advance = !albedo_missing && !((front_step == F_DONE) && !back_idle);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_step <= F_IDLE;
    end else if (front_take) begin
      front_step <= F_GRADIENT;
    end else if (front_step != F_IDLE && front_advance) begin
      front_step <= front_step + 4'd1;
    end
  end

  logic [8:0] weight_x0;
  logic [8:0] weight_y0;
  logic [21:0] cos_sun_raw;
  logic [21:0] cos_view_raw;

  assign weight_x0 = 9'd256 - {1'b0, frac_x};
  assign weight_y0 = 9'd256 - {1'b0, frac_y};
  assign cos_sun_raw = 22'(product0 >>> 16);
  assign cos_view_raw = 22'(product1 >>> 16);

  // PRODUCT SUM
  // The dot products, the norm and the albedo rows are each both products plus a base row,
  // so one carry-save level and one kept prefix tree serve them all (33 bits cover every result).
  // The dot products are built from the negated slopes to keep a complement off this path, and
  // the base is a register loaded one step ahead. The norm's 2^24 lies above every albedo bit,
  // so it stays the base from F_NORM to the end of the hit.
  rows_t sum_rows;
  (* keep *) prefix_t sum_prefix;
  logic [32:0] product_sum;

  always_comb begin
    sum_rows = '0;
    sum_rows[2:0] = {WIDE_W'(product1[32:0]), WIDE_W'(product0[32:0]), WIDE_W'({sum_base, 12'd0})};
    sum_rows = compress(sum_rows, 3);
    sum_prefix = prefix_tree(WIDE_W'(sum_rows[0][32:0]), WIDE_W'(sum_rows[1][32:0]), 1'b0);
    product_sum = 33'(prefix_sum(sum_prefix, 1'b0));
  end

  always_ff @(posedge gated_clk) begin
    if (front_take) begin
      front_pixel <= staged.pixel;
      front_range <= staged.range;
      h00 <= staged.h00;
      h10 <= staged.h10;
      h01 <= staged.h01;
      h11 <= staged.h11;
      frac_x <= staged.fx;
      frac_y <= staged.fy;
      albedo_cell_x <= staged.cx;
      albedo_cell_y <= staged.cy;
    end
  end

  // Each step register is enabled by its step alone, which keeps front_take and the back end
  // off these wide enables. This holds every result because nothing loads in F_IDLE or F_DONE,
  // the products are not read before F_SLOPE, and the products and the F_VIEW_DOT loads wait
  // for the albedo posts.
  always_ff @(posedge gated_clk) begin
    if (!albedo_missing) begin
      product0 <= $signed(product0_next);
      product1 <= $signed(product1_next);
    end
    case (front_step)
      F_GRADIENT: begin
        grad_x <= 18'(h10) - 18'(h00) + 18'(h11) - 18'(h01);
        grad_y <= 18'(h01) - 18'(h00) + 18'(h11) - 18'(h10);
      end
      F_SLOPE_MUL: begin
        mul0_a <= 21'(grad_x);
        mul0_b <= $signed({1'b0, reflect.kz});
        mul1_a <= 21'(grad_y);
        mul1_b <= $signed({1'b0, reflect.kz});
      end
      F_SLOPE: begin
        slope_x <= saturate(product0 >>> 5);
        slope_y <= saturate(product1 >>> 5);
        negated_slope_x <= -17'(saturate(product0 >>> 5));
        negated_slope_y <= -17'(saturate(product1 >>> 5));
      end
      F_SUN_MUL: begin
        mul0_a <= 21'(negated_slope_x);
        mul0_b <= 17'(sun.unit_x);
        mul1_a <= 21'(negated_slope_y);
        mul1_b <= 17'(sun.unit_y);
      end
      F_VIEW_MUL: begin
        sum_base <= 21'(sun.unit_z);
        mul0_a <= 21'(negated_slope_x);
        mul0_b <= 17'(reflect.view_x);
        mul1_a <= 21'(negated_slope_y);
        mul1_b <= 17'(reflect.view_y);
      end
      F_SUN_DOT: begin
        dot_sun <= product_sum[32:12];
        sum_base <= 21'(reflect.view_z);
        mul0_a <= 21'(slope_x);
        mul0_b <= 17'(slope_x);
        mul1_a <= 21'(slope_y);
        mul1_b <= 17'(slope_y);
      end
      F_VIEW_DOT: begin
        if (albedo_present) begin
          dot_view <= product_sum[32:12];
          sum_base <= 21'sd4096;
          mul0_a <= $signed({13'd0, a00});
          mul0_b <= $signed({8'd0, weight_x0});
          mul1_a <= $signed({13'd0, a10});
          mul1_b <= $signed({9'd0, frac_x});
        end
      end
      F_NORM: begin
        {rsqrt_shift, rsqrt_index} <= rsqrt_select(product_sum[31:0]);
        mul0_a <= $signed({13'd0, a01});
        mul0_b <= $signed({8'd0, weight_x0});
        mul1_a <= $signed({13'd0, a11});
        mul1_b <= $signed({9'd0, frac_x});
      end
      F_RSQRT: begin
        rsqrt <= rsqrt_table(rsqrt_index) >> rsqrt_shift;
        albedo_row0 <= product_sum[15:0];
      end
      F_COS_MUL: begin
        albedo_row1 <= product_sum[15:0];
        mul0_a <= dot_sun;
        mul0_b <= $signed({1'b0, rsqrt});
        mul1_a <= dot_view;
        mul1_b <= $signed({1'b0, rsqrt});
      end
      F_ALBEDO_Y: begin
        mul0_a <= $signed({5'd0, albedo_row0});
        mul0_b <= $signed({8'd0, weight_y0});
        mul1_a <= $signed({5'd0, albedo_row1});
        mul1_b <= $signed({9'd0, frac_y});
      end
      F_COS: begin
        front_cos_sun <= clamp_cos(cos_sun_raw);
        front_cos_view <= clamp_cos(cos_view_raw);
      end
      F_ALBEDO: begin
        front_albedo <= product_sum[23:8];
      end
      default: begin
      end
    endcase
  end

  function automatic logic signed [15:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -38'sd32768) begin
      saturate = -16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  function automatic logic [14:0] clamp_cos(input logic signed [21:0] value);
    if (value[21]) begin
      clamp_cos = 15'd0;
    end else if (value > 22'sd16384) begin
      clamp_cos = 15'd16384;
    end else begin
      clamp_cos = value[14:0];
    end
  endfunction

  // Shift k and table index from the top six bits of the norm at an even position
  function automatic logic [7:0] rsqrt_select(input logic [31:0] value);
    if (value[31:26] == '0) begin
      rsqrt_select = {2'd0, value[25:20]};
    end else if (value[31:28] == '0) begin
      rsqrt_select = {2'd1, value[27:22]};
    end else if (value[31:30] == '0) begin
      rsqrt_select = {2'd2, value[29:24]};
    end else begin
      rsqrt_select = {2'd3, value[31:26]};
    end
  endfunction

  // BACK END
  back_state_t back_state;
  logic [PIXEL_W-1:0] back_pixel;
  logic [RANGE_W-1:0] back_range;
  logic [15:0] back_albedo;
  logic [16:0] back_sum;                       // s = cos_i + cos_e
  logic [16:0] back_sum_triple;
  logic [15:0] remainder;
  logic [13:0] quotient;
  logic [2:0] digit_count;
  logic [15:0] dividend_low;
  logic [15:0] lambert_part;
  logic [17:0] back_mul_a;
  logic [15:0] back_mul_b;
  logic [33:0] back_product;
  pair_t back_rows;
  (* keep *) prefix_t back_prefix;
  logic [33:0] back_product_next;

  always_comb begin
    back_rows = unsigned_rows(back_mul_a, back_mul_b);
    back_prefix = prefix_tree(back_rows[0], back_rows[1], 1'b0);
    back_product_next = 34'(prefix_sum(back_prefix, 1'b0));
  end

  assign back_idle = (back_state == B_IDLE);

  // Radix-4 restoring division of cos_i * 16384 by s, two quotient bits a cycle
  logic [17:0] division_step;
  logic [15:0] division_less1;
  logic [15:0] division_less2;
  logic [15:0] division_less3;
  logic [1:0] division_digit;
  logic [15:0] division_remainder;

  always_comb begin
    division_step = {remainder, dividend_low[15:14]};
    division_less1 = 16'(division_step - {1'b0, back_sum});
    division_less2 = 16'(division_step - {back_sum, 1'b0});
    division_less3 = 16'(division_step - {1'b0, back_sum_triple});
    if (division_step >= {1'b0, back_sum_triple}) begin
      division_digit = 2'd3;
      division_remainder = division_less3;
    end else if (division_step >= {back_sum, 1'b0}) begin
      division_digit = 2'd2;
      division_remainder = division_less2;
    end else if (division_step >= {1'b0, back_sum}) begin
      division_digit = 2'd1;
      division_remainder = division_less1;
    end else begin
      division_digit = 2'd0;
      division_remainder = division_step[15:0];
    end
  end

  logic [15:0] reflect_sum;
  logic [15:0] lunar_quotient;

  assign reflect_sum = lambert_part + back_product[22:7];
  assign lunar_quotient = (back_sum == '0) ? 16'd0 : {quotient[13:0], division_digit};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_state <= B_IDLE;
      shade_valid <= 1'b0;
    end else begin
      shade_valid <= 1'b0;
      case (back_state)
        B_IDLE: begin
          if (front_step == F_DONE) begin
            back_state <= reflect.lunar ? B_DIVIDE : B_ALBEDO_WAIT;
          end
        end
        B_DIVIDE: begin
          if (digit_count == 3'd7) begin
            back_state <= B_WEIGHT_WAIT;
          end
        end
        B_WEIGHT_WAIT: begin
          back_state <= B_REFLECT;
        end
        B_REFLECT: begin
          back_state <= B_ALBEDO_WAIT;
        end
        B_ALBEDO_WAIT: begin
          back_state <= B_GAIN;
        end
        B_GAIN: begin
          back_state <= B_GAIN_WAIT;
        end
        B_GAIN_WAIT: begin
          back_state <= B_OUTPUT;
        end
        default: begin
          back_state <= B_IDLE;
          shade_valid <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    back_product <= back_product_next;
    case (back_state)
      B_IDLE: begin
        back_pixel <= front_pixel;
        back_range <= front_range;
        back_albedo <= front_albedo;
        back_sum <= {2'b00, front_cos_sun} + {2'b00, front_cos_view};
        back_sum_triple <= {2'b00, front_cos_sun} + {2'b00, front_cos_view}
                         + {1'b0, front_cos_sun, 1'b0} + {1'b0, front_cos_view, 1'b0};
        remainder <= {3'd0, front_cos_sun[14:2]};
        dividend_low <= {front_cos_sun[1:0], 14'd0};
        digit_count <= '0;
        if (reflect.lunar) begin
          back_mul_a <= 18'(9'd256 - {1'b0, reflect.weight});
          back_mul_b <= {1'b0, front_cos_sun};
        end else begin
          back_mul_a <= {2'b00, front_albedo};
          back_mul_b <= {1'b0, front_cos_sun};
        end
      end
      B_DIVIDE: begin
        remainder <= division_remainder;
        quotient <= {quotient[11:0], division_digit};
        dividend_low <= {dividend_low[13:0], 2'b00};
        digit_count <= digit_count + 3'd1;
        if (digit_count == 3'd1) begin
          lambert_part <= back_product[23:8];
        end
        back_mul_a <= {10'd0, reflect.weight};
        back_mul_b <= lunar_quotient;
      end
      B_REFLECT: begin
        back_mul_a <= {2'b00, back_albedo};
        back_mul_b <= reflect_sum;
      end
      B_GAIN: begin
        back_mul_a <= back_product[31:14];
        back_mul_b <= reflect.gain;
      end
      B_OUTPUT: begin
        shade.pixel <= back_pixel;
        shade.range <= back_range;
        shade.intensity <= 10'(intensity_of(back_product));
      end
      default: begin
      end
    endcase
  end

  function automatic logic [9:0] intensity_of(input logic [33:0] value);
    if (value[33:18] > 16'd1023) begin
      intensity_of = 10'd1023;
    end else begin
      intensity_of = value[27:18];
    end
  endfunction

  // CLOCK GATE
  logic queues_busy;

  always_comb begin
    queues_busy = 1'b0;
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      queues_busy = queues_busy || (queue_count[lane] != 2'd0);
    end
  end

  assign busy = queues_busy || staged_valid || (front_step != F_IDLE) || !back_idle || shade_valid;

  puffin_clock_gate u_cg (
    .clk(clk),
    .enable(busy || (|hit_valid)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    !albedo_grant || albedo_valid)
    else $error("shader: albedo grant without request");

  for (genvar lane = 0; lane < MARCH_LANES; lane++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !hit_valid[lane] || (hit_ready[lane] == (queue_count[lane] != 2'd2)))
      else $error("shader: queue of lane %0d ready while full", lane);
  end

endmodule
