1
fffff10d00000100
