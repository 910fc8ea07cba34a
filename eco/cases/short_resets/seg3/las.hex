1
ffffd8db000001dd
