2
464f4502
00000000
