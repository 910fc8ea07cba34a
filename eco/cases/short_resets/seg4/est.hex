1
05b9210413d5026a6100c4c4ff1da8fd75cbfbd064fa2776
