25
464f4502
464f4502
464f4502
00000000
464f4502
00000000
00000001
464f4502
00000001
00000002
464f4502
00000002
00000003
464f4502
00000003
000000fe
464f4502
000000fe
000000fd
464f4502
000000fd
00000000
464f4502
00000000
00000001
464f4502
464f4502
464f4502
00040000
464f4502
464f4502
00000000
00000000
00040000
00000001
fffa2885
0001a70a
