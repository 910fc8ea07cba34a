1
fa4680fbed6cfd9458ff3b4400e23002891c04300805d6f4
