1
fa467cfbed7ffd9482ff3b8500e28802898b04308e05d791
