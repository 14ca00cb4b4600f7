module power_block (clk, en, d, q);
 input clk;
 input en;
 input d;
 output q;

 wire gated;
 wire held;
 wire test;

 TIELOx1_ASAP7_75t_R tie (.L(test));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(test), .GCLK(gated));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(gated), .D(d), .QN(held));
 INVx1_ASAP7_75t_R out (.A(held), .Y(q));
endmodule

module power_top (clk, en, d, q0, q1);
 input clk;
 input en;
 input d;
 output q0;
 output q1;

 wire data;

 BUFx2_ASAP7_75t_R buffer (.A(d), .Y(data));
 power_block u_block0 (.clk(clk), .en(en), .d(data), .q(q0));
 power_block u_block1 (.clk(clk), .en(en), .d(data), .q(q1));
endmodule
