1
fa4667fbed68fd9469ff3b6a00e26b02896c04306d05d76e
