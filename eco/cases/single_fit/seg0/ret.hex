44
00000200
00000000
00000000
00000001
fffa356b
0001a000
fffa27a3
fffbd03d
fffd756b
ffff1e0c
0000c4b3
00026a97
000413ea
0005b915
00000000
00000000
00000000
00000002
fffa41b2
0001a71b
00000200
00000000
00000000
00000003
fffa37c4
0001a71b
fffa37c4
fffbdf88
fffd86f8
ffff2cd4
0000d574
00027b0e
00042214
0005ca4d
00000200
00000000
00000000
00000004
fffa1427
0001a71b
fffa160c
fffbbc34
fffd6291
ffff0b2c
0000b02e
00025999
0003ff26
0005a5e4
00ef0200
00000000
00000000
00000005
fffa2f16
0001a71b
00000000
00000000
00000000
00000000
0000cb82
00000000
00000000
00000000
00000000
00000000
00000000
00000006
fffa41ac
0001a71b
