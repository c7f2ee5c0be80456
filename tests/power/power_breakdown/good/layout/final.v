module tiny (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input d;
 output q;

 wire clknet_0_clk;
 wire gclk;
 wire qn0;
 wire n1;
 wire ce;

 FILLER_ASAP7_75t_R FILLER_0_1 ();
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_gate.u_cell  (.ENA(en),
    .GCLK(gclk),
    .SE(1'b0),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \r_q[0]$_DFF_P_  (.CLK(gclk),
    .QN(qn0),
    .D(d),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \r_q[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(ce),
    .D(n1),
    .SE(1'b0),
    .SI(1'b0));
 NAND2xp33_ASAP7_75t_R _1_ (.A(qn0),
    .B(d),
    .Y(n1));
 fakeram_tiny \u_ram.u_macro  (.clk(clknet_0_clk),
    .ce_in(ce),
    .rd_out(q));
endmodule
