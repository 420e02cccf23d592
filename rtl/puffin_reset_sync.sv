// Reset synchronizer with asynchronous assertion and two-flop release.
module puffin_reset_sync (
  input  logic clk,
  input  logic rst_n,                  // from the pin
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan controls the reset straight from the pin.
  assign sync_rst_n = test_mode ? rst_n : held;

endmodule
