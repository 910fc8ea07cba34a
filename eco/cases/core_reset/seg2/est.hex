1
05d45e042ae002857300de77ff3670fd90d8fbe7aafa4210
