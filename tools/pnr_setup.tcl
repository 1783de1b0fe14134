# laypnr settings after the constraints are read

# Port budgets are fixed times from the specification, not shares of the
# period, so they must not grow when a clock is missed. The aim's share was
# 1.29 ns pessimistic on an SRAM read path against sign-off at 1.15, and
# 0.40 ns at 1.01.
set_signoff_aim -ports 0 -share 1.01

# Sign-off wants a buffer at every port and asks nothing of crosstalk, so
# port buffers stay and no noise repair is made.
set_signoff_parts -noise_cures 0 -bare_ports 0
set_opt_config -keep_port_buffers 1
