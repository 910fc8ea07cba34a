1
ffffd10f00000268
