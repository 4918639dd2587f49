// ============================================================================
// size_classes_bad.v
// Netlist holding a cell of no known class
// ============================================================================

module stage (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output q;
  wire clk;
  wire rst_n;
  wire [1:0] d;
  wire q;
  wire _0_;
  wire _1_;
  sg13g2_nand2_1 _2_ (
    .A(d[0]),
    .B(d[1]),
    .Y(_0_)
  );
  sg13g2_tiehi _3_ (
    .L_HI(_1_)
  );
  sg13g2_dfrbpq_1 \q$_DFF_PN0_  (
    .CLK(clk),
    .D(_0_),
    .Q(q),
    .RESET_B(rst_n)
  );
  // Bus keeper on the flop output: no class of the count takes it
  sg13g2_sighold u_keeper (
    .SH(q)
  );
endmodule

module mcd (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output q;
  wire clk;
  wire rst_n;
  wire [1:0] d;
  wire q;
  stage u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q)
  );
endmodule
