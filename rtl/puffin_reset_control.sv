// Reset synchronizers of both clock domains and the resets that cross between them.
module puffin_reset_control (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,             // pin
  input  logic fabric_rst_n,           // pin
  input  logic test_mode,
  output logic core_reset_n,           // core domain reset
  output logic fabric_reset_n,         // fabric domain reset
  output logic core_clear_n,           // core reset on fabric edges
  output logic fabric_flush_n,         // fabric reset on fabric edges, asserted on an edge too
  output logic ready_clear_n,          // either reset pin, clears in_ready at once
  output logic fabric_clear_n,         // fabric reset on core edges
  output logic core_ready_fabric       // core side ready, on fabric edges
);

  logic core_clear_synced;
  logic fabric_flush_synced;
  logic fabric_clear_synced;
  logic core_ready;

  // OWN DOMAINS
  puffin_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_n)
  );

  puffin_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(fabric_reset_n)
  );

  // CORE RESET INTO FABRIC DOMAIN
  // No clear pin: a fabric reset must not move it between fabric edges, since it clears the
  // FIFO's write pointer.
  puffin_sync_free u_core_clear_sync (
    .clk(fabric_clk),
    .d(core_rst_n),
    .q(core_clear_synced)
  );

  assign core_clear_n = test_mode ? core_rst_n : core_clear_synced;

  // FABRIC RESET ON FABRIC EDGES
  // The FIFO's write pointer and drop bit clear on a fabric edge, so that their slot address
  // stays put while a push that the assertion stops may still be enabled.
  puffin_sync_free u_fabric_flush_sync (
    .clk(fabric_clk),
    .d(fabric_rst_n),
    .q(fabric_flush_synced)
  );

  assign fabric_flush_n = test_mode ? fabric_rst_n : fabric_flush_synced;

  // IN_READY CLEAR
  // in_ready is low at every fabric edge while either pin is low. Each release finds in_ready's
  // input low, because core_ready_fabric is low by then: a core reset clears the ready flag, and a
  // fabric reset its synchronizer.
  assign ready_clear_n = core_rst_n && fabric_rst_n;

  // FABRIC RESET INTO CORE DOMAIN
  puffin_sync u_fabric_clear_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(fabric_rst_n),
    .q(fabric_clear_synced)
  );

  assign fabric_clear_n = test_mode ? fabric_rst_n : fabric_clear_synced;

  // CORE READY FLAG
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
