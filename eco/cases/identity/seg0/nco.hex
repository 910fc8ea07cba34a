1
fa4635fbed3ffd9449ff3b5300e25d02896704307105d77b
