# The list base of the pass never loads
s/\.enable      (pass_start),/.enable      (1'b0),/
