# The reference itself: every macro keeps its place and the strip its height
