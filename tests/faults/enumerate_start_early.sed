s/^  localparam logic \[4:0\] START_ISSUE = 5'(CONE_DEPTH + 3);$/  localparam logic [4:0] START_ISSUE = 5'(CONE_DEPTH + 1);/
