1
fa4694fbed8afd9480ff3b7600e26c02896204305805d74e
