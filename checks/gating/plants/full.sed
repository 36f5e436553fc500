# loop_full no longer needs an append in the loop stage
s/assign loop_full = loop_append && loop_owned && loop_fill == 3'd6;/assign loop_full = loop_owned \&\& loop_fill == 3'd6;/
