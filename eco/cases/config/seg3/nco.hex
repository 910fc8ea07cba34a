1
fa4640fbed48fd9450ff3b5800e26002896804307005d778
