# the buffer of input port fe_data[0] takes a name that neither the flow nor its repair gives
s/\binput1\b/bypass1/
