24
00000000
00000000
00000001
00000006
fffa2855
0001a70a
00000200
00000000
00000001
00000007
fffa28ae
0001a70a
00000200
00000000
00000001
00000008
fffa28e8
0001a70a
00000100
00000000
00000001
00000009
fffa28e8
0001a70a
00000000
00000000
00000002
0000000a
fffa28b6
0001a6f9
00000000
00000000
00000002
0000000c
fffa2842
0001a706
