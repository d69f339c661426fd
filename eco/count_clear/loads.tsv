# Pins of revision B's top moved onto the nets of revision B1. from names the
# driver of the net that the pin leaves.
pin	from	to	reason
_09988_/A	@rebuffer3254/Y	b1_reset0	reset term of the epoch 0 count
_09991_/A1	@load_slew4667/Y	b1_underflow_keep0	reset term of the epoch 0 count, with its underflow select
_09994_/A1	@load_slew4667/Y	b1_underflow_keep0	reset term of the epoch 0 count, with its underflow select
_09997_/B	@load_slew4667/Y	b1_underflow_keep0	reset term of the epoch 0 count, with its underflow select
_10001_/A1	@load_slew4667/Y	b1_underflow_keep0	reset term of the epoch 0 count, with its underflow select
_10054_/A	@rebuffer3094/Y	b1_reset_n1	reset term of the epoch 1 count
_10058_/A1	@_10053_/Y	b1_underflow_keep1	reset term of the epoch 1 count, with its underflow select
_10061_/A1	@_10053_/Y	b1_underflow_keep1	reset term of the epoch 1 count, with its underflow select
_10063_/B	@_10053_/Y	b1_underflow_keep1	reset term of the epoch 1 count, with its underflow select
_10067_/A1	@_10053_/Y	b1_underflow_keep1	reset term of the epoch 1 count, with its underflow select
u_status.register_read_data[0]$_SDFF_PP0_/D	@_09774_/Y	b1_read_data0	REVISION on bit 0 of the read data
u_status.error_bits[1]$_SDFF_PP0_/SI	@rebuffer3472/Y	b1_clear0_n	scan chain 3 through the epoch 0 strobe
u_sequencer.code_word[41]$_DFF_P_/SI	@u_sequencer.code_word[10]$_DFF_P_/QN	b1_clear1_n	scan chain 6 through the epoch 1 strobe
