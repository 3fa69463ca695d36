// Two flops on clk, one of them behind sixteen buffers, for the skew check
module mvr (clk, d, q);
  input clk;
  input d;
  output q;

  wire [16:0] branch;
  wire middle;

  assign branch[0] = clk;

  BUFx2_ASAP7_75t_R u_buffer_0 (.A(branch[0]), .Y(branch[1]));
  BUFx2_ASAP7_75t_R u_buffer_1 (.A(branch[1]), .Y(branch[2]));
  BUFx2_ASAP7_75t_R u_buffer_2 (.A(branch[2]), .Y(branch[3]));
  BUFx2_ASAP7_75t_R u_buffer_3 (.A(branch[3]), .Y(branch[4]));
  BUFx2_ASAP7_75t_R u_buffer_4 (.A(branch[4]), .Y(branch[5]));
  BUFx2_ASAP7_75t_R u_buffer_5 (.A(branch[5]), .Y(branch[6]));
  BUFx2_ASAP7_75t_R u_buffer_6 (.A(branch[6]), .Y(branch[7]));
  BUFx2_ASAP7_75t_R u_buffer_7 (.A(branch[7]), .Y(branch[8]));
  BUFx2_ASAP7_75t_R u_buffer_8 (.A(branch[8]), .Y(branch[9]));
  BUFx2_ASAP7_75t_R u_buffer_9 (.A(branch[9]), .Y(branch[10]));
  BUFx2_ASAP7_75t_R u_buffer_10 (.A(branch[10]), .Y(branch[11]));
  BUFx2_ASAP7_75t_R u_buffer_11 (.A(branch[11]), .Y(branch[12]));
  BUFx2_ASAP7_75t_R u_buffer_12 (.A(branch[12]), .Y(branch[13]));
  BUFx2_ASAP7_75t_R u_buffer_13 (.A(branch[13]), .Y(branch[14]));
  BUFx2_ASAP7_75t_R u_buffer_14 (.A(branch[14]), .Y(branch[15]));
  BUFx2_ASAP7_75t_R u_buffer_15 (.A(branch[15]), .Y(branch[16]));

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(middle));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(branch[16]), .D(middle), .QN(q));
endmodule
