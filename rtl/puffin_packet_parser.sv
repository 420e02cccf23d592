// Ingress packet parser: header decode, length check, staging and tile word hand-off.
module puffin_packet_parser
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_clear_n,         // fabric reset on core edges, aborts the packet
  input  logic word_valid,
  input  logic [63:0] word_data,
  input  logic word_last,
  output logic word_ready,
  output logic stage_write,
  output logic [3:0] stage_index,
  output logic [63:0] stage_data,
  output logic commit_camera,          // staging holds a complete group
  output logic commit_sun,
  output logic commit_reflect,
  output logic commit_limits,
  output logic tile_valid,
  output logic [10:0] tile_index,
  output logic [63:0] tile_data,
  output logic tile_complete,          // with the last word of a complete tile
  output logic tile_clear,             // first data word, the load slot turns invalid
  input  logic tile_ready,
  input  logic tile_busy,
  output logic start_pending,          // complete frame start held
  input  logic frame_start
);

  typedef enum logic [2:0] {
    IDLE,
    CONFIG,
    TILE,
    SKIP,
    HOLD
  } state_t;

  state_t state;
  state_t state_next;
  logic [10:0] count;
  logic [3:0] group;                   // camera, sun, reflectance, limits from bit 0
  logic [3:0] group_next;
  logic [3:0] header_group;
  logic [3:0] group_last;              // index of the group's last data word
  logic [7:0] packet_type;
  logic take;
  logic count_clear;
  logic commit_next;

  assign packet_type = word_data[63:56];

  always_comb begin
    case (packet_type)
      PKT_CAMERA: header_group = 4'b0001;
      PKT_SUN: header_group = 4'b0010;
      PKT_REFLECT: header_group = 4'b0100;
      PKT_LIMITS: header_group = 4'b1000;
      default: header_group = 4'b0000;
    endcase
  end

  always_comb begin
    case (1'b1)
      group[0]: group_last = 4'(CAMERA_WORDS - 1);
      group[1]: group_last = 4'(SUN_WORDS - 1);
      group[2]: group_last = 4'(REFLECT_WORDS - 1);
      default: group_last = 4'(LIMITS_WORDS - 1);
    endcase
  end

  // WORD ACCEPTANCE
  // A tile header waits for an idle tile writer. Otherwise the first data word could clear the
  // load slot before the previous tile's completion sets it.
  always_comb begin
    word_ready = 1'b0;
    if (fabric_clear_n) begin
      case (state)
        IDLE: word_ready = (packet_type != PKT_TILE) || !tile_busy;
        TILE: word_ready = tile_ready;
        HOLD: word_ready = 1'b0;
        default: word_ready = 1'b1;
      endcase
    end
  end

  assign take = word_valid && word_ready;

  // PACKET STATE
  always_comb begin
    state_next = state;
    group_next = group;
    count_clear = 1'b0;
    commit_next = 1'b0;
    tile_complete = 1'b0;

    case (state)
      IDLE: begin
        count_clear = 1'b1;
        if (take) begin
          case (packet_type)
            PKT_CAMERA, PKT_SUN, PKT_REFLECT, PKT_LIMITS: begin
              group_next = header_group;
              state_next = word_last ? IDLE : CONFIG;
            end
            PKT_TILE: begin
              state_next = word_last ? IDLE : TILE;
            end
            PKT_START: begin
              state_next = word_last ? HOLD : SKIP;
            end
            default: begin
              state_next = word_last ? IDLE : SKIP;
            end
          endcase
        end
      end
      CONFIG: begin
        if (take) begin
          if (word_last) begin
            commit_next = count[3:0] == group_last;
            state_next = IDLE;
          end else if (count[3:0] == group_last) begin
            state_next = SKIP;
          end
        end
      end
      TILE: begin
        if (take) begin
          tile_complete = word_last && (count == 11'(TILE_WORDS - 1));
          if (word_last) begin
            state_next = IDLE;
          end else if (count == 11'(TILE_WORDS - 1)) begin
            state_next = SKIP;
          end
        end
      end
      SKIP: begin
        if (take && word_last) begin
          state_next = IDLE;
        end
      end
      HOLD: begin
        if (frame_start) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A fabric reset abandons the packet being parsed but keeps a received frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      count <= '0;
      commit_camera <= 1'b0;
      commit_sun <= 1'b0;
      commit_reflect <= 1'b0;
      commit_limits <= 1'b0;
    end else begin
      if (!fabric_clear_n && state != HOLD) begin
        state <= IDLE;
      end else begin
        state <= state_next;
      end
      group <= group_next;
      if (count_clear) begin
        count <= '0;
      end else if (take) begin
        count <= count + 1'b1;
      end
      commit_camera <= commit_next && group[0];
      commit_sun <= commit_next && group[1];
      commit_reflect <= commit_next && group[2];
      commit_limits <= commit_next && group[3];
    end
  end

  // OUTPUTS
  assign stage_write = take && state == CONFIG;
  assign stage_index = count[3:0];
  assign stage_data = word_data;

  assign tile_valid = take && state == TILE;
  assign tile_index = count;
  assign tile_data = word_data;
  assign tile_clear = tile_valid && count == '0;

  assign start_pending = state == HOLD;

  // CHECKS
  a_hold_takes_nothing: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == HOLD && take));
  a_tile_after_last_tile: assert property (@(posedge clk) disable iff (!rst_n)
    !(tile_clear && tile_busy));

endmodule
