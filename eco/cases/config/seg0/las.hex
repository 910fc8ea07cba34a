4
ffffe84e000000a8
ffffe7a3000000cf
ffffe835000000af
ffffe78a000000db
