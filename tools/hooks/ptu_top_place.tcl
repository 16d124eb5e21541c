# Setup repair stopped early when the first steps showed one path out of
# reach, and left the top's multipliers 100 ps short after placement. Closing
# the reachable ends as well, at high effort and with cell area priced low
# (the top's rows are 15% full), met every end but wt_ready on the same
# placement. The settings are kept in the database for every later repair.
set_opt_config -close_reachable 1 -effort high -area_per_period 20
