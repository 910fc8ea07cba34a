1
05b8ec0413e8026ac800c4e8ff1de2fd75e6fbd063fa27a0
