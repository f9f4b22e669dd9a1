# Bad input: an orientation that the estimate does not handle
place u_line2 2057.28 11.34 R90
