4
ffffe868000000a6
ffffe85c000000a9
ffffe89d0000008e
ffffe8a000000097
