# the controller ready input under a name that the netlist does not have
s/\([{ ]\)ctl_rd_ready /\1ctl_read_ready /
