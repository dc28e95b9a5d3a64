# Registers whose next state differs between the 1.4 and the 1.5 bank netlists: the flag and the answer bit it feeds
spare_c4_12
u_config.cfg_out_data[8]$_DFFE_PP_
