// Pixel bus port registers, driving pix_valid and pix_data straight from flip-flops.
module puffin_pixel_port (
  input  logic clk,
  input  logic rst_n,
  input  logic pixel_valid,
  input  logic [31:0] pixel_data,
  output logic pix_valid,
  output logic [31:0] pix_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= '0;
    end else begin
      pix_valid <= pixel_valid;
      if (pixel_valid) begin
        pix_data <= pixel_data;
      end
    end
  end

endmodule
