# SRAM views
# The top's constraints derate only the staging buffers' view. The partitions'
# fakeram7_128x64 view is typical only as well, so flat timing gives every SRAM
# arc the partition's 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
