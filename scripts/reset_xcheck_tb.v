`timescale 1ns/1ps

module reset_xcheck_tb;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n;                      // unknown until the resets are asserted
  reg fabric_rst_n;
  reg in_valid = 1'b0;
  reg [63:0] in_data = 64'd0;
  reg in_last = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire in_ready;
  wire pix_valid;
  wire [31:0] pix_data;
  wire [7:0] scan_out;
  integer errors = 0;
  integer cycle;

  puffin_ptr dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always begin
    #4.167 core_clk = 1'b1;
    #4.166 core_clk = 1'b0;
  end

  always begin
    #6.25 fabric_clk = 1'b1;
    #6.25 fabric_clk = 1'b0;
  end

  task check(input [8*24-1:0] stage);
    begin
      if (^{in_ready, pix_valid, scan_out} === 1'bx) begin
        $display("XCHECK FAIL %0s at %0t: in_ready %b, pix_valid %b, scan_out %b", stage, $time, in_ready,
                 pix_valid, scan_out);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    #1 core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    // Past the minimum reset length (six fabric and four core periods, 108.3 ns) with both clocks
    // running, then check inside reset
    #110 check("in reset");

    // Release, then a frame start packet offered in the first cycle after release
    #3 core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    in_valid = 1'b1;
    in_data = 64'h2000_0000_0000_0000;
    in_last = 1'b1;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      check("after release");
    end

    if (errors == 0) $display("XCHECK PASS");
    $finish;
  end

  always @(posedge fabric_clk) begin
    if (in_valid && in_ready === 1'b1) in_valid <= 1'b0;
  end

endmodule
