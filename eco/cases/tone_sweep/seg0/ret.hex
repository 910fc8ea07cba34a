16
fffac000
fffc445c
fffdc8cd
ffff4d3a
0000d174
0002559c
0003d98a
00055d54
fffac218
fffc4636
fffdca51
ffff4e58
0000d244
00025613
0003d9c7
00055d51
00000000
00000000
00000000
00000003
fffacd83
00018008
