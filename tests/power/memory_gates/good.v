// A memory clocked through its own gate: the reference case of the memory gate check
module bimini_slice (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input d;
 output q;
 wire clknet_0_clk;
 wire scan_en_inverted;
 wire scan_en_buffered;
 wire access;
 wire access_buffered;
 wire macro_clk;
 BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 INVx3_ASAP7_75t_R rebuffer1 (.A(scan_en),
    .Y(scan_en_inverted));
 INVx3_ASAP7_75t_R rebuffer2 (.A(scan_en_inverted),
    .Y(scan_en_buffered));
 DFFHQNx1_ASAP7_75t_R \u_rows.enable$_DFF_P_  (.CLK(clknet_0_clk),
    .D(d),
    .QN(access));
 HB1xp67_ASAP7_75t_R hold1 (.A(access),
    .Y(access_buffered));
 ICGx5_ASAP7_75t_R \u_rows.u_ram.u_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(access),
    .SE(scan_en_buffered),
    .GCLK(macro_clk));
 fakeram7_128x64 \u_rows.u_ram.u_macro  (.clk(macro_clk),
    .ce_in(access_buffered),
    .we_in(d),
    .rd_out({q}));
endmodule
