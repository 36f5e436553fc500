# The sticky status bits reset to unknown
s/sticky <= '0;/sticky <= 'x;/
