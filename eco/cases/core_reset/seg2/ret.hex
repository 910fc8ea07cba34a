3
00000000
ffff3670
464f4502
