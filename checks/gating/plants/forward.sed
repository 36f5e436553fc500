# The forwarding copy drops out of the word select, while its write still leaves
s/else if (forward_valid && forward_address == loop_index/else if (1'b0 \&\& forward_address == loop_index/
