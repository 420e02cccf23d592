// Counts the core clock edges, inside a time window, at which the pixel port holds a new word.
module pixel_load_counter (
  input wire core_clk,
  input wire pix_valid
);

  real from_ns = -1.0;
  real to_ns = -1.0;
  longint clock_edges = 0;
  longint load_edges = 0;

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
  end

  function automatic bit inside_window();
    return from_ns >= 0.0 && $realtime > from_ns && $realtime <= to_ns;
  endfunction

  // pix_valid is pixel_valid, the load enable of pix_data, one cycle later.
  always @(posedge core_clk) begin
    if (inside_window()) begin
      clock_edges++;
      if (pix_valid) load_edges++;
    end
  end

  final $display("LOADS %m %0d %0d", clock_edges, load_edges);

endmodule

bind puffin_ptr pixel_load_counter u_pixel_load_counter (.core_clk(core_clk), .pix_valid(pix_valid));
