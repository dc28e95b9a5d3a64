# MSHR STALL FLAG: CHANGE LIST OF THE 1.4 BANK
# One line a pin: instance, pin, and the net that the pin goes to. The pin leaves the net it is on in the 1.4 bank
# (for a spare input, the group's tie net). A net named here that the 1.4 bank lacks is made.

# FLAG REGISTER AND ITS SET TERM (group c4, beside the MSHR credit count)
# The flag runs 136 um west to the answer on a buffer of the group, because the flop's output alone gave 433 ps of
# slew there at SS, against the limit of 320 ps.
spare_c4_12 D mshr_stall_next
spare_c4_12 QN mshr_stall_n
spare_c4_0 A mshr_stall_n
spare_c4_10 A mshr_stall_n
spare_c4_10 Y mshr_stall_west_n
spare_c4_0 Y mshr_stall
spare_c4_7 A1 _15315_
spare_c4_7 A2 _04813_
spare_c4_7 A3 net4973
spare_c4_7 B1 mshr_stall
spare_c4_7 B2 mshr_stall
spare_c4_7 Y mshr_stall_any
spare_c4_4 A mshr_stall_any
spare_c4_4 B net1836
spare_c4_4 Y mshr_stall_next

# SCAN: THE FLAG JOINS THE CHAIN BETWEEN TWO WRITE-QUEUE FLOPS ON ITS CLOCK LEAF
spare_c4_12 SI _02319_
spare_c4_12 SE net145
\u_write_queue.set[7][7]$_DFFE_PP_ SI mshr_stall_n

# ANSWER BIT 8 OF MSHR_BUSY (group w0, beside the configuration station)
spare_w0_2 A _06449_
spare_w0_2 B _06427_
spare_w0_2 Y mshr_stall_read_n
spare_w0_3 A mshr_stall_read_n
spare_w0_3 B mshr_stall_west_n
spare_w0_3 Y mshr_stall_read
spare_w0_5 A _06521_
spare_w0_5 B mshr_stall_read
spare_w0_5 Y mshr_stall_answer
\u_config.cfg_out_data[8]$_DFFE_PP_ D mshr_stall_answer
