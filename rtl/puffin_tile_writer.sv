// Tile writer: maps tile words to bank writes of the load slot and tracks the highest post.
module puffin_tile_writer
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load_slot,
  input  logic word_valid,
  input  logic [10:0] word_index,
  input  logic [63:0] word_data,
  input  logic word_complete,
  output logic word_ready,
  output logic busy,
  output logic write_valid,
  output tile_write_t write,
  input  logic write_grant,
  output logic done,                   // last word of a complete tile written
  output logic [HEIGHT_W-1:0] max_height
);

  // BANK MAPPING
  tile_write_t mapped;
  logic [8:0] albedo_index;

  assign albedo_index = word_index[8:0];

  always_comb begin
    mapped.data = word_data;
    if (word_index < 11'(TILE_ELEV_WORDS)) begin
      mapped.albedo = 1'b0;
      mapped.banks = 4'b0001 << {word_index[4], word_index[0]};
      mapped.addr = {load_slot, word_index[9:5], word_index[3:1]};
    end else begin
      mapped.albedo = 1'b1;
      mapped.banks = albedo_index[3] ? 4'b1100 : 4'b0011;
      mapped.addr = {load_slot, albedo_index[8:4], albedo_index[2:0]};
    end
  end

  // QUEUE CONTROL
  logic [1:0] count;
  logic head;
  logic tail;
  logic push;
  logic pop;

  logic queue_valid;
  logic stage_load;

  assign word_ready = count != 2'd2;
  assign push = word_valid && word_ready;
  assign queue_valid = count != 2'd0;
  assign pop = stage_load;
  assign busy = queue_valid || write_valid || done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  // GATED STORAGE
  logic gate_enable;
  logic gated_clk;
  tile_write_t entry [2];
  logic [1:0] entry_complete;
  logic [HEIGHT_W-1:0] entry_max [2];  // highest post of an elevation word
  logic [HEIGHT_W-1:0] word_max;
  logic [HEIGHT_W-1:0] pair_max [2];

  assign gate_enable = push || stage_load;

  puffin_clock_gate u_cg (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The word maximum is taken on entry, so that a granted write needs only one compare.
  assign pair_max[0] = word_data[15:0] > word_data[31:16] ? word_data[15:0] : word_data[31:16];
  assign pair_max[1] = word_data[47:32] > word_data[63:48] ? word_data[47:32] : word_data[63:48];
  assign word_max = pair_max[0] > pair_max[1] ? pair_max[0] : pair_max[1];

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[tail] <= mapped;
      entry_complete[tail] <= word_complete;
      entry_max[tail] <= mapped.albedo ? '0 : word_max;
    end
  end

  // WRITE STAGE
  // The head word is registered once more before the arbiter, so that the bus to the banks across
  // the die starts at a register and not at the queue's head select.
  logic stage_complete;

  assign stage_load = queue_valid && (!write_valid || write_grant);

  always_ff @(posedge gated_clk) begin
    if (stage_load) begin
      write <= entry[head];
      stage_complete <= entry_complete[head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (stage_load) begin
      write_valid <= 1'b1;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_height <= '0;
    end else if (push && word_index == '0) begin
      max_height <= '0;
    end else if (pop && entry_max[head] > max_height) begin
      max_height <= entry_max[head];
    end
  end

  // COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_valid && write_grant && stage_complete;
    end
  end

  // CHECKS
  a_count_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    count != 2'd3);
  a_first_word_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && word_index == '0 && busy));

endmodule
