# The ECO stage's setup repair stopped where a step gained less than its
# area under laypnr's default price of a period's share (RSZ-9933), and the
# top's strip has room. It closes the ends within reach as well.
set_opt_config -area_per_period 60 -close_reachable 1
