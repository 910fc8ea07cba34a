1
fa4678fbed77fd9476ff3b7500e27402897304307205d771
