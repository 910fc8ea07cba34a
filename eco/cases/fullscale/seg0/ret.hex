e
00000000
00000000
00000000
00000003
fff9588b
00024046
fff95a58
fffb9a62
fffdda62
000016fa
00025a7c
00049a58
0006da79
00091a7c
