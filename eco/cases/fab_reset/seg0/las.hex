6
ffffe8970000009c
ffffe89700000098
ffffe87400000099
ffffe855000000a6
ffffe8b80000008e
ffffe8a500000091
