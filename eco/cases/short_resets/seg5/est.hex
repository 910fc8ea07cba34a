1
05b94a04137a026a6c00c4bdff1de6fd75a8fbd043fa2789
