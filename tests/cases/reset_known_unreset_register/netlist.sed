# the sym_valid register loses its reset
/\\u_symbol_fifo\.sym_valid\$_/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
