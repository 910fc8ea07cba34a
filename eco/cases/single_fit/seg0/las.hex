2
000001b2000000b5
000001ac000000b5
