1
05b8af0413cf026ac200c50dff1debfd75d8fbd02cfa278c
