1
ffffc94f00000301
