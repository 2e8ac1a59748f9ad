# ECO rounds on the routed sq_bank; none yet
