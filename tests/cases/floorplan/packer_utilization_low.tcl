die_for_utilization 45.0
