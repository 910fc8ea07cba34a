2
ffffdccd00000193
ffffdcb800000185
