3e
00000000
00000000
00000000
00000001
fffa286e
0001a712
00000200
00000000
00000000
00000002
fffa273d
0001a712
00000100
00000000
00000000
00000003
fffa273d
0001a712
00000000
00000000
00000000
00000004
fffa286f
0001a705
00000000
00000000
00000000
00000005
fffa2851
0001a709
00000200
00000000
00000000
00000006
fffa293b
0001a709
00000100
00000000
00000000
00000007
fffa293b
0001a709
00000000
00000000
00000000
00000008
fffa2870
0001a70e
00000000
00000000
00000000
00000010
fffa2851
0001a70f
fffa2736
fffbd04d
fffd758d
ffff1dc7
0000c4ea
00026a6e
000413ac
0005b8fd
