// Two-flop synchronizer without a clear pin, for a reset level that must change only on an edge.
module puffin_sync_free (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
