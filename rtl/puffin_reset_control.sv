// Reset sequencing of both clock domains and the resets that cross between them.
//
// Either reset pin first closes the ingress port: it reaches the fabric domain through a two-flop
// synchronizer, and in_ready falls on the next fabric edge. On that same edge the closed flags
// (core_clear_n, fabric_flush_n) fall, and only from them does the logic behind the port enter
// reset: the fabric domain at once, on that edge, and the core domain through a synchronizer, on a
// core edge. Every clear is therefore asserted and released on an edge of its own domain, and no
// word is taken once the logic behind the port is in reset. In test mode each reset follows its pin.
module puffin_reset_control (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,             // pin
  input  logic fabric_rst_n,           // pin
  input  logic test_mode,
  output logic core_reset_n,           // core domain reset
  output logic fabric_reset_n,         // fabric domain reset
  output logic core_clear_n,           // core reset on fabric edges, once the port is closed
  output logic fabric_flush_n,         // fabric reset on fabric edges, once the port is closed
  output logic port_open,              // neither pin asserted, on fabric edges; in_ready follows it
  output logic fabric_clear_n,         // fabric reset on core edges
  output logic core_ready_fabric       // core side ready, on fabric edges
);

  logic core_hold_synced;
  logic fabric_hold_synced;
  logic core_hold_n;
  logic fabric_hold_n;
  logic core_closed_n;
  logic fabric_closed_n;
  logic core_reset_synced;
  logic fabric_clear_synced;
  logic core_ready;

  // PINS INTO THE FABRIC DOMAIN
  puffin_sync_free u_core_hold_sync (
    .clk(fabric_clk),
    .d(core_rst_n),
    .q(core_hold_synced)
  );

  puffin_sync_free u_fabric_hold_sync (
    .clk(fabric_clk),
    .d(fabric_rst_n),
    .q(fabric_hold_synced)
  );

  assign core_hold_n = test_mode ? core_rst_n : core_hold_synced;
  assign fabric_hold_n = test_mode ? fabric_rst_n : fabric_hold_synced;
  assign port_open = core_hold_n && fabric_hold_n;

  // CLOSED FLAGS
  // They fall on the edge on which in_ready falls, so the last word that the port takes is taken
  // before any logic behind it enters reset.
  always_ff @(posedge fabric_clk) begin
    core_closed_n <= core_hold_n;
    fabric_closed_n <= fabric_hold_n;
  end

  assign core_clear_n = core_closed_n;
  assign fabric_flush_n = fabric_closed_n;

  // FABRIC DOMAIN
  assign fabric_reset_n = test_mode ? fabric_rst_n : fabric_closed_n;

  // CORE DOMAIN
  puffin_sync_free u_core_reset_sync (
    .clk(core_clk),
    .d(core_closed_n),
    .q(core_reset_synced)
  );

  assign core_reset_n = test_mode ? core_rst_n : core_reset_synced;

  // FABRIC RESET INTO CORE DOMAIN
  puffin_sync u_fabric_clear_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(fabric_closed_n),
    .q(fabric_clear_synced)
  );

  assign fabric_clear_n = test_mode ? fabric_rst_n : fabric_clear_synced;

  // CORE READY FLAG
  // Low from the core's reset, or from a fabric reset that has reached the core, until both are
  // released. in_ready waits for it after each reset.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= fabric_clear_n;
    end
  end

  puffin_sync u_core_ready_sync (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .d(core_ready),
    .q(core_ready_fabric)
  );

endmodule
