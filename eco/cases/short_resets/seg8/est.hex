1
05b92304134c026a7f00c4afff1dcefd75edfbd04cfa274d
