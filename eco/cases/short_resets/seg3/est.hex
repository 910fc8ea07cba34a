1
05b97f041370026abe00c50dff1debfd75f6fbd014fa2755
