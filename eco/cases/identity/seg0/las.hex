1
ffffe885000000a4
