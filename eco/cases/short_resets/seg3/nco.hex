1
fa461cfbed2bfd943aff3b4900e25802896704307605d785
