# ECO rounds on the routed top, none yet
