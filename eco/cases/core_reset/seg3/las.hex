1
0000033500000175
