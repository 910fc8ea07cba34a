1
ffffd4e70000021e
