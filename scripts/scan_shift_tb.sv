// Shifts a pseudo-random pattern through every scan chain of the netlist and checks it at the chain's output.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;                  // cycles checked after the first bit reaches scan_out

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  in_ready;
  wire  pix_valid;
  wire  [31:0] pix_data;

  puffin_ptr dut (
    .core_clk(core_clk), .fabric_clk(fabric_clk),
    .core_rst_n(1'b1), .fabric_rst_n(1'b1),
    .in_valid(1'b0), .in_ready(in_ready), .in_data(64'd0), .in_last(1'b0),
    .pix_valid(pix_valid), .pix_data(pix_data),
    .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  int longest;
  int errors;
  int checked;

  // The bit that enters chain c in cycle t
  function automatic logic pattern(int c, int t);
    int unsigned h;
    h = (t + 1) * 32'h9e3779b1 ^ (c + 7) * 32'h85ebca6b;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    return h[17];
  endfunction

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("FAIL no +length%0d given", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    errors = 0;
    checked = 0;

    // Each cycle: drive scan_in, check scan_out, then clock both domains together.
    for (int t = 0; t < longest + EXTRA; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, t);
      #10;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t < length[c] + EXTRA) begin
          checked++;
          if (scan_out[c] !== pattern(c, t - length[c])) begin
            errors++;
            if (errors <= 10) $display("chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], pattern(c, t - length[c]));
          end
        end
      end
      #10 core_clk = 1; fabric_clk = 1;
      #20 core_clk = 0; fabric_clk = 0;
    end

    for (int c = 0; c < CHAINS; c++) $display("chain %0d: %0d flops", c, length[c]);
    if (errors == 0 && checked == CHAINS * EXTRA) $display("PASS %0d bits checked at scan_out", checked);
    else $display("FAIL %0d of %0d bits wrong at scan_out", errors, checked);
    $finish;
  end

endmodule
