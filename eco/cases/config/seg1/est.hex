1
05b9960414050268eb00c4c3ff1c55fd75edfbcf69fa2732
