1
ffffdcd000000189
