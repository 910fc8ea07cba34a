1
fa4614fbed25fd9436ff3b4700e25802896904307a05d78b
