# release 1.1-lp: the trees under the clk_dsp spine taps get buffers sized to the eight clock pins and
# short wires that each drives; clk_rec and the small clocks keep the trees of release 1.1
set tap_tree_buffers {sg13g2_buf_2 sg13g2_buf_4}
set tap_tree_root_buffer sg13g2_buf_4

# spine taps each drive one tree root, so a buf_8 serves
set spine_tap sg13g2_buf_8

# scan_out held at 0 outside shift, as in release 1.1
set scan_out_gate sg13g2_and2_1
