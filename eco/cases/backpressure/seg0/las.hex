7
ffffe83b000000b2
ffffe832000000b0
ffffe88a00000096
ffffe8a200000091
ffffe822000000b8
ffffe86c000000a7
ffffe8c400000095
