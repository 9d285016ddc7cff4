# Deliberate bad input: the first scan flop of the netlist has SE tied low, so it takes D in shift and its chain
# no longer shifts.
/^ *SDFH/ { flop = 1 }
flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'b0)"); done = 1 }
/;/ { flop = 0 }
{ print }
