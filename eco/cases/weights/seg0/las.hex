4
ffffe835000000c8
ffffe84c000000ab
ffffe69a0000011e
ffea2c7a00063675
