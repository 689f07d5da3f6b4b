# laypnr settings of stepping B0's top, kept in the database from the floorplan on
#
# B0's first top (run b0-1) left setup repair stuck on its worst end, rst_n
# to nfa3_in_ready, with 161 ends missing after the clock tree, and lost the
# buffer of the input nfa3_in_valid. Setup repair therefore goes on past its
# worst end to the ends within reach, and every port keeps a buffer of its
# own. The base's top does not read this file.
set_opt_config -close_reachable 1 -keep_port_buffers 1
