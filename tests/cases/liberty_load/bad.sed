# The output pin loses the capacitance of the block's net, so a timer reads
# the shifted table 3 fF below the load at which it was shifted.
/pin("q")/,/timing()/s/capacitance : 3.0000;/capacitance : 0.0000;/
