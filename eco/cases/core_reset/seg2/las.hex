1
fffff9e30000014f
