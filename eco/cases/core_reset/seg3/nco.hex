1
fa2067fbc75bfd6e4fff154300bc3702632b040a1f05b113
