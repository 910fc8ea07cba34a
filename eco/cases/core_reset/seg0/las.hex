1
ffffe89f00000093
