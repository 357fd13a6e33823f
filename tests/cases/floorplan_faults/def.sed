# lower residual memory u_res4 turned to face its pins south
/^ *- u_res4\.u_macro / s/ FS ;/ N ;/
# fe_data[0] moved to the south edge
/^ *- fe_data\[0\] + NET/,/\(PLACED\|FIXED\)/ s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 360 )/
# regional gate u_cg_filter moved into u_tap0 at the north-west corner
/^ *- u_cg_filter\.u_cell / s/( [0-9]* [0-9]* )/( 400000 1450000 )/
