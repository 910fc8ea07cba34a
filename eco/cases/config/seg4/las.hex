1
ffffd96c000001ba
