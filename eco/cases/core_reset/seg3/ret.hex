3
01020304
00000000
ffff4447
