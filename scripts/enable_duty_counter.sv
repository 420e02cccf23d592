// Counts the clock edges that reach a clock gate and those that it passes, inside a time window.
module enable_duty_counter (
  input wire CLK,
  input wire GCLK
);

  real from_ns = -1.0;
  real to_ns = -1.0;
  longint clock_edges = 0;
  longint enabled_edges = 0;

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
  end

  function automatic bit inside_window();
    return from_ns >= 0.0 && $realtime > from_ns && $realtime <= to_ns;
  endfunction

  always @(posedge CLK) if (inside_window()) clock_edges++;
  always @(posedge GCLK) if (inside_window()) enabled_edges++;

  final $display("DUTY %m %0d %0d", clock_edges, enabled_edges);

endmodule

bind sg13g2_slgcp_1 enable_duty_counter u_duty_counter (.CLK(CLK), .GCLK(GCLK));
