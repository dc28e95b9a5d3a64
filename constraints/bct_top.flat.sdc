# PARTITION MEMORIES
# Flat timing loads the banks' own memories, whose models are typical only like the top's, so they carry the same
# derate in place of the banks' own constraints.
set partition_typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $partition_typical_only
set_timing_derate -late -cell_delay 1.10 $partition_typical_only
