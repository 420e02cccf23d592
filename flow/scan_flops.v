// Generic flip-flops onto the kit's mux-D scan flop. Until the chains are stitched, each flop's scan data
// is its own output and the scan enable is tied low, which avoids one tie net with thousands of loads.
module \$_DFF_PN0_ (input D, input C, input R, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(R), .SCD(Q), .SCE(1'b0), .Q(Q));
endmodule

module \$_DFF_P_ (input D, input C, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(1'b1), .SCD(Q), .SCE(1'b0), .Q(Q));
endmodule
