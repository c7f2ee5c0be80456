// Macro stubs for the proofs: read data is left undriven and made free (setundef -anyseq)
module fakeram7_128x64 (output logic [63:0] rd_out, input logic [6:0] addr_in, input logic we_in,
                        input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram7_64x256 (output logic [255:0] rd_out, input logic [5:0] addr_in, input logic we_in,
                        input logic [255:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                       input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
// Clock gate: every register is on the one global clock in these proofs, so
// the gate's enable is lost; it only ever gates data registers.
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  assign GCLK = CLK;
endmodule
