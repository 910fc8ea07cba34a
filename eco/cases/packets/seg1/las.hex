1
ffffe4ca000000dd
