3
ffff1cf30000993d
ffff19d8000099b0
ffff188b000099e0
