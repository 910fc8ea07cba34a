2
00000000
ffff1dca
