# Spare cells of revision B1 on revision B's routed top. Inputs not listed keep
# their group's tie; @INST/PIN names the net on that pin of a cell of
# revision B; b1_ nets are made by the change. An AOI22 with only A1 and A2
# connected is a NAND2, an OAI22 with only A1 and A2 a NOR2.
spare	role	inputs	output
spare_g00_nand0	address bits 7 and 6 both zero, low	A=@u_ring_interface.u_core_side.request_address[7]$_SDFF_PP0_/QN B=@u_ring_interface.u_core_side.request_address[6]$_SDFF_PP0_/QN	b1_addr_76
spare_g00_aoi	address bits 5 and 4 both zero, low	A1=@u_ring_interface.u_core_side.request_address[5]$_SDFF_PP0_/QN A2=@u_ring_interface.u_core_side.request_address[4]$_SDFF_PP0_/QN	b1_addr_54
spare_g00_nor1	address bits 7 to 4 zero	A=b1_addr_76 B=b1_addr_54	b1_addr_high_zero
spare_g00_nand1	address bits 7 to 4 and 2 zero, low	A=b1_addr_high_zero B=@u_ring_interface.u_core_side.request_address[2]$_SDFF_PP0_/QN	b1_addr_bit2
spare_g00_oai	address 0x08 to 0x0B	A1=b1_addr_bit2 A2=@u_ring_interface.u_core_side.request_address[3]$_SDFF_PP0_/QN	b1_addr_inflight
spare_g12_aoi	command bits 3 and 2 zero, low	A1=@u_ring_interface.u_core_side.request_command[3]$_SDFF_PP0_/QN A2=@u_ring_interface.u_core_side.request_command[2]$_SDFF_PP0_/QN	b1_command_high
spare_g12_nor1	request valid, command below 4	A=b1_command_high B=@u_ring_interface.u_core_side.request_valid$_SDFF_PP0_/QN	b1_request
spare_g12_nand1	request to 0x08 to 0x0B, low	A=b1_request B=b1_addr_inflight	b1_request_inflight_n
spare_g13_inv0	command bit 0	A=@u_ring_interface.u_core_side.request_command[0]$_SDFF_PP0_/QN	b1_command0
spare_g13_aoi	write command, low	A1=@u_ring_interface.u_core_side.request_command[1]$_SDFF_PP0_/QN A2=b1_command0	b1_write_n
spare_g14_nor1	write to 0x08 to 0x0B	A=b1_request_inflight_n B=b1_write_n	b1_write_inflight
spare_g14_aoi	write to INFLIGHT0 or INFLIGHT1, low	A1=@u_ring_interface.u_core_side.request_address[1]$_SDFF_PP0_/QN A2=b1_write_inflight	b1_write_count_n
spare_g46_inv0	live epoch	A=@u_sequencer.epoch$_SDFFE_PP0P_/QN	b1_epoch
spare_g46_nand0	address bit 0 low and epoch 1, low	A=@u_ring_interface.u_core_side.request_address[0]$_SDFF_PP0_/QN B=b1_epoch	b1_select0_n
spare_g46_oai	clear request of epoch 0	A1=b1_write_count_n A2=b1_select0_n	b1_clear_request0
spare_g46_inv1	address bit 0	A=@u_ring_interface.u_core_side.request_address[0]$_SDFF_PP0_/QN	b1_address0
spare_g46_aoi	address bit 0 high and epoch 0, low	A1=b1_address0 A2=@u_sequencer.epoch$_SDFFE_PP0P_/QN	b1_select1_n
spare_g46_nor0	clear request of epoch 1	A=b1_write_count_n B=b1_select1_n	b1_clear_request1
spare_g13_inv1	command bit 1	A=@u_ring_interface.u_core_side.request_command[1]$_SDFF_PP0_/QN	b1_command1
spare_g13_nand1	read command, low	A=@u_ring_interface.u_core_side.request_command[0]$_SDFF_PP0_/QN B=b1_command1	b1_read_n
spare_g12_nor0	read of 0x08 to 0x0B	A=b1_request_inflight_n B=b1_read_n	b1_read_inflight
spare_g14_inv1	address bit 1	A=@u_ring_interface.u_core_side.request_address[1]$_SDFF_PP0_/QN	b1_address1
spare_g14_nand1	address bits 1 and 0 high, low	A=b1_address1 B=b1_address0	b1_revision_address_n
spare_g12_nand0	read out of reset, low	A=b1_read_inflight B=@_09987_/A	b1_revision_read_n
spare_g12_inv1	read data bit 0 as released, low	A=@_09774_/Y	b1_read_data0_n
spare_g12_oai	read data bit 0 with REVISION	A1=b1_revision_address_n A2=b1_revision_read_n B1=b1_read_data0_n B2=b1_read_data0_n	b1_read_data0
spare_g46_flop	clear strobe of epoch 0, low	D=b1_clear_request0 SI=@rebuffer3472/Y SE=@u_status.error_bits[1]$_SDFF_PP0_/SE	b1_clear0_n
spare_g12_buf	scan delay ahead of the epoch 1 strobe	A=@u_sequencer.code_word[10]$_DFF_P_/QN	b1_scan_delay1
spare_g12_flop	clear strobe of epoch 1, low	D=b1_clear_request1 SI=b1_scan_delay1 SE=@u_sequencer.code_word[41]$_DFF_P_/SE	b1_clear1_n
spare_g46_nand1	core reset or clear of epoch 0	A=@_09987_/A B=b1_clear0_n	b1_reset0
spare_g01_inv1	count 0 out of reset	A=b1_reset0	b1_reset_n0
spare_g01_nand1	count 0 underflow select	A=b1_reset_n0 B=@_09988_/B	b1_underflow_keep0
spare_g01_aoi	core reset or clear of epoch 1	A1=@_09987_/A A2=b1_clear1_n	b1_reset1
spare_g01_inv0	count 1 out of reset	A=b1_reset1	b1_reset_n1
spare_g25_inv1	count 1 underflow	A=@_10053_/A	b1_underflow1
spare_g25_aoi	count 1 underflow select	A1=b1_underflow1 A2=b1_reset_n1	b1_underflow_keep1
