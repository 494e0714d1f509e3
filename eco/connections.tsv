# Metal revision 1: pin connections of the change on the release 1.2 base
# instance	pin	net	meaning
spare_c063_flop	CLK	clknet_leaf_44_u_clock_ctrl_u_group_gate_0__u_gate_gclk	clock leaf of irq_enable_q
spare_c063_flop	SE	net1575	scan enable of irq_enable_q
spare_c063_flop	SI	_02789_	scan in from irq_enable_q
spare_c063_flop	D	eco_error_enable_next	next state of error_enable_q
spare_c063_flop	QN	eco_error_enable_n	error_enable_q, inverted
u_reg_file.irq_status_q$_SDFFE_PP0P_	SI	eco_error_enable_n	scan in from error_enable_q
spare_c063_inv_0	A	_24758_	write_irq_enable
spare_c063_inv_0	Y	eco_write_irq_enable_n	write_irq_enable, inverted
spare_c063_ao22	A1	_24758_	write_irq_enable
spare_c063_ao22	A2	_00113_	command_wdata_q[1], inverted
spare_c063_ao22	B1	eco_write_irq_enable_n	write_irq_enable, inverted
spare_c063_ao22	B2	eco_error_enable_n	error_enable_q, inverted
spare_c063_ao22	Y	eco_error_enable_hold_n	next error_enable_q before reset, inverted
spare_c063_nor2_0	A	eco_error_enable_hold_n	next error_enable_q before reset, inverted
spare_c063_nor2_0	B	net3541	core reset
spare_c063_nor2_0	Y	eco_error_enable_next	next state of error_enable_q
spare_c063_nand2_0	A	_02786_	ignored_q, inverted
spare_c063_nand2_0	B	_02787_	rejected_q, inverted
spare_c063_nand2_0	Y	eco_start_error	start_error
spare_c063_inv_1	A	eco_error_enable_n	error_enable_q, inverted
spare_c063_inv_1	Y	eco_error_enable	error_enable_q
spare_c063_nand2_1	A	eco_start_error	start_error
spare_c063_nand2_1	B	eco_error_enable	error_enable_q
spare_c063_nand2_1	Y	eco_error_irq_n	error term, inverted
spare_c063_nor2_1	A	eco_error_irq_n	error term, inverted
spare_c063_nor2_1	B	net3541	core reset
spare_c063_nor2_1	Y	eco_error_irq	error term masked by reset
spare_c064_oa22	A1	_25092_	slice-done term of the interrupt level
spare_c064_oa22	A2	eco_error_irq	error term masked by reset
spare_c064_oa22	B1	_25092_	slice-done term of the interrupt level
spare_c064_oa22	B2	eco_error_irq	error term masked by reset
spare_c064_oa22	Y	eco_irq_level_next	next state of irq_level_q
u_reg_file.irq_level_q$_SDFF_PP0_	D	eco_irq_level_next	next state of irq_level_q
spare_c064_ao22	A1	_12790_	IRQ_STATUS address decode
spare_c064_ao22	A2	eco_start_error	start_error
spare_c064_ao22	B1	_12788_	IRQ_ENABLE address decode
spare_c064_ao22	B2	eco_error_enable	error_enable_q
spare_c064_ao22	Y	eco_read_error	bit 1 of the new reads
spare_c064_nor2_0	A	_12802_	bit 1 of the base read word
spare_c064_nor2_0	B	eco_read_error	bit 1 of the new reads
spare_c064_nor2_0	Y	eco_read_word_1_n	read_word[1], inverted
spare_c064_inv_0	A	eco_read_word_1_n	read_word[1], inverted
spare_c064_inv_0	Y	eco_read_word_1	read_word[1]
u_reg_file.read_data_q[1]$_DFFE_PP_	D	eco_read_word_1	read_word[1]
_46545_	A1	_43829_	revision bit 0 from its tie-high cell
