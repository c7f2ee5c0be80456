// Slice masks and row walks shared by the spine's stream units
package bimini_spine_pkg;

  // Slices whose count of rows or steps exceeds the index
  function automatic logic [3:0] active_slices(input logic [6:0] index, input logic [3:0][6:0] rows);
    logic [3:0] mask;
    for (int s = 0; s < 4; s++) begin
      mask[s] = index < rows[s];
    end
    return mask;
  endfunction

  function automatic logic [2:0] slice_count(input logic [3:0] mask);
    logic [2:0] count;
    count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      count = count + {2'd0, mask[s]};
    end
    return count;
  endfunction

  // Index of the slice at the given position among the set bits of the mask
  function automatic logic [1:0] slice_at(input logic [3:0] mask, input logic [1:0] position);
    logic [1:0] found;
    logic [2:0] count;
    found = 2'd0;
    count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      if (mask[s] && count == {1'b0, position}) begin
        found = s[1:0];
      end
      count = count + {2'd0, mask[s]};
    end
    return found;
  endfunction

  // Entries of one row step or slot: one a tile column and active slice, taken
  // from the pass's multiples of the width
  function automatic logic [8:0] row_entries(input logic [3:0] mask, input logic [3:0][8:0] width_multiples);
    logic [8:0] entries;
    case (slice_count(mask))
      3'd1: entries = width_multiples[0];
      3'd2: entries = width_multiples[1];
      3'd3: entries = width_multiples[2];
      3'd4: entries = width_multiples[3];
      default: entries = 9'd0;
    endcase
    return entries;
  endfunction

endpackage
