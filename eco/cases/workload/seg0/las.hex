9
ffffe87e0000009f
ffffe89600000097
ffffe8a100000095
ffffe8800000009e
ffffe869000000a5
ffffe8840000009e
ffffe867000000a6
ffffe874000000a0
ffffe8f300000088
