8
ffffe866000000a9
ffffe880000000a1
ffffe8750000009f
ffffe896000000a3
ffffe87700000099
ffffe855000000a4
ffffe8b600000093
ffffe842000000a0
