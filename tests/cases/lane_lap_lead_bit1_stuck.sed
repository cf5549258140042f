s/^  parameter int DEPTH = 6$/  parameter int DEPTH = 6,\n  parameter bit LAP_STUCK = 1'b0/
s/input logic \[WIDTH-1:0\] behind);/input logic [WIDTH-1:0] behind, input bit stuck = 1'b0);/
s/difference = difference + (WIDTH+1)'(SPAN);/difference = (difference + (WIDTH+1)'(SPAN)) | (WIDTH+1)'({stuck, 1'b0});/
s/lead(write_pointer_late, read_pointer_lane)/lead(write_pointer_late, read_pointer_lane, LAP_STUCK)/
s/^      \.DEPTH(ELASTIC_DEPTH)$/      .DEPTH(ELASTIC_DEPTH),\n      .LAP_STUCK(lane == 15)/
