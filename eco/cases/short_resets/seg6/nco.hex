1
fa4665fbed68fd946bff3b6e00e27102897404307705d77a
