1
fa2c90fbd3abfd7ac6ff21e100c8fc02701704173205be4d
