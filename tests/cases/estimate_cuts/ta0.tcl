# Run TA0: the 1.1 arrangement at release 1.0's height, 18.9 um higher than
# release 1.1
core_top 1920.24
