1
ffffe08800000135
