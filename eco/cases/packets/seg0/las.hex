1
ffffe875000000ab
