7
ffffe86e000000ac
ffffe86f0000009f
ffffe851000000a3
ffffe870000000a8
ffffe83d000000b3
ffffe68100000123
ffffe851000000a9
