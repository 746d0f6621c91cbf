/^    - vrd2_valid /,/;$/s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 1000000 )/
/^    - clk /,/;$/s/LAYER Metal3/LAYER Metal4/
