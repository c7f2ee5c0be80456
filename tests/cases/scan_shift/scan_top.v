// Hand-made stitched top: its own flops and two blocks on each chain
module scan_top (clk, reg_clk, rst_n, reg_rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input reg_clk;
  input rst_n;
  input reg_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [2:0] data_in;
  output [1:0] data_out;

  wire enable;
  wire [1:0] own;
  wire [1:0] between;
  wire [1:0] last;

  BUFx4_ASAP7_75t_R u_enable (.A(scan_en), .Y(enable));

  SDFHx1_ASAP7_75t_R u_own_0 (.CLK(clk), .D(data_in[0]), .SE(enable), .SI(scan_in[0]), .QN(own[0]));
  SDFHx1_ASAP7_75t_R u_own_1 (.CLK(reg_clk), .D(data_in[1]), .SE(enable), .SI(scan_in[1]), .QN(own[1]));

  scan_block u_block_0 (.clk(clk), .rst_n(rst_n), .scan_en(enable), .scan_in(own), .scan_out(between),
    .data_in(data_in), .data_out(data_out[0]));
  scan_block u_block_1 (.clk(clk), .rst_n(reg_rst_n), .scan_en(enable), .scan_in({between[1], between[0]}),
    .scan_out(last), .data_in({data_out[0], data_in[1:0]}), .data_out(data_out[1]));

  // Outputs gated by the scan enable
  AND2x2_ASAP7_75t_R u_out_0 (.A(last[0]), .B(enable), .Y(scan_out[0]));
  NAND2xp5_ASAP7_75t_R u_out_1 (.A(enable), .B(last[1]), .Y(scan_out[1]));
endmodule
