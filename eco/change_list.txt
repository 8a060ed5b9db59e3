# release 2.2, CONTROL.MUTE, on the release 2.1 final netlist
#
# spare INSTANCE FUNCTION    a spare cell that takes a function
# pin INSTANCE PIN NET       a pin of that spare; an eco_* net is new, any other net exists
# move INSTANCE PIN NET      an input of a release 2.1 cell, moved onto a net that a spare drives

# MUTE register, beside the register file
spare spare_regs_sdfrbpq_1_0 MUTE register (set_mute), clk_axi, AXI domain reset
pin spare_regs_sdfrbpq_1_0 D eco_mute_next
pin spare_regs_sdfrbpq_1_0 RESET_B net2822
pin spare_regs_sdfrbpq_1_0 Q spare_regs_sdfrbpq_1_0_q

spare spare_regs_mux2_2_0 MUTE load on a lane-0 write of CONTROL
pin spare_regs_mux2_2_0 A0 spare_regs_sdfrbpq_1_0_q
pin spare_regs_mux2_2_0 A1 net2962
pin spare_regs_mux2_2_0 S _30450_
pin spare_regs_mux2_2_0 X eco_mute_next

# read-back, joined to register_value[1] ahead of the hit and response logic
spare spare_regs_nand2_2_0 register index bit 1 or bit 2 set
pin spare_regs_nand2_2_0 A _01766_
pin spare_regs_nand2_2_0 B net7694
pin spare_regs_nand2_2_0 Y eco_index_high

spare spare_regs_nor2_2_0 register index 1 (CONTROL)
pin spare_regs_nor2_2_0 A eco_index_high
pin spare_regs_nor2_2_0 B _01703_
pin spare_regs_nor2_2_0 Y eco_control_index

spare spare_regs_a21oi_2_0 read value bit 1 with MUTE, inverted
pin spare_regs_a21oi_2_0 A1 eco_control_index
pin spare_regs_a21oi_2_0 A2 spare_regs_sdfrbpq_1_0_q
pin spare_regs_a21oi_2_0 B1 _01741_
pin spare_regs_a21oi_2_0 Y eco_read_bit1_n

spare spare_regs_inv_2_0 read value bit 1 with MUTE
pin spare_regs_inv_2_0 A eco_read_bit1_n
pin spare_regs_inv_2_0 Y eco_read_bit1

move _32013_ B1 eco_read_bit1

# frame copy, zero tag and grid-valid decision, beside the frame timing
spare spare_frame_timing_sdfrbpq_1_0 frame_muted register, clk, core domain reset
pin spare_frame_timing_sdfrbpq_1_0 D eco_mute_now
pin spare_frame_timing_sdfrbpq_1_0 RESET_B net6394
pin spare_frame_timing_sdfrbpq_1_0 Q spare_frame_timing_sdfrbpq_1_0_q

spare spare_frame_timing_mux2_2_0 MUTE at the in_sof pixel, else the frame's copy
pin spare_frame_timing_mux2_2_0 A0 spare_frame_timing_sdfrbpq_1_0_q
pin spare_frame_timing_mux2_2_0 A1 spare_regs_sdfrbpq_1_0_q
pin spare_frame_timing_mux2_2_0 S _01966_
pin spare_frame_timing_mux2_2_0 X eco_mute_now

spare spare_frame_timing_a21oi_2_0 zero tag of a valid muted pixel, inverted
pin spare_frame_timing_a21oi_2_0 A1 u_frame_timing.side_s1\[24\]
pin spare_frame_timing_a21oi_2_0 A2 eco_mute_now
pin spare_frame_timing_a21oi_2_0 B1 _30628_
pin spare_frame_timing_a21oi_2_0 Y eco_zero_mute_n

spare spare_frame_timing_inv_2_0 zero tag of a valid muted pixel
pin spare_frame_timing_inv_2_0 A eco_zero_mute_n
pin spare_frame_timing_inv_2_0 Y eco_zero_mute

move _60900_ B1 eco_zero_mute

spare spare_frame_timing_inv_2_1 frame not muted
pin spare_frame_timing_inv_2_1 A spare_frame_timing_sdfrbpq_1_0_q
pin spare_frame_timing_inv_2_1 Y eco_frame_unmuted

spare spare_frame_timing_and2_2_0 grid valid only after an unmuted frame
pin spare_frame_timing_and2_2_0 A _30486_
pin spare_frame_timing_and2_2_0 B eco_frame_unmuted
pin spare_frame_timing_and2_2_0 X eco_grid_valid_next

move _60758_ B1 eco_grid_valid_next
