# the gate at scan_out[0] made an OR, which no longer holds scan_out low outside shift
/^ *- eco1_scan_out_gate_0 sg13g2_and2_1 / s/sg13g2_and2_1/sg13g2_or2_1/
# one signal wire moved up to TopMetal2
0,/ROUTED Metal2 / s/ROUTED Metal2 /ROUTED TopMetal2 /
