// One pixel lane of the cost array: interpolation, difference and channel sums
module bimini_cost_lane
  import bimini_pkg::*;
(
  input  logic                    clk,
  input  logic [CHANNELS-1:0][8:0] step,
  input  logic [CHANNELS-1:0][8:0] lift,
  input  logic [3:0]              fraction,
  output logic [1:0][9:0]         group_sum
);

  // I - L = floor((16 (A - L) - f (A - B) + 8) / 16), exact for every channel
  logic signed [13:0] relative [CHANNELS];
  logic signed [8:0]  difference [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      relative[channel] = signed'({lift[channel], 4'd8}) - signed'({1'b0, fraction}) * signed'(step[channel]);
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      difference[channel] <= relative[channel][12:4];
    end
  end

  // |e| = (e xor s) + s for the sign s, with the s bits added in the group sum
  logic [CHANNELS-1:0][7:0] magnitude;
  logic [CHANNELS-1:0]      sign;
  logic [1:0][9:0]          group_next;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sign[channel] = difference[channel][8];
      magnitude[channel] = difference[channel][7:0] ^ {8{sign[channel]}};
    end
    for (int group = 0; group < 2; group++) begin
      group_next[group] = 10'(magnitude[4*group]) + 10'(magnitude[4*group+1]) + 10'(magnitude[4*group+2]) + 10'(magnitude[4*group+3]) + 10'(sign[4*group]) + 10'(sign[4*group+1]) + 10'(sign[4*group+2]) + 10'(sign[4*group+3]);
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_next;
  end

endmodule
