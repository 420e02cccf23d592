// Per-cycle bank grants and the crossbar to the elevation and albedo macros.
module puffin_bank_arbiter
  import puffin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [MARCH_LANES-1:0] lane_valid,
  input  bank_read_t [MARCH_LANES-1:0] lane_read,
  input  logic [MARCH_LANES-1:0] lane_retry,
  output logic [MARCH_LANES-1:0] lane_grant,
  input  logic albedo_valid,
  input  bank_read_t albedo_read,
  output logic albedo_grant,
  input  logic write_valid,
  input  tile_write_t write,
  output logic write_grant,
  output logic [BANKS-1:0] elev_enable,
  output logic [BANKS-1:0] elev_write,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] elev_addr,
  output logic [BANKS-1:0][63:0] elev_wdata,
  output logic [BANKS-1:0] albedo_enable,
  output logic [BANKS-1:0] albedo_write,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] albedo_addr,
  output logic [BANKS-1:0][31:0] albedo_wdata
);

  localparam int LANE_W = (MARCH_LANES > 1) ? $clog2(MARCH_LANES) : 1;

  // PRIORITY STATE
  logic [LANE_W-1:0] first_lane;               // wins between lanes of equal retry
  logic [1:0] write_wait;                      // cycles the held write has lost
  logic lane_conflict;

  // TILE WRITE
  logic [BANKS-1:0] elev_wanted;
  logic [BANKS-1:0] albedo_wanted;
  logic [BANKS-1:0] write_wanted;
  logic write_forced;
  logic [BANKS-1:0] elev_blocked;
  logic [BANKS-1:0] albedo_blocked;

  always_comb begin
    elev_wanted = '0;
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      if (lane_valid[lane]) begin
        elev_wanted = elev_wanted | lane_read[lane].banks;
      end
    end
    albedo_wanted = albedo_valid ? albedo_read.banks : '0;
    write_wanted = write.albedo ? albedo_wanted : elev_wanted;
  end

  // After three lost cycles the write takes its banks from the reads.
  assign write_forced = write_valid && (write_wait == 2'd3);
  assign write_grant = write_valid && (write_forced || ((write.banks & write_wanted) == '0));
  assign elev_blocked = (write_forced && !write.albedo) ? write.banks : '0;
  assign albedo_blocked = (write_forced && write.albedo) ? write.banks : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= '0;
    end else if (write_grant || !write_valid) begin
      write_wait <= '0;
    end else if (write_wait != 2'd3) begin
      write_wait <= write_wait + 2'd1;
    end
  end

  // LANE RANKING
  logic [MARCH_LANES-1:0][LANE_W-1:0] lane_order;
  logic [MARCH_LANES-1:0][LANE_W-1:0] lane_rank;

  always_comb begin
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      if (LANE_W'(lane) >= first_lane) begin
        lane_order[lane] = LANE_W'(lane) - first_lane;
      end else begin
        lane_order[lane] = LANE_W'(lane + MARCH_LANES) - first_lane;
      end
    end
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      lane_rank[lane] = '0;
      for (int other = 0; other < MARCH_LANES; other++) begin
        if (other != lane) begin
          if ((lane_retry[other] && !lane_retry[lane])
              || ((lane_retry[other] == lane_retry[lane]) && (lane_order[other] < lane_order[lane]))) begin
            lane_rank[lane] = lane_rank[lane] + LANE_W'(1);
          end
        end
      end
    end
  end

  // LANE GRANTS
  // Lanes are served in rank order. A lane gets all its banks or none, and
  // shares a bank with a lane already served when both want the same word.
  logic [BANKS-1:0] elev_claimed;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] elev_claim_addr;

  always_comb begin
    logic fits;
    fits = 1'b0;
    elev_claimed = '0;
    elev_claim_addr = '0;
    lane_grant = '0;
    for (int rank = 0; rank < MARCH_LANES; rank++) begin
      for (int lane = 0; lane < MARCH_LANES; lane++) begin
        if (lane_valid[lane] && (lane_rank[lane] == LANE_W'(rank))) begin
          fits = 1'b1;
          for (int bank = 0; bank < BANKS; bank++) begin
            if (lane_read[lane].banks[bank]) begin
              if (elev_blocked[bank]) begin
                fits = 1'b0;
              end
              if (elev_claimed[bank] && (elev_claim_addr[bank] != lane_read[lane].addr[bank])) begin
                fits = 1'b0;
              end
            end
          end
          if (fits) begin
            lane_grant[lane] = 1'b1;
            for (int bank = 0; bank < BANKS; bank++) begin
              if (lane_read[lane].banks[bank]) begin
                elev_claimed[bank] = 1'b1;
                elev_claim_addr[bank] = lane_read[lane].addr[bank];
              end
            end
          end
        end
      end
    end
  end

  // ALTERNATING PRIORITY
  always_comb begin
    lane_conflict = 1'b0;
    for (int lane = 0; lane < MARCH_LANES; lane++) begin
      for (int other = lane + 1; other < MARCH_LANES; other++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (lane_valid[lane] && lane_valid[other]
              && lane_read[lane].banks[bank] && lane_read[other].banks[bank]
              && (lane_read[lane].addr[bank] != lane_read[other].addr[bank])) begin
            lane_conflict = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else if (lane_conflict) begin
      if (first_lane == LANE_W'(MARCH_LANES - 1)) begin
        first_lane <= '0;
      end else begin
        first_lane <= first_lane + LANE_W'(1);
      end
    end
  end

  // SHADER GRANT
  assign albedo_grant = albedo_valid && ((albedo_read.banks & albedo_blocked) == '0);

  // ELEVATION PINS
  logic [BANKS-1:0] elev_written;

  assign elev_written = (write_grant && !write.albedo) ? write.banks : '0;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      elev_enable[bank] = elev_written[bank] || elev_claimed[bank];
      elev_write[bank] = elev_written[bank];
      elev_addr[bank] = elev_written[bank] ? write.addr : elev_claim_addr[bank];
      elev_wdata[bank] = write.data;
    end
  end

  // ALBEDO PINS
  logic [BANKS-1:0] albedo_written;
  logic [BANKS-1:0] albedo_read_banks;

  assign albedo_written = (write_grant && write.albedo) ? write.banks : '0;
  assign albedo_read_banks = albedo_grant ? albedo_read.banks : '0;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      albedo_enable[bank] = albedo_written[bank] || albedo_read_banks[bank];
      albedo_write[bank] = albedo_written[bank];
      albedo_addr[bank] = albedo_written[bank] ? write.addr : albedo_read.addr[bank];
      albedo_wdata[bank] = bank[0] ? write.data[63:32] : write.data[31:0];
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    (lane_grant & ~lane_valid) == '0)
    else $error("bank arbiter: lane grant without request");

  assert property (@(posedge clk) disable iff (!rst_n)
    !albedo_grant || albedo_valid)
    else $error("bank arbiter: albedo grant without request");

  assert property (@(posedge clk) disable iff (!rst_n)
    !write_grant || write_valid)
    else $error("bank arbiter: write grant without request");

  assert property (@(posedge clk) disable iff (!rst_n)
    (elev_written & elev_claimed) == '0)
    else $error("bank arbiter: elevation bank read and written in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    (albedo_written & albedo_read_banks) == '0)
    else $error("bank arbiter: albedo bank read and written in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && !write.albedo) || ($countones(write.banks) == 1))
    else $error("bank arbiter: elevation write to more than one bank");

  for (genvar lane = 0; lane < MARCH_LANES; lane++) begin : g_lane_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
      assert property (@(posedge clk) disable iff (!rst_n)
        !(lane_grant[lane] && lane_read[lane].banks[bank]) || (elev_claim_addr[bank] == lane_read[lane].addr[bank]))
        else $error("bank arbiter: lane %0d granted bank %0d at another word", lane, bank);
    end
  end

endmodule
