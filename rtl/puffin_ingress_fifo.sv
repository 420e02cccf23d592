// Asynchronous ingress FIFO from the fabric clock to the core clock, with the packet drop after a core reset.
module puffin_ingress_fifo (
  input  logic fabric_clk,
  input  logic fabric_reset_n,
  input  logic core_clear_n,
  input  logic fabric_flush_n,
  input  logic port_open,
  input  logic core_ready_fabric,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_last,
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_clear_n,
  output logic out_valid,
  output logic [63:0] out_data,
  output logic out_last,
  input  logic out_ready
);

  localparam int DEPTH = 8;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    from_gray = result;
  endfunction

  logic [64:0] storage [DEPTH];

  // POINTERS AND FLAGS
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] read_gray_synced;
  logic [PTR_W-1:0] read_synced;
  logic write_clear;
  logic accept;
  logic push;
  logic full;
  logic full_next;
  logic packet_open;
  logic drop;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] write_gray_seen;
  logic empty;
  logic fill;

  // WRITE SIDE
  // accept reads the in_ready that the port shows, so the packet-open bit counts the words
  // that the host transferred.
  assign accept = in_valid && in_ready;

  // In function mode every qualifier of a push changes only on a fabric edge: in_ready is a plain
  // register, and core_ready_fabric is cleared by the fabric reset, which is itself a register. The
  // write pointer and drop clear on the edge after in_ready falls, so the pointer stays put across
  // the reset's assertion.
  assign push = accept && !drop && core_ready_fabric;
  assign write_clear = !core_clear_n || !fabric_flush_n;
  assign write_next = write_bin + PTR_W'(push);
  assign read_synced = from_gray(read_gray_synced);
  assign full = (write_bin ^ read_synced) == {1'b1, {ADDR_W{1'b0}}};
  assign full_next = (write_next ^ read_synced) == {1'b1, {ADDR_W{1'b0}}};

  always_ff @(posedge fabric_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (push) begin
      storage[write_bin[ADDR_W-1:0]] <= {in_last, in_data};
    end
  end

  // Only a fabric reset closes an open packet. After a core reset the rest of it is dropped.
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= !in_last;
    end
  end

  // drop is set from the packet-open bit on the edge after in_ready falls, so the bit counts every
  // word that the port took before the reset. While core_clear_n is low in_ready is low.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_flush_n) begin
      drop <= 1'b0;
    end else if (!core_clear_n) begin
      drop <= packet_open;
    end else if (accept && in_last) begin
      drop <= 1'b0;
    end
  end

  // in_ready changes only on a fabric edge, so the host and the block see the same level at every
  // edge. It falls on the edge after either reset pin reaches the fabric domain (port_open), and
  // rises only once the core side is ready again.
  always_ff @(posedge fabric_clk) begin
    in_ready <= port_open && core_ready_fabric && !full_next;
  end

  puffin_sync #(
    .WIDTH(PTR_W)
  ) u_read_sync (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // READ SIDE
  puffin_sync #(
    .WIDTH(PTR_W)
  ) u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // The third pointer stage keeps the write pointer one cycle behind the clears of the read side.
  // Either reset clears the write pointer one fabric edge after the closed flag that the core
  // side's clear (core_reset_n or fabric_clear_n) is synchronized from, so a cleared pointer is
  // never read before the read side is held clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_seen <= '0;
    end else if (!fabric_clear_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign empty = read_gray == write_gray_seen;
  assign fill = fabric_clear_n && !empty && (!out_valid || out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else if (!fabric_clear_n) begin
      read_bin <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fill) begin
        read_bin <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      {out_last, out_data} <= storage[read_bin[ADDR_W-1:0]];
    end
  end

  // CHECKS
  logic [PTR_W-1:0] held_words;

  assign held_words = from_gray(write_gray_seen) - read_bin;

  a_no_write_when_full: assert property (@(posedge fabric_clk) disable iff (write_clear || !fabric_reset_n)
    !(push && full));
  a_no_read_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !fabric_clear_n)
    !(fill && empty));
  a_pointers_in_range: assert property (@(posedge clk) disable iff (!rst_n || !fabric_clear_n)
    held_words <= PTR_W'(DEPTH));

endmodule
