# Run TA14: the 1.1 arrangement seven rows (26.46 um) lower than release 1.0,
# 7.56 um lower than release 1.1
core_top 1893.78
