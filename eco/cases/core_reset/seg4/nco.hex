1
fa1375fbba74fd6173ff087200af7102567003fd6f05a46e
