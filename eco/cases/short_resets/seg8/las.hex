1
ffff9a7a00000696
