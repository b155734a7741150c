# instance	pin	net
spare_47_inv_a	A	_23847_
spare_47_inv_a	Y	eco_error_event
spare_47_nand2	A	_23884_
spare_47_nand2	B	fetch_index[0]
spare_47_nand2	Y	eco_flag_keep
spare_47_mux2	A0	eco_error_event
spare_47_mux2	A1	eco_flag_keep
spare_47_mux2	S	eco_status_flag
spare_47_mux2	X	eco_flag_next
spare_47_buf	A	clknet_2_2_0_u_sequencer.u_unit_gate.gated_clk
spare_47_buf	X	eco_flag_clock
spare_47_flop	CLK	eco_flag_clock
spare_47_flop	D	eco_flag_next
spare_47_flop	RESET_B	net11028
spare_47_flop	SCE	net11279
spare_47_flop	SCD	survivor_tail[126]
spare_47_flop	Q	eco_status_flag
spare_47_nor2	A	tpl_addr[0]
spare_47_nor2	B	_24461_
spare_47_nor2	Y	eco_status_select
spare_47_inv_b	A	_24724_
spare_47_inv_b	Y	eco_counter_term_n
spare_47_a21oi	A1	eco_status_select
spare_47_a21oi	A2	eco_status_flag
spare_47_a21oi	B1	eco_counter_term_n
spare_47_a21oi	Y	eco_counter_term
