# Release 1.1's strip as laid out: every macro keeps its place
core_top 1901.34
