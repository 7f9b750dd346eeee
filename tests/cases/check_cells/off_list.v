module small_block (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire sum_n;
  wire sum;
  wire y_n;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(sum_n));
  INVx2_ASAP7_75t_R u_invert (.A(sum_n), .Y(sum));
  DFFHQNx1_ASAP7_75t_SL u_state (.CLK(clk), .D(sum), .QN(y_n));
  INVx1_ASAP7_75t_R u_output (.A(y_n), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
