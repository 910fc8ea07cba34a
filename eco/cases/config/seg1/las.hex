1
ffffe3de000000f1
