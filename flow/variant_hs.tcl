# release 1.2-hs: the trees and spines of release 1.1 at 130 MHz

# scan_out held at 0 outside shift, as in release 1.1
set scan_out_gate sg13g2_and2_1

# clock lead of a memory whose read path is short: the shortfall plus this margin on the global route,
# which covers the 20 to 35 ps by which flow and sign-off timing of a routed leaf have differed
set memory_lead_margin 0.10
set memory_lead_reach 300.0

# spares of release 1.1 for later metal-only fixes, placed before the tree; the registers are scan
# registers on their region's chain
set spare_group {
  inv sg13g2_inv_2 2
  nand sg13g2_nand2_2 2
  nor sg13g2_nor2_2 2
  mux sg13g2_mux2_1 2
  buf sg13g2_buf_2 2
  register sg13g2_sdfrbpq_1 2
}
set spare_shares {0.1667 0.5 0.8333}
set spare_fence_clearance 10.0
