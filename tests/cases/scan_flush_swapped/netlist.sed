# scan_in[2] and scan_in[3] change places, so chains 2 and 3 shift each other's pattern
s/(scan_in\[2\])/(scan_in[@])/g
s/(scan_in\[3\])/(scan_in[2])/g
s/(scan_in\[@\])/(scan_in[3])/g
