55
464f4502
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
0000000f
000000f0
000000ff
00000000
a5c3f00f
5a3c0ff0
ffffffff
00000000
a5c3f00f
5a3c0ff0
ffffffff
00000000
00c3f00f
003c0ff0
00ffffff
00000000
00c3f00f
003c0ff0
00ffffff
00000000
a5c3f00f
5a3c0ff0
ffffffff
00000000
a5c3f00f
5a3c0ff0
ffffffff
00000000
464f4502
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
00000000
11223344
00000000
00000000
00000000
00000004
fffa278a
0001a741
fffa2758
fffbd055
fffd75c8
ffff1e07
0000c4fa
00026a68
00041391
0005b8f6
00000007
30ff2010
01804020
