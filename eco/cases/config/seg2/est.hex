1
05b9bb0412f1026a9300c4e2ff1ceffd75d7fbd09afa2879
