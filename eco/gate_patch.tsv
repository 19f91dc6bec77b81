# Release 2.1 gate patch, made of release 2.0's spare cells
# Columns: gate, spare cell (module/group/cell), its master, pins. A spare input not listed stays on its tie-low.
# Signals: q:REG is the net on a register's QN pin and se:REG the net on its SE pin; mux:REG/PIN is the net on
# an input of the capture mux that drives the register's D pin; link:REG is the net that feeds the scan input
# following REG; port:NAME is a port; reset is the nearest net of the core reset tree in its true polarity;
# n:NAME is a net of the patch. An output to muxpin:REG/PIN takes over that mux input. SO=next:REG moves the
# scan input following REG onto the flop's QN.
gate	spare	master	pins
rresp_delay_0	fill_engine/0/2	BUFx4_ASAP7_75t_L	A=port:axi_rresp[0] Y=n:rresp_delay_0
rresp_delay_1	fill_engine/0/11	XOR2x1_ASAP7_75t_L	A=n:rresp_delay_0 Y=n:rresp_delay_1
rresp_delay_2	fill_engine/0/5	NOR2x1_ASAP7_75t_L	A=n:rresp_delay_1 Y=n:rresp_delay_2
rresp_delay_3	fill_engine/0/6	NOR2x1_ASAP7_75t_L	A=n:rresp_delay_2 Y=n:rresp_low_next
resp_low_scan	fill_engine/0/0	INVx2_ASAP7_75t_L	A=link:u_fill_engine.gen_request[0].tc[2] Y=n:resp_low_scan
resp_low	fill_engine/0/12	SDFHx1_ASAP7_75t_R	D=n:rresp_low_next QN=n:resp_low_q SE=se:u_fill_engine.gen_request[0].tc[2] SI=n:resp_low_scan SO=next:u_fill_engine.gen_request[0].tc[2]
decode_beat_n	fill_engine/0/8	OR2x2_ASAP7_75t_L	A=q:u_fill_engine.axi_error B=n:resp_low_q Y=n:decode_beat_n
seen_next	address_unit/1/9	AOI22x1_ASAP7_75t_L	A1=reset A2=reset B1=n:decode_beat_n B2=n:decode_beat_n Y=n:seen_next
seen_scan	address_unit/1/1	INVx2_ASAP7_75t_L	A=link:u_address_unit.a_tc_right[6] Y=n:seen_scan
seen	address_unit/1/12	SDFHx1_ASAP7_75t_R	D=n:seen_next QN=n:seen_q SE=se:u_address_unit.a_tc_right[6] SI=n:seen_scan SO=next:u_address_unit.a_tc_right[6]
addr_11_10	address_unit/0/3	NAND2x1_ASAP7_75t_L	A=q:u_apb_bridge.held_addr[11] B=q:u_apb_bridge.held_addr[10] Y=n:addr_11_10
addr_9_8	address_unit/0/4	NAND2x1_ASAP7_75t_L	A=q:u_apb_bridge.held_addr[9] B=q:u_apb_bridge.held_addr[8] Y=n:addr_9_8
addr_7_6	address_unit/0/9	AOI22x1_ASAP7_75t_L	A1=q:u_apb_bridge.held_addr[7] A2=q:u_apb_bridge.held_addr[6] Y=n:addr_7_6
addr_5_4	address_unit/0/10	OAI22x1_ASAP7_75t_L	A1=q:u_apb_bridge.held_addr[5] B1=q:u_apb_bridge.held_addr[4] Y=n:addr_5_4
addr_11_8	address_unit/0/5	NOR2x1_ASAP7_75t_L	A=n:addr_11_10 B=n:addr_9_8 Y=n:addr_11_8
addr_7_4	address_unit/0/6	NOR2x1_ASAP7_75t_L	A=n:addr_7_6 B=n:addr_5_4 Y=n:addr_7_4
addr_11_4	address_unit/0/7	AND2x2_ASAP7_75t_L	A=n:addr_11_8 B=n:addr_7_4 Y=n:addr_11_4
word_n	config_regs/0/3	NAND2x1_ASAP7_75t_L	A=n:addr_11_4 B=q:u_apb_bridge.held_addr[2] Y=n:word_n
word	config_regs/0/0	INVx2_ASAP7_75t_L	A=n:word_n Y=n:word
addr_3	config_regs/0/1	INVx2_ASAP7_75t_L	A=q:u_apb_bridge.held_addr[3] Y=n:addr_3
id	config_regs/0/5	NOR2x1_ASAP7_75t_L	A=n:word_n B=n:addr_3 Y=n:id
id_n	address_unit/1/0	INVx2_ASAP7_75t_L	A=n:id Y=n:id_n
status_n	config_regs/0/4	NAND2x1_ASAP7_75t_L	A=n:word B=n:addr_3 Y=n:status_n
status_flag	config_regs/0/6	NOR2x1_ASAP7_75t_L	A=n:status_n B=n:flag_q Y=n:status_flag
rdata_0	config_regs/0/7	AND2x2_ASAP7_75t_L	A=mux:u_apb_bridge.ack_rdata[0]/A1 B=n:id_n Y=muxpin:u_apb_bridge.ack_rdata[0]/A1
rdata_1	config_regs/0/8	OR2x2_ASAP7_75t_L	A=mux:u_apb_bridge.ack_rdata[1]/A1 B=n:id Y=muxpin:u_apb_bridge.ack_rdata[1]/A1
rdata_4	address_unit/1/8	OR2x2_ASAP7_75t_L	A=mux:u_apb_bridge.ack_rdata[4]/A1 B=n:status_flag Y=muxpin:u_apb_bridge.ack_rdata[4]/A1
perform_0	address_unit/1/5	NOR2x1_ASAP7_75t_L	A=q:u_apb_bridge.u_sync_request.sync_out B=reset Y=n:perform_0
perform	address_unit/1/7	AND2x2_ASAP7_75t_L	A=n:perform_0 B=q:u_apb_bridge.ack Y=n:perform
write_bit	address_unit/1/6	NOR2x1_ASAP7_75t_L	A=q:u_apb_bridge.held_write B=q:u_apb_bridge.held_wdata[4] Y=n:write_bit
write_n	address_unit/1/3	NAND2x1_ASAP7_75t_L	A=n:perform B=n:write_bit Y=n:write_n
clear	config_regs/0/10	OAI22x1_ASAP7_75t_L	A1=n:status_n A2=n:write_n B1=n:status_n B2=n:write_n Y=n:clear
keep_n	address_unit/0/8	OR2x2_ASAP7_75t_L	A=n:flag_q B=n:clear Y=n:keep_n
flag_next	config_regs/0/9	AOI22x1_ASAP7_75t_L	A1=n:seen_q A2=n:keep_n B1=reset B2=reset Y=n:flag_next
flag_scan	config_regs/0/2	BUFx4_ASAP7_75t_L	A=link:u_address_unit.s4_tr_bottom[0] Y=n:flag_scan
flag	config_regs/0/12	SDFHx1_ASAP7_75t_R	D=n:flag_next QN=n:flag_q SE=se:u_address_unit.s4_tr_bottom[0] SI=n:flag_scan SO=next:u_address_unit.s4_tr_bottom[0]
