1
05e00004385002932a00e9d3ff4447fd9d27fbf529fa4fda
