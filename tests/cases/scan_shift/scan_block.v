// Hand-made stitched block: two chains, a clock gate and functional logic
module scan_block (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [2:0] data_in;
  output data_out;

  wire enable;
  wire gated_clk;
  wire [3:0] chain0;
  wire [1:0] chain1;
  wire link0;
  wire link1;
  wire [5:0] d;

  BUFx2_ASAP7_75t_R u_enable (.A(scan_en), .Y(enable));
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(data_in[2]), .SE(enable), .GCLK(gated_clk));

  // Chain 0: four flops, a buffer after the first
  SDFHx1_ASAP7_75t_R u_chain0_0 (.CLK(clk), .D(d[0]), .SE(enable), .SI(scan_in[0]), .QN(chain0[0]));
  BUFx2_ASAP7_75t_R u_link0 (.A(chain0[0]), .Y(link0));
  SDFHx1_ASAP7_75t_L u_chain0_1 (.CLK(clk), .D(d[1]), .SE(enable), .SI(link0), .QN(chain0[1]));
  SDFHx2_ASAP7_75t_R u_chain0_2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
  SDFHx1_ASAP7_75t_SL u_chain0_3 (.CLK(clk), .D(d[3]), .SE(enable), .SI(chain0[2]), .QN(chain0[3]));
  assign scan_out[0] = chain0[3];

  // Chain 1: two flops on the gated clock, an inverter between
  SDFHx1_ASAP7_75t_R u_chain1_0 (.CLK(gated_clk), .D(d[4]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  INVx1_ASAP7_75t_SL u_link1 (.A(chain1[0]), .Y(link1));
  SDFHx1_ASAP7_75t_R u_chain1_1 (.CLK(gated_clk), .D(d[5]), .SE(enable), .SI(link1), .QN(chain1[1]));
  BUFx2_ASAP7_75t_R u_out1 (.A(chain1[1]), .Y(scan_out[1]));

  // Functional logic, also on the chains' nets
  AND2x2_ASAP7_75t_R u_d0 (.A(data_in[0]), .B(rst_n), .Y(d[0]));
  NAND2xp5_ASAP7_75t_R u_d1 (.A(chain0[0]), .B(data_in[1]), .Y(d[1]));
  INVx1_ASAP7_75t_R u_d2 (.A(link0), .Y(d[2]));
  BUFx2_ASAP7_75t_R u_d3 (.A(chain0[2]), .Y(d[3]));
  XOR2xp5_ASAP7_75t_R u_d4 (.A(chain1[1]), .B(data_in[0]), .Y(d[4]));
  INVx1_ASAP7_75t_R u_d5 (.A(chain0[3]), .Y(d[5]));
  BUFx2_ASAP7_75t_R u_data_out (.A(chain1[0]), .Y(data_out));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
