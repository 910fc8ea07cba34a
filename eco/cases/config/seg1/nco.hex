1
fa46f4fbedfefd9508ff3c1200e31c028a2604313005d83a
