1
fa395cfbe075fd878eff2ea700d5c0027cd90423f205cb0b
