1
ffffe0c200000135
