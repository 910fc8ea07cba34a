2
ffffe470000000f0
ffffe4d8000000d5
