3
0000805cffffdddb
0000827effffdd87
00008d83ffffd9a2
