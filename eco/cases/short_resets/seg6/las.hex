1
ffffcd2e000002b8
