e
00000000
00000000
00000000
00000001
fffa2888
0001a708
fffa269e
fffbd213
fffd753a
ffff1df3
0000c4a9
00026b8a
000412f7
0005b9ba
