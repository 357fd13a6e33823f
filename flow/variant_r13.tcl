# release 1.3: the trees and spines of release 1.0 at 118 MHz

# scan_out held at 0 outside shift, as from release 1.1
set scan_out_gate sg13g2_and2_1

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
