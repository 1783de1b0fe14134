# laypnr settings after the constraints are read

# Port budgets are fixed times from the specification, not shares of the
# period, so they must not grow when a clock is missed.
set_signoff_aim -ports 0
