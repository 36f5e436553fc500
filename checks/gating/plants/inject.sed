# The gated field groups of the bank on plain always blocks, so that the injection can write them
s/always_ff @(posedge \(read\|loop\|forward\|older\|action\)_clock)/always @(posedge \1_clock)/
