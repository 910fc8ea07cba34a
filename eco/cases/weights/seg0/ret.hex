3f
00000100
00000000
00000000
00000001
00000000
00000000
00000200
00000000
00000000
00000002
fffa274a
0001a000
00000200
00000000
00000000
00000003
fffa5912
0001a000
00000200
fffa2764
00026a3a
0005b912
fffa5912
00200000
00000000
00000000
00000004
fffa2835
0001a72e
fffa2754
fffbd08e
fffd75d9
ffff1de1
0000c501
00000000
00041381
0005b8d8
00200000
00000000
00000000
00000005
fffa284c
0001a711
00200000
00000000
00000000
00000006
fffa269a
0001a784
00000000
00000000
00000000
00000007
ffe46c7a
0007dcdb
ffe46b99
ffec4a58
fff425c2
fffc0376
0003e000
000bbc7f
00139a77
001b75b5
