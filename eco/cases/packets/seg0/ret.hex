f
00000000
00000000
00050003
00000000
00000001
fffa2875
0001a711
fffa278c
fffbd02c
fffd75d8
ffff1deb
0000c50d
00026ac2
000413cf
0005b8af
