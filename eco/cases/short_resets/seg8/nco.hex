1
fa469efbed96fd948eff3b8600e27e02897604306e05d766
