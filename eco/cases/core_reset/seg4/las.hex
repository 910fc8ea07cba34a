1
00000bf2000001cd
