1
05b950041365026aa500c4b3ff1dedfd75e6fbd047fa272d
