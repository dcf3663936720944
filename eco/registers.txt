# Registers whose next state the release 1.1 RTL changes: the read data of the
# register file, bits 0 and 1 for the ID revision and bit 6 for STATUS.idle.
u_register_file.access_rdata[0]
u_register_file.access_rdata[1]
u_register_file.access_rdata[6]
