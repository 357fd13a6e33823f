`verilator_config

// the kit's cell and memory models are read as given
lint_off -file "*/ihp-sg13g2/libs.ref/*"
