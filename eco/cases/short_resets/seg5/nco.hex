1
fa4681fbed81fd9481ff3b8100e28102898104308105d781
