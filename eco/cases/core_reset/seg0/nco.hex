1
fa4692fbed8bfd9484ff3b7d00e27602896f04306805d761
