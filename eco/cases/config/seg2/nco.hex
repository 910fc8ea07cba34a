1
fa46a1fbeda2fd94a3ff3ba400e2a50289a60430a705d7a8
