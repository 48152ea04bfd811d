# The packer's own target, so the item must pass.
die_for_utilization 50.0
