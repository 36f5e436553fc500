# The older forwarding copy drops out of the word select
s/else if (older_valid && older_address == loop_index/else if (1'b0 \&\& older_address == loop_index/
