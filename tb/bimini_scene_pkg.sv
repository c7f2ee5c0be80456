// Synthetic scene of the testbench, identical to the engine model's
package bimini_scene_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  function automatic logic [31:0] mix32(input logic [31:0] x, input logic [31:0] y,
                                        input logic [31:0] channel, input logic [31:0] seed);
    logic [31:0] h;
    h = x * 32'h9E3779B1 + y * 32'h85EBCA77 + channel * 32'hC2B2AE3D + seed * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [63:0] right_feature(input int x, input int y, input int seed);
    return {mix32(x, y, 1, seed), mix32(x, y, 0, seed)};
  endfunction

  // Right image warped by the plane base + 2 slope_a x + 2 slope_b y (10 fraction bits)
  function automatic logic [63:0] left_feature(input int x, input int y, input int columns, input int seed,
                                               input int base, input int slope_a, input int slope_b);
    int disparity;
    int position;
    int column;
    int fraction;
    int value;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] result;
    disparity = base + 2 * slope_a * x + 2 * slope_b * y;
    if (disparity < 0) begin
      disparity = 0;
    end
    position = 16 * x - (disparity >>> 6);
    if (position < 0) begin
      position = 0;
    end
    if (position > 16 * (columns - 1)) begin
      position = 16 * (columns - 1);
    end
    column = position >>> 4;
    fraction = position & 15;
    first = right_feature(column, y, seed);
    second = (fraction != 0) ? right_feature(column + 1, y, seed) : first;
    for (int c = 0; c < 8; c++) begin
      value = (int'(first[8*c +: 8]) * (16 - fraction) + int'(second[8*c +: 8]) * fraction + 8) >>> 4;
      result[8*c +: 8] = value[7:0];
    end
    return result;
  endfunction

  // Content of an inactive slice's feed lane
  function automatic logic [127:0] filler(input int beat, input int lane, input int seed);
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      value[32*word +: 32] = mix32(beat, lane, 16 + word, seed);
    end
    return value;
  endfunction

  function automatic int band_rows(input int height, input int slice);
    return height / 4 + ((slice < height % 4) ? 1 : 0);
  endfunction

  function automatic int band_first(input int height, input int slice);
    int first;
    first = 0;
    for (int s = 0; s < slice; s++) begin
      first += band_rows(height, s);
    end
    return first;
  endfunction

  function automatic int row_steps(input int height);
    return (height + 3) / 4;
  endfunction

endpackage
