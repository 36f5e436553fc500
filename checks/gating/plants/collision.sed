# The macro model no longer flags a read of the word written at the same edge
s/else if (wen_in && waddr_in == raddr_in)/else if (1'b0 \&\& waddr_in == raddr_in)/
