# SRAM INPUTS
# SRAM inputs whose nets carry more wire than this, in pF, get a buffer
# beside the pin on the routed database.
set sram_input_wire_pf 0.1
set sram_input_buffer sg13g2_buf_4
